# ==============================================================================
# power.tcl  TT power from a traced window of netlist activity
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
package require json
set_thread_count 4

set layout_file $::env(LAYOUT)
set sdc_file    $::env(SDC)
set vcd_file    $::env(VCD)
set vcd_scope   $::env(VCD_SCOPE)
set spef_file   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set run_name    $::env(RUN)
set netlist     $::env(NETLIST)
set window_file $::env(WINDOW_FILE)
set result_file $::env(RESULT)

# ---------------------------------------------------------------- window
set channel [open $window_file]
set window [string trim [read $channel]]
close $channel
if {[llength $window] != 3 || [lindex $window 0] ne $run_name} {
  error "power: no window of the $run_name run in $window_file"
}

# ---------------------------------------------------------------- design
read_kit_lefs
read_kit_corners TT
read_layout $layout_file
read_sdc $sdc_file

# ---------------------------------------------------------------- parasitics
# Extracted where a SPEF is given, else estimated from the placement
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted $spef_file"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------- activity
# At least 95% of the pins must take their activity from the trace
read_vcd -scope $vcd_scope $vcd_file
report_activity_annotation > $result_file.annotation
set channel [open $result_file.annotation]
set annotation [read $channel]
close $channel
if {![regexp {(?:^|\n)unannotated\s+(\d+)} $annotation match unannotated_pins]} {
  error "power: no pin counts in the activity annotation report"
}
if {![regexp {(?:^|\n)vcd\s+(\d+)} $annotation match annotated_pins]} {
  set annotated_pins 0
}
set annotated_share [expr {double($annotated_pins) / ($annotated_pins + $unannotated_pins)}]
if {$annotated_share < 0.95} {
  error [format "power: only %.1f %% of the pins annotated from %s" [expr {100.0 * $annotated_share}] $vcd_file]
}

# ---------------------------------------------------------------- power
set json_file $result_file.json
report_power -format json -digits 6 > $json_file
set channel [open $json_file]
set report [json::json2dict [read $channel]]
close $channel

# mW from W, per group and component
proc group_mw {report group field} {
  if {![dict exists $report $group $field]} {
    error "power: no $group $field in the power report"
  }
  return [expr {1000.0 * [dict get $report $group $field]}]
}

set total_mw [group_mw $report Total total]
set macro_mw [group_mw $report Macro total]
set pad_mw   [group_mw $report Pad total]
set cell_mw  [expr {$total_mw - $macro_mw - $pad_mw}]
if {!($total_mw > 0.0) || !($cell_mw > 0.0)} {
  error "power: no standard-cell power ($cell_mw mW of $total_mw mW)"
}

set channel [open $result_file w]
figure $channel run            $run_name
layout_figure $channel $layout_file
figure $channel parasitics     "\"$parasitics\""
figure $channel netlist        $netlist
figure $channel activity       $vcd_file
figure $channel window_ns      "\"[lrange $window 1 2]\""
figure $channel annotated_pct  [format %.2f [expr {100.0 * $annotated_share}]]
figure $channel std_cell_mw    [format %.4f $cell_mw]
figure $channel sequential_mw  [format %.4f [group_mw $report Sequential total]]
figure $channel combinational_mw [format %.4f [group_mw $report Combinational total]]
figure $channel clock_mw       [format %.4f [group_mw $report Clock total]]
figure $channel leakage_cell_mw [format %.4f [expr {[group_mw $report Total leakage] - [group_mw $report Macro leakage]}]]
figure $channel macro_mw       [format %.4f $macro_mw]
figure $channel total_mw       [format %.4f $total_mw]
close $channel
