# ==============================================================================
# clock_tree.tcl  Insertion delay and skew of each clock by corner
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 4

set layout_file $::env(LAYOUT)
set sdc_file    $::env(SDC)
set spef_file   [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set result_file $::env(RESULT)
set corners     {SS TT FF}
set clocks      {core_clk ctl_clk}

read_kit_lefs
read_kit_corners $corners
read_layout $layout_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
if {$spef_file ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "extracted $spef_file"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------- register mean
# Mean rising arrival at the clock pins of the clock's flops, midway between
# early and late, clock gates, latches and macros left out.
proc register_mean {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match DLL* $master] || [string match fake* $master]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
      error "clock_tree: no rising $clock arrival at [get_full_name $pin] at $corner"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "clock_tree: no register of $clock at $corner"
  }
  return [expr {$sum / $count}]
}

# ---------------------------------------------------------------- latency
# Rising edges at the register clock pins, in ps. The root enable registers
# sit ahead of their gates and give the minimum.
set channel [open $result_file w]
layout_figure $channel $layout_file
figure $channel parasitics "\"$parasitics\""
foreach clock $clocks {
  foreach corner $corners {
    set report_file $result_file.$clock.$corner
    report_clock_latency -clock $clock -scene $corner > $report_file
    set report_channel [open $report_file]
    set text [read $report_channel]
    close $report_channel
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text match low high skew]} {
      error "clock_tree: no rising latency of $clock at $corner in $report_file"
    }
    figure $channel ${clock}_${corner}_latency_min_ps $low
    figure $channel ${clock}_${corner}_latency_max_ps $high
    figure $channel ${clock}_${corner}_skew_ps        $skew
    figure $channel ${clock}_${corner}_register_mean_ps [format %.1f [register_mean $clock $corner]]
  }
}
close $channel
