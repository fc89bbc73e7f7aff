# ==============================================================================
# modes.tcl  Flow constraints and scan shift, timed side by side
# ==============================================================================

# Shift drives scan_clk into both clock pins, so the control port's inputs are
# timed against the mean arrival of all registers there, not of ctl_clk's
# alone. Repairs on the tree see both modes. The flow file leaves scan_en and
# the BIST select free, which covers the functional and BIST modes.
set_mode func
read_sdc $sdc_file
set_mode shift
foreach corner [dict keys $corner_tags] {
  define_scene shift_$corner -mode shift -liberty $corner_files($corner)
}
read_sdc -mode shift $shift_sdc_file
set_mode func
