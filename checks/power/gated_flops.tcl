# ==============================================================================
# gated_flops.tcl  Share of flops clocked through a clock gate
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 4

set layout_file $::env(LAYOUT)
set result_file $::env(RESULT)
set share_min   0.95
set gate_cell   ICG*

read_kit_lefs
read_kit_corners TT
read_layout $layout_file

# ---------------------------------------------------------------- tracing
# From a clock pin back through buffers and inverters to a gate or a port.
# Results are kept by net, since whole banks of flops share one. A gate whose
# enable never falls still counts here; the idle power run shows those.
array set source_of_net {}
proc clock_source {pin} {
  global source_of_net gate_cell
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return "open [get_full_name $pin]"
  }
  set net_name [get_full_name $net]
  if {[info exists source_of_net($net_name)]} {
    return $source_of_net($net_name)
  }
  set ports [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] == 1 && [llength $drivers] == 0} {
    set result "port [get_full_name $ports]"
  } elseif {[llength $drivers] != 1 || [llength $ports] != 0} {
    set result "unknown $net_name"
  } else {
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -of_objects $cell]
    if {[string match $gate_cell $master]} {
      set result "gate [get_full_name $cell]"
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      set result [clock_source [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      set result "unknown $master [get_full_name $cell]"
    }
  }
  set source_of_net($net_name) $result
  return $result
}

# ---------------------------------------------------------------- count
# Spare flops for a later metal-only change have their clock tied low.
set gated 0
set flops 0
set spares 0
set ungated_file [file rootname $result_file].ungated
set ungated [open $ungated_file w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spares
    continue
  }
  set source [clock_source $pin]
  incr flops
  switch -- [lindex $source 0] {
    gate    { incr gated }
    port    { puts $ungated "[get_full_name $pin] [lindex $source 1]" }
    default { error "gated_flops: clock of [get_full_name $pin] traced to $source" }
  }
}
close $ungated
if {$flops == 0} {
  error "gated_flops: no flop in $layout_file"
}
set share [expr {double($gated) / $flops}]

# ---------------------------------------------------------------- result
set channel [open $result_file w]
layout_figure $channel $layout_file
figure $channel flops      $flops
figure $channel gated      $gated
figure $channel ungated    [expr {$flops - $gated}]
figure $channel spare      $spares
figure $channel gated_pct  [format %.2f [expr {100.0 * $share}]]
close $channel

if {$share < $share_min} {
  puts stderr [format "gated_flops: FAIL %.2f %% behind gates, at least %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $share_min}]]
  exit 1
}
puts "gated_flops: PASS"
