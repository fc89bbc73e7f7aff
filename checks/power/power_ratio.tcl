# ==============================================================================
# power_ratio.tcl  Idle and partial-load power against full load
# ==============================================================================

# Run as: tclsh power_ratio.tcl FULL PARTIAL IDLE RESULT, each a power result file
lassign $argv full_file partial_file idle_file result_file
set limits {partial 0.40 idle 0.15}

# std_cell_mw and layout of one result file
proc read_result {file_name} {
  if {![file exists $file_name]} {
    error "power_ratio: no result file $file_name"
  }
  set channel [open $file_name]
  set figures {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line match key value]} {
      dict set figures $key $value
    }
  }
  close $channel
  foreach key {std_cell_mw layout} {
    if {![dict exists $figures $key]} {
      error "power_ratio: no $key in $file_name"
    }
  }
  return $figures
}

set full    [read_result $full_file]
set partial [read_result $partial_file]
set idle    [read_result $idle_file]
if {[dict get $partial layout] ne [dict get $full layout] || [dict get $idle layout] ne [dict get $full layout]} {
  error "power_ratio: the three runs come from different layouts"
}
set full_mw [dict get $full std_cell_mw]
if {!($full_mw > 0.0)} {
  error "power_ratio: no full-load power in $full_file"
}

# ---------------------------------------------------------------- ratios
set channel [open $result_file w]
puts $channel [format "%-28s %s" layout [dict get $full layout]]
puts $channel [format "%-28s %s" full_std_cell_mw $full_mw]
set failed 0
foreach {run limit} $limits {
  set run_mw [dict get [set $run] std_cell_mw]
  set ratio [expr {$run_mw / $full_mw}]
  set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set line [format "%-28s %.4f mW, %.1f %% of full load, limit %.0f %%, %s" \
    ${run}_std_cell_mw $run_mw [expr {100.0 * $ratio}] [expr {100.0 * $limit}] $verdict]
  puts $channel $line
  puts $line
}
close $channel
exit $failed
