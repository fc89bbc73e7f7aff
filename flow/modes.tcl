# ==============================================================================
# modes.tcl  Flow constraints and scan shift, timed side by side
# ==============================================================================

# Shift drives scan_clk into both clock pins, so the control port's inputs are
# timed against the mean arrival of all registers there, not of ctl_clk's
# alone. Repairs on the tree see both modes. The flow file leaves scan_en and
# the BIST select free, which covers the functional and BIST modes.
set_mode func
read_sdc $sdc_file

# Macro inputs get a hold margin of their own. On R011's layout the
# sign-off's extraction read the short address nets into the hash macros 3.5
# to 4 ps faster than the flow's, which left 8.5 ps of the flow's 12.
set macro_clock_pins [get_pins -quiet {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
if {[llength $macro_clock_pins] != 16} {
  error "modes: [llength $macro_clock_pins] macro clock pins found, 16 expected"
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] $macro_clock_pins

# scan_en is held at 0 in the functional and BIST modes, and changes only
# under scan_clk. Its setup is timed in shift, which this flow also loads,
# and its hold in both modes. Timed at core_clk, it reached the test enables
# of the gates at the pin 349 ps late and set the setup repair to work on the
# whole scan enable tree (R014).
set_false_path -setup -from [get_ports scan_en]

set_mode shift
foreach corner [dict keys $corner_tags] {
  define_scene shift_$corner -mode shift -liberty $corner_files($corner)
}
read_sdc -mode shift $shift_sdc_file
set_mode func
