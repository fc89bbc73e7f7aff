# ==============================================================================
# worst_paths.tcl  Worst setup and hold paths of one mode at one corner
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 4

set layout_file $::env(LAYOUT)
set spef_file   $::env(SPEF)
set sdc_file    $::env(SDC)
set corner      $::env(CORNER)
set check       $::env(CHECK)
set count       $::env(COUNT)
set result_file $::env(RESULT)

read_kit_lefs
read_kit_corners $corner
read_layout $layout_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- paths
set delay [expr {$check eq "setup" ? "max" : "min"}]
with_output_to_variable text [list report_checks -path_delay $delay -group_path_count $count \
  -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1]
if {![regexp {slack} $text]} {
  error "worst_paths: no $check path in $sdc_file at $corner"
}
set channel [open $result_file w]
puts $channel "# $check, $corner, [file tail $sdc_file], [file tail $layout_file], [file tail $spef_file]"
puts $channel $text
close $channel

with_output_to_variable summary [list report_checks -path_delay $delay -group_path_count $count \
  -endpoint_path_count 1 -format end -digits 1]
set channel [open [file rootname $result_file].end w]
puts $channel $summary
close $channel
puts $summary
