# ==============================================================================
# views_check.tcl  Read the abstract and timing views back
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set views_dir    $::env(VIEWS_DIR)
set work_dir     $::env(VIEWS_WORK)
set design_name  jerash_spf
set corner       $::env(VIEWS_CORNER)
set faults       0

proc fault {text} {
  global faults
  incr faults
  puts "views: FAULT $text"
}

# ---------------------------------------------------------------- abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/$design_name.lef
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  error "views: $design_name.lef holds no $design_name"
}

set signal_pins {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set use [$mterm getSigType]
  if {$use in {POWER GROUND}} {
    puts "views: supply pin [$mterm getName] $use on $layers"
    if {$layers ne "M9"} {
      fault "supply pin [$mterm getName] on $layers, not M9 alone"
    }
  } else {
    dict set signal_pins [$mterm getName] [$mterm getIoType]
    if {[llength $layers] != 1} {
      fault "signal pin [$mterm getName] on [llength $layers] layers"
    }
  }
}
foreach net {VDD VSS} {
  if {[$master findMTerm $net] eq "NULL"} {
    fault "no supply pin $net"
  }
}

set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "views: [dict size $signal_pins] signal pins, obstructions on $blocked"
if {$blocked ne [lsort {M1 M2 M3 M4 M5 M6 M7 M8}]} {
  fault "obstructions on $blocked, not M1 to M8"
}

# ---------------------------------------------------------------- timing view
# One corner a session, since the block's own clock tree delays are taken
# from the first library that holds the cell whatever the corner.
read_liberty $views_dir/${design_name}_$corner.lib
set cell [get_lib_cells ${design_name}_$corner/$design_name]
set lib_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend lib_pins [[$members next] bus_name]
    }
    $members finish
  } elseif {![$port is_pwr_gnd]} {
    lappend lib_pins [$port bus_name]
  }
}
$ports finish
set missing [lmap name [dict keys $signal_pins] {expr {$name in $lib_pins ? [continue] : $name}}]
set extra   [lmap name $lib_pins {expr {[dict exists $signal_pins $name] ? [continue] : $name}}]
puts "views: $corner [llength $lib_pins] Liberty pins"
if {[llength $missing] || [llength $extra]} {
  fault "$corner Liberty pins differ from the LEF: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
}

# ---------------------------------------------------------------- wrapper
# One instance of the block, every pin on a port of the same name
set directions {}
set bits {}
dict for {name direction} $signal_pins {
  set base $name
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
  }
  dict set directions $base [string tolower $direction]
}
set declarations {}
set connections {}
dict for {base direction} $directions {
  set range ""
  if {[dict exists $bits $base]} {
    set indices [dict get $bits $base]
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  $direction $range$base"
  lappend connections "    .$base\($base\)"
}
set wrapper $work_dir/views_check_top.v
set out [open $wrapper w]
puts $out "module views_check_top (\n[join $declarations ",\n"]\n);\n"
puts $out "  $design_name u_block (\n[join $connections ",\n"]\n  );\n\nendmodule"
close $out
read_verilog $wrapper
link_design views_check_top

# ---------------------------------------------------------------- arcs
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ctl_clk  -period 2000 [get_ports ctl_clk]
set core_inputs  [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set ctl_inputs   [get_ports -filter "direction == input" s_axil_*]
set ctl_outputs  [get_ports -filter "direction == output" s_axil_*]
set_input_delay  0 -clock core_clk $core_inputs
set_output_delay 0 -clock core_clk $core_outputs
set_input_delay  0 -clock ctl_clk  $ctl_inputs
set_output_delay 0 -clock ctl_clk  $ctl_outputs
set_propagated_clock [all_clocks]

# Arrival and required time of the worst path to each end, in ps from the
# clock edge at the block's pin
proc report_end {corner side end} {
  set path [find_timing_paths -path_delay $side -to $end]
  if {![llength $path]} {
    fault "$corner: no $side path to [get_full_name $end]"
    return
  }
  puts [format "views: %s %s %-22s arrival %7.1f required %7.1f slack %7.1f" $corner $side \
    [get_full_name $end] [sta::time_sta_ui [$path data_arrival_time]] \
    [sta::time_sta_ui [$path data_required_time]] [sta::time_sta_ui [$path slack]]]
}

# insertion delay of each clock pin, rising edge
with_output_to_variable latency_report {report_clock_latency -include_internal_latency -digits 1}
foreach clock {core_clk ctl_clk} {
  if {![regexp "Clock $clock\nrise -> rise\n.*?\n\\s*(\\S+)\\s+(\\S+) internal clock latency" \
        $latency_report -> earliest latest]} {
    fault "$corner: no insertion delay read for $clock"
    continue
  }
  puts "views: $corner $clock insertion delay $earliest to $latest ps"
}
foreach side {max min} {
  foreach pin {s_axis_tvalid m_axis_tready s_axil_awvalid} {
    report_end $corner $side [get_pins u_block/$pin]
  }
  foreach port {s_axis_tready m_axis_tvalid s_axil_rdata[0]} {
    report_end $corner $side [get_ports $port]
  }
}

if {$faults} {
  error "views: $faults faults in the read-back views"
}
puts "views: abstract and timing views read back"
