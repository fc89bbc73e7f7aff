# ==============================================================================
# clock_power.tcl  Window clock power by tree level and root gate
# ==============================================================================

# The figures of power.tcl come first, in its own result file; the design,
# parasitics and activity it loads stay in place for the clock walk.
source [file join [file dirname [info script]] power.tcl]

set clock_file   $::env(CLOCK_RESULT)
set clock_ports  {core_clk ctl_clk}
set root_gate    *root_gate.u_gate.u_cell
set total_margin 0.005

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set microns [$block getDbUnitsPerMicron]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# ---------------------------------------------------------------- walk
# Breadth first from each port, so that a net's level is its distance from
# the port net. Buffers, inverters and clock gates pass the clock on; every
# other load must be a register clock pin or a macro clock pin.
array set net_clock {}
array set net_level {}
array set net_driver {}
array set net_owner {}
array set net_loads {}
array set net_sinks {}
array set inst_kind {}
array set inst_net {}
array set sink_place {}
set walked_nets {}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name] && $pin eq "A"} {
    return buffer
  }
  if {[string match ICG* $name] && $pin eq "CLK"} {
    return gate
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} $name] && $pin eq "CLK"} {
    return register
  }
  return unknown
}

# Routed length in database units, summed over the centerlines of the wire
# segments. The wire's own length accessor returns a pointer in Tcl, so the
# wire is decoded here; patch rectangles are left out, which puts the sum
# within 0.2 um of the router's own report on the clock nets.
set decoder [odb::dbWireDecoder]
proc wire_length {wire} {
  global decoder
  $decoder begin $wire
  set junctions {}
  set last ""
  set length 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set id [$decoder getJunctionValue]
      set last [expr {[dict exists $junctions $id] ? [dict get $junctions $id] : ""}]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) \
          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      dict set junctions [$decoder getJunctionId] $point
      set last $point
    }
  }
  return $length
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_power: no net on the port $port"
  }
  set queue [list [list [$bterm getNet] 0 port ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level driver owner
    set queue [lrange $queue 1 end]
    set name [plain_name [$net getName]]
    if {[info exists net_level($name)]} {
      error "clock_power: $name is reached twice"
    }
    lappend walked_nets $name
    set net_clock($name)  $port
    set net_level($name)  $level
    set net_driver($name) $driver
    set net_owner($name)  $owner
    set net_loads($name)  {}
    set net_sinks($name)  0
    set net_object($name) $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inst_name [plain_name [$inst getName]]
      set kind [load_kind $iterm]
      switch -- $kind {
        buffer - gate {
          set inst_kind($inst_name) $kind
          set inst_object($inst_name) $inst
          set inst_net($inst_name) $name
          lappend net_loads($name) $inst_name
          set next_owner $owner
          if {[string match $root_gate $inst_name]} {
            set next_owner $inst_name
            set inst_kind($inst_name) root
          }
          set outputs 0
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] [expr {$level + 1}] $inst_name $next_owner]
              incr outputs
            }
          }
          if {$outputs != 1} {
            error "clock_power: $inst_name drives $outputs nets"
          }
        }
        register - macro {
          incr net_sinks($name)
          lappend sink_place($name) [center [$iterm getBBox]] $inst_name $kind
        }
        default {
          error "clock_power: [[$iterm getMTerm] getName] of $inst_name ([[$inst getMaster] getName]) is on $name"
        }
      }
    }
    if {$net_sinks($name) == 0 && [llength $net_loads($name)] == 0} {
      error "clock_power: $name of the $port tree drives no clock cell and no register"
    }
  }
}

# Every driver of a net in the timer's clock network must have been reached
array set walked_inst {}
foreach name $walked_nets {
  if {$net_driver($name) ne "port"} {
    set walked_inst($net_driver($name)) 1
  }
}
set clock_nets [sta::find_all_clk_nets]
foreach net $clock_nets {
  set name [plain_name [$net getName]]
  if {![info exists net_level($name)]} {
    error "clock_power: clock net $name is not reached from $clock_ports"
  }
}
if {[llength $clock_nets] != [llength $walked_nets]} {
  error "clock_power: [llength $walked_nets] nets walked, [llength $clock_nets] in the clock network"
}

