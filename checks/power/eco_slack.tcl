# ==============================================================================
# eco_slack.tcl  Slack through the release 1.4 change by path
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 4

set layout_file $::env(LAYOUT)
set spef_file   $::env(SPEF)
set sdc_file    $::env(SDC)
set corner      $::env(CORNER)
set result_file $::env(RESULT)

# Paths that the mode leaves untimed, printed as such; any other path
# without a timed path stops the script
set untimed [expr {[info exists ::env(UNTIMED)] ? $::env(UNTIMED) : ""}]

# Each path of the change by a net that only it crosses
set paths {
  set     eco_backpressure_refused
  hold    eco_backpressure_hold
  clear   eco_backpressure_keep
  read    eco_read_data6
}

read_kit_lefs
read_kit_corners $corner
read_layout $layout_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- worst slack
proc worst {args} {
  with_output_to_variable text [concat report_checks $args -group_path_count 1 -format end -digits 1]
  set found none
  foreach line [split $text \n] {
    if {[regexp {\s([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> required actual slack]} {
      if {$found eq "none" || $slack < $found} {
        set found $slack
      }
    }
  }
  return $found
}

set channel [open $result_file w]
puts $channel "# $corner, [file tail $sdc_file], [file tail $layout_file], [file tail $spef_file]"
puts $channel [format "%-6s %-28s %10s %10s" path net setup_ps hold_ps]
foreach {path net_name} $paths {
  set net [get_nets $net_name]
  if {[llength $net] != 1} {
    error "eco_slack: no net $net_name"
  }
  set setup [worst -through $net -path_delay max]
  set hold  [worst -through $net -path_delay min]
  if {($setup eq "none" || $hold eq "none") && $path ni $untimed} {
    error "eco_slack: no timed path through $net_name"
  }
  if {$setup eq "none" && $hold eq "none"} {
    set setup untimed
    set hold  untimed
  }
  puts $channel [format "%-6s %-28s %10s %10s" $path $net_name $setup $hold]
}
close $channel
puts [exec cat $result_file]
