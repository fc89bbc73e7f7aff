# ==============================================================================
# macro_slack.tcl  Setup and hold slack at the macro pins by group
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 4

set layout_file $::env(LAYOUT)
set spef_file   $::env(SPEF)
set sdc_file    $::env(SDC)
set corner      $::env(CORNER)
set result_file $::env(RESULT)

set groups {
  hash    u_front.u_filter.u_hash*.u_macro
  literal u_front.u_confirm.u_lit*.u_macro
  history u_back.u_history.u_hist*.u_macro
  dfa     u_back.g_context*.u_dfa.u_macro
}

read_kit_lefs
read_kit_corners $corner
read_layout $layout_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- worst slack
# slack of the worst path given by the arguments, or "none"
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

proc clock_arrival_at {pin} {
  with_output_to_variable text [list report_arrival -digits 1 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return none
  }
  return [format %.1f [expr {($early + $late) / 2.0}]]
}

# ---------------------------------------------------------------- groups
set channel [open $result_file w]
puts $channel "# $corner, [file tail $sdc_file], [file tail $layout_file], [file tail $spef_file]"
puts $channel [format "%-8s %6s %12s %12s %12s %12s %10s" group macros in_setup in_hold out_setup out_hold clock_ps]
foreach {group pattern} $groups {
  set macros [get_cells $pattern]
  if {[llength $macros] == 0} {
    error "macro_slack: no macro matches $pattern"
  }
  set inputs {}
  set clocks {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
        lappend clocks $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  set arrivals [lmap pin $clocks {clock_arrival_at $pin}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $channel [format "%-8s %6d %12s %12s %12s %12s %10s" $group [llength $macros] \
    [worst -to $inputs -path_delay max] [worst -to $inputs -path_delay min] \
    [worst -from $macros -path_delay max] [worst -from $macros -path_delay min] \
    $latest]
}
puts $channel "clock_ps is the latest clock arrival at a macro of the group, midway between early and late"
close $channel
puts [exec cat $result_file]