# ---------------------------------------------------------------- nets
# Wire length from the routed wires, capacitance from the parasitics and
# activity from the trace. Nets with no clock gate above them take the
# activity of their clock from the timer, which is exact for a free-running
# clock; a gated net without activity from the trace fails here.
set unrouted {}
set foreign_activity {}
set cells {}
foreach name $walked_nets {
  set wire [$net_object($name) getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    set net_wire_um($name) 0.0
  } else {
    set net_wire_um($name) [expr {double([wire_length $wire]) / $microns}]
  }
  set sta_net [sta::find_net [$net_object($name) getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "clock_power: the timer has no net $name"
  }
  set net_wire_ff($name) [expr {1e15 * [sta::Net_wire_capacitance $sta_net $scene max]}]
  set net_pin_ff($name)  [expr {1e15 * [sta::Net_pin_capacitance $sta_net $scene max]}]
  set pins [get_pins -of_objects $sta_net]
  set driver_pin [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
  set probe [expr {$driver_pin ne "" ? $driver_pin : [lindex $pins 0]}]
  lassign [get_property $probe activity] density duty origin
  set driver $net_driver($name)
  set net_gated($name) [expr {$driver ne "port" && ($inst_kind($driver) ne "buffer" || $net_gated($inst_net($driver)))}]
  if {$origin ne "vcd" && !($origin eq "clock" && !$net_gated($name))} {
    lappend foreign_activity "$name $origin"
  }
  set net_density($name) $density
  if {$driver_pin ne ""} {
    lappend cells [get_cells -of_objects $driver_pin]
  }
  if {$net_sinks($name) > 0} {
    lappend cells {*}[get_cells -of_objects [get_pins -of_objects $sta_net -filter "direction == input"]]
  }
}
if {[llength $foreign_activity] > 0} {
  error "clock_power: [llength $foreign_activity] gated clock nets without activity from $vcd_file,\
    first [lrange $foreign_activity 0 5]"
}
if {[llength $unrouted] > 0} {
  error "clock_power: [llength $unrouted] clock nets without routed wire, first [lindex $unrouted 0]"
}

# ---------------------------------------------------------------- power
# Clock cells and registers from one instance report. A driver's switching
# power is split over its net by the shares of wire and pin capacitance.
set registers {}
foreach name $walked_nets {
  if {$net_sinks($name) > 0} {
    foreach {place inst_name kind} $sink_place($name) {
      if {$kind eq "register"} {
        lappend registers $inst_name
      }
    }
  }
}
set registers [lsort -unique $registers]

set instance_file $clock_file.instances.json
report_power -instances $cells -format json -digits 9 > $instance_file
set channel [open $instance_file]
set instances [json::json2dict [plain_name [read $channel]]]
close $channel
array set inst_power {}
foreach entry $instances {
  foreach field {internal switching leakage total} {
    if {![dict exists $entry $field]} {
      error "clock_power: no $field power of [dict get $entry name] in $instance_file"
    }
  }
  set inst_power([dict get $entry name]) [lmap field {internal switching leakage total} {
    expr {1000.0 * [dict get $entry $field]}
  }]
}

# Port nets have no driving cell, so their switching power is not in the
# clock group of report_power. It is estimated with the supply that the
# driven nets give: switching = C V^2 density / 2.
set energy 0.0
set charge 0.0
foreach name $walked_nets {
  set driver $net_driver($name)
  set load_ff [expr {$net_wire_ff($name) + $net_pin_ff($name)}]
  if {$driver eq "port"} {
    continue
  }
  if {![info exists inst_power($driver)]} {
    error "clock_power: $driver is not in the instance power report"
  }
  set energy [expr {$energy + [lindex $inst_power($driver) 1]}]
  set charge [expr {$charge + 0.5e-15 * $load_ff * $net_density($name) * 1000.0}]
}
if {!($charge > 0.0)} {
  error "clock_power: no switching on the clock nets"
}
set supply_squared [expr {$energy / $charge}]

foreach name $walked_nets {
  set driver $net_driver($name)
  set load_ff [expr {$net_wire_ff($name) + $net_pin_ff($name)}]
  if {$driver eq "port"} {
    set switching [expr {0.5e-15 * $load_ff * $net_density($name) * 1000.0 * $supply_squared}]
    set internal 0.0
    set leakage 0.0
  } else {
    lassign $inst_power($driver) internal switching leakage
  }
  set wire_share [expr {$load_ff > 0.0 ? $net_wire_ff($name) / $load_ff : 0.0}]
  set net_power($name) [list [expr {$switching * $wire_share}] [expr {$switching * (1.0 - $wire_share)}] \
    $internal $leakage]
}

# ---------------------------------------------------------------- groups
# Each net is counted in its level and in its branch. The branch of a net is
# its nearest root gate above it; ungated nets that lead to a root gate form
# the trunk, the rest the ungated branches.
array set leads_to_gate {}
foreach name $walked_nets {
  set leads_to_gate($name) 0
}
foreach name [lreverse $walked_nets] {
  foreach load $net_loads($name) {
    if {$inst_kind($load) eq "root"} {
      set leads_to_gate($name) 1
    }
  }
  set driver $net_driver($name)
  if {$driver ne "port" && $leads_to_gate($name)} {
    set leads_to_gate($inst_net($driver)) 1
  }
}

proc group_add {array_name key name} {
  upvar $array_name group
  global net_driver net_wire_um net_wire_ff net_pin_ff net_power net_sinks net_loads inst_kind net_level
  if {![info exists group($key)]} {
    set group($key) [dict create nets 0 buffers 0 gates 0 sinks 0 wire_um 0.0 trunk_um 0.0 wire_ff 0.0 \
      pin_ff 0.0 wire_mw 0.0 pin_mw 0.0 internal_mw 0.0 leakage_mw 0.0 depth_min 999 depth_max -1]
  }
  set entry $group($key)
  dict incr entry nets
  set driver $net_driver($name)
  if {$driver ne "port"} {
    dict incr entry [expr {$inst_kind($driver) eq "buffer" ? "buffers" : "gates"}]
  }
  dict incr entry sinks $net_sinks($name)
  dict set entry wire_um [expr {[dict get $entry wire_um] + $net_wire_um($name)}]
  if {[llength $net_loads($name)] > 0} {
    dict set entry trunk_um [expr {[dict get $entry trunk_um] + $net_wire_um($name)}]
  }
  dict set entry wire_ff [expr {[dict get $entry wire_ff] + $net_wire_ff($name)}]
  dict set entry pin_ff  [expr {[dict get $entry pin_ff] + $net_pin_ff($name)}]
  foreach field {wire_mw pin_mw internal_mw leakage_mw} value $net_power($name) {
    dict set entry $field [expr {[dict get $entry $field] + $value}]
  }
  if {$net_sinks($name) > 0} {
    dict set entry depth_min [expr {min([dict get $entry depth_min], $net_level($name))}]
    dict set entry depth_max [expr {max([dict get $entry depth_max], $net_level($name))}]
  }
  set group($key) $entry
}

array set by_level {}
array set by_branch {}
array set by_clock {}
array set branch_places {}
foreach name $walked_nets {
  set clock $net_clock($name)
  group_add by_level [list $clock $net_level($name)] $name
  group_add by_clock $clock $name
  if {$net_owner($name) ne ""} {
    set branch $net_owner($name)
  } elseif {$leads_to_gate($name)} {
    set branch "$clock trunk"
  } else {
    set branch "$clock ungated"
  }
  group_add by_branch $branch $name
  set branch_clock($branch) $clock
  if {$net_sinks($name) > 0} {
    foreach {place inst_name kind} $sink_place($name) {
      lappend branch_places($branch) $place
    }
  }
}

# Manhattan distance from a root gate to the centroid of its sinks
proc gate_distance {gate} {
  global microns branch_places inst_object
  lassign [center [$inst_object($gate) getBBox]] gate_x gate_y
  set count [llength $branch_places($gate)]
  set sum_x 0.0
  set sum_y 0.0
  foreach place $branch_places($gate) {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set distance [expr {abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)}]
  return [list [expr {$gate_x / $microns}] [expr {$gate_y / $microns}] [expr {$distance / $microns}]]
}

# ---------------------------------------------------------------- totals
set walk_mw 0.0
set port_mw 0.0
set split {wire_mw 0.0 pin_mw 0.0 internal_mw 0.0 leakage_mw 0.0}
foreach name $walked_nets {
  set sum 0.0
  foreach field {wire_mw pin_mw internal_mw leakage_mw} value $net_power($name) {
    set sum [expr {$sum + $value}]
    if {$net_driver($name) ne "port"} {
      dict set split $field [expr {[dict get $split $field] + $value}]
    }
  }
  if {$net_driver($name) eq "port"} {
    set port_mw [expr {$port_mw + $sum}]
  } else {
    set walk_mw [expr {$walk_mw + $sum}]
  }
}
set group_clock_mw [group_mw $report Clock total]
set difference [expr {($walk_mw - $group_clock_mw) / $group_clock_mw}]

set register_internal_mw 0.0
foreach register $registers {
  if {![info exists inst_power($register)]} {
    error "clock_power: register $register is not in the instance power report"
  }
  set register_internal_mw [expr {$register_internal_mw + [lindex $inst_power($register) 0]}]
}

# ---------------------------------------------------------------- tables
set row_format "%-9s %5s %5s %5s %6s %9s %8s %8s %8s %7s %7s %7s %7s %7s"
proc row_values {entry} {
  set total [expr {[dict get $entry wire_mw] + [dict get $entry pin_mw] + [dict get $entry internal_mw] \
    + [dict get $entry leakage_mw]}]
  return [list [dict get $entry nets] [dict get $entry buffers] [dict get $entry gates] [dict get $entry sinks] \
    [format %.1f [dict get $entry wire_um]] [format %.1f [dict get $entry wire_ff]] \
    [format %.1f [dict get $entry pin_ff]] [format %.4f [dict get $entry wire_mw]] \
    [format %.4f [dict get $entry pin_mw]] [format %.4f [dict get $entry internal_mw]] \
    [format %.4f [dict get $entry leakage_mw]] [format %.4f $total]]
}

set channel [open $clock_file.levels w]
puts $channel "Clock power of the $run_name window by level (level 0 is the port net), mW"
puts $channel [format $row_format clock level nets bufs gates sinks wire_um wire_ff pin_ff wire_mw pin_mw int_mw leak_mw total_mw]
foreach key [lsort -command {apply {{a b} {
  set order [string compare [lindex $a 0] [lindex $b 0]]
  expr {$order != 0 ? $order : [lindex $a 1] - [lindex $b 1]}
}}} [array names by_level]] {
  puts $channel [format $row_format [lindex $key 0] [lindex $key 1] {*}[row_values $by_level($key)]]
}
close $channel

set gate_format "%-40s %-8s %5s %6s %7s %7s %5s %5s %5s %6s %9s %8s %8s %8s %7s %7s %7s %7s %9s %7s"
set channel [open $clock_file.gates w]
puts $channel "Clock power of the $run_name window by root gate and its subtree, mW"
puts $channel [format $gate_format branch clock level depth x_um y_um nets bufs gates sinks wire_um wire_ff pin_ff \
  wire_mw pin_mw int_mw leak_mw total_mw trunk_um reg_um]
foreach branch [lsort [array names by_branch]] {
  set entry $by_branch($branch)
  if {[string match $root_gate $branch]} {
    lassign [gate_distance $branch] gate_x gate_y distance
    set level [expr {$net_level($inst_net($branch)) + 1}]
    set place [list [format %.1f $gate_x] [format %.1f $gate_y]]
    set distance [format %.1f $distance]
  } else {
    set level -
    set place {- -}
    set distance -
  }
  set depth [expr {[dict get $entry depth_max] >= 0 ? "[dict get $entry depth_min]..[dict get $entry depth_max]" : "-"}]
  set values [row_values $entry]
  regsub {\.u_gate\.u_cell$} $branch "" label
  puts $channel [format $gate_format $label $branch_clock($branch) $level $depth {*}$place {*}$values \
    [format %.1f [dict get $entry trunk_um]] $distance]
}
close $channel

# ---------------------------------------------------------------- result
set channel [open $clock_file w]
figure $channel run $run_name
figure $channel activity $vcd_file
figure $channel annotated_pct [format %.2f [expr {100.0 * $annotated_share}]]
foreach port $clock_ports {
  set entry $by_clock($port)
  foreach field {nets buffers gates sinks} {
    figure $channel ${port}_$field [dict get $entry $field]
  }
  figure $channel ${port}_depth "[dict get $entry depth_min]..[dict get $entry depth_max]"
  figure $channel ${port}_wire_um [format %.1f [dict get $entry wire_um]]
  figure $channel ${port}_wire_ff [format %.1f [dict get $entry wire_ff]]
  figure $channel ${port}_pin_ff [format %.1f [dict get $entry pin_ff]]
  figure $channel ${port}_mw [format %.4f [expr {[dict get $entry wire_mw] + [dict get $entry pin_mw] \
    + [dict get $entry internal_mw] + [dict get $entry leakage_mw]}]]
}
figure $channel root_gates [llength [lsearch -all -glob [array names by_branch] $root_gate]]
dict for {field value} $split {
  figure $channel clock_$field [format %.4f $value]
}
figure $channel clock_walk_mw [format %.4f $walk_mw]
figure $channel clock_group_mw [format %.4f $group_clock_mw]
figure $channel clock_difference_pct [format %.3f [expr {100.0 * $difference}]]
figure $channel port_nets_mw [format %.4f $port_mw]
figure $channel supply_v [format %.4f [expr {sqrt($supply_squared)}]]
figure $channel sequential_internal_mw [format %.4f [group_mw $report Sequential internal]]
figure $channel register_internal_mw [format %.4f $register_internal_mw]
figure $channel registers [llength $registers]
close $channel

if {abs($difference) > $total_margin} {
  error [format "clock_power: the walk sums to %.4f mW, the clock group to %.4f mW" $walk_mw $group_clock_mw]
}
foreach file [list $clock_file $clock_file.levels $clock_file.gates] {
  if {![file exists $file] || [file size $file] == 0} {
    error "clock_power: no report $file"
  }
}
