# ==============================================================================
# pdn.tcl  Power grid from cell rails to the bump mesh
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $results_dir/1_1_floorplan.odb

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2, straps on M5 and M6, M7 straps carry the mesh down.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 1.000

# ---------------------------------------------------------------- bump mesh
# Dense wide straps on M8 and M9, several of each net under every landing pad.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.40 -offset 1.000

# ---------------------------------------------------------------- core vias
# Cut pitches above M6 keep the deck's via spacing (V6, V7 45 nm; V8 57 nm).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grids
# M5 straps across each SRAM's M4 supply pins, joined to the core M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.600
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report $results_dir/pdn_failed_vias.rpt

# ---------------------------------------------------------------- checks
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/1_2_pdn.odb
