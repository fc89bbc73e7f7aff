# ==============================================================================
# cts.tcl  Root gates, clock trees, macro clocks and timing repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
read_db $results_dir/2_4_place.odb
source [file join [file dirname [info script]] corners.tcl]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clock wires
# Clock wires are estimated as M5 (19 ohm/um), where the platform's figure
# (51 ohm/um) would build the tree for wires 2.7 times too resistive.
set_wire_rc -clock -layer $clock_estimate_layer

# ---------------------------------------------------------------- root gates
# Each unit's root gate stands at the centroid of the registers behind it, so
# that its gated net is a short local tree, with its enable register beside
# it. A gate's registers are those on its output net and behind the leaf
# gates there. The region gates stay at the clock entry.
set core    [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]

proc gated_registers {gate} {
  set registers {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[[$inst getMaster] isSequential]} {
          lappend registers $inst
        }
      }
    }
    set front $next
  }
  return $registers
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set region_gate_names {}
dict for {region entry} $clock_regions {
  lappend region_gate_names "[lindex $entry 1].u_gate.u_cell"
}

set root_cells {}
set root_gates {}
foreach inst [$block getInsts] {
  if {![string match *root_gate.u_gate.u_cell [$inst getName]] || [$inst getName] in $region_gate_names} {
    continue
  }
  set unit [string range [$inst getName] 0 end-[string length .u_gate.u_cell]]
  set enable [get_cells -quiet "$unit.enable*"]
  if {[llength $enable] != 1} {
    error "cts: [llength $enable] enable registers beside [$inst getName]"
  }
  set enable [$block findInst [get_full_name $enable]]
  set registers [gated_registers $inst]
  if {[llength $registers] == 0} {
    error "cts: no register behind [$inst getName]"
  }
  lassign [centroid $registers] x y
  $inst setLocation $x $y
  $enable setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  lappend root_cells $inst $enable
  lappend root_gates [list $inst $enable]
}
puts "cts: [llength $root_gates] root gates at the centroids of their registers"

# ---------------------------------------------------------------- gate copies
# A root gate with more loads than one gate drives alone is copied, one copy
# for each cluster of its loads, and each copy stands at its cluster's
# centroid with the gate's enable and test enable. Leaf gates and registers
# go to separate copies, since the registers behind a leaf gate see the clock
# one gate later. A macro clock pin stays on the gate itself, whose loads
# lead the macro's feed to its unit's tree. Its leaf gates and
# registers then hang directly on a gate a few microns away, where a tree of
# buffers across the whole unit would add two or three levels.
proc cluster_loads {iterms count} {
  set points {}
  foreach iterm $iterms {
    lappend points [concat [[$iterm getInst] getLocation] [list $iterm]]
  }
  set points [lsort -integer -index 1 $points]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    set point [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
    lappend centers [lrange $point 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centers $index] center_x center_y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centers {}
    foreach group $groups {
      if {[llength $group] == 0} {
        lappend centers {0 0}
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set result {}
  foreach group $groups center $centers {
    if {[llength $group] == 0} {
      continue
    }
    set members {}
    foreach point $group {
      lappend members [lindex $point 2]
    }
    lappend result [list $center $members]
  }
  return $result
}

# as few clusters as keep each within the load count and the span
proc split_loads {iterms limit span} {
  set count [expr {int(ceil([llength $iterms] / double($limit)))}]
  while {1} {
    set clusters [cluster_loads $iterms $count]
    set fits 1
    foreach cluster $clusters {
      lassign $cluster center members
      lassign $center center_x center_y
      if {[llength $members] > $limit} {
        set fits 0
      }
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $center_x) + abs($y - $center_y) > $span} {
          set fits 0
        }
      }
    }
    if {$fits || $count >= [llength $iterms]} {
      return $clusters
    }
    incr count
  }
}

set gate_master [[ord::get_db] findMaster $root_gate_master]
set copies 0
foreach pair $root_gates {
  lassign $pair gate enable
  $gate swapMaster $gate_master
  if {!$root_gate_copies} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set leaf_loads {}
  set register_loads {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_loads $iterm
    } else {
      lappend register_loads $iterm
    }
  }
  set clusters {}
  foreach kind [list $leaf_loads $register_loads] limit [list $root_gate_leaf_loads $root_gate_loads] {
    if {[llength $kind]} {
      lappend clusters {*}[split_loads $kind $limit [expr {round($clock_cluster_span * $dbu)}]]
    }
  }
  if {[llength $clusters] < 2} {
    continue
  }
  set index 0
  foreach cluster $clusters {
    lassign $cluster center members
    if {$index == 0} {
      $gate setLocation {*}$center
      $enable setLocation [expr {[lindex $center 0] + [$gate_master getWidth]}] [lindex $center 1]
      incr index
      continue
    }
    set name "[$gate getName]_copy_$index"
    set copy [odb::dbInst_create $block $gate_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}$center
    $copy setPlacementStatus PLACED
    lappend root_cells $copy
    incr index
    incr copies
  }
}
puts "cts: $copies copies of root gates beside their clusters"

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own between it and the logic.
buffer_ports -inputs -outputs
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus LOCKED
}

# ---------------------------------------------------------------- clock trunks
# Each region has two trunks from its clock pin: the gated one, from the
# region gate at the pin to a tap at the centroid of the region's root gates,
# and the free one, from a root buffer at the pin to a tap beside it, which
# carries the enable registers and the ungated registers of the region. Every
# branch of a port has the same number of repeaters, spaced evenly along a
# path that keeps clear of the macros, so the taps see the clock at nearly
# one time.
proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}

proc region_of {name} {
  global clock_regions
  dict for {region entry} $clock_regions {
    foreach prefix [lrange $entry 2 end] {
      if {[string first $prefix $name] == 0} {
        return $region
      }
    }
  }
  return ""
}

proc over_macro {x y} {
  global block dbu macro_halo
  set halo [expr {round(2 * $macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# points at equal steps along an L-shaped path, upright leg first or second,
# whichever keeps every point off the macros; else along the straight line
proc trunk_points {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach order {upright level} {
    set points {}
    set clear 1
    for {set step 1} {$step <= $count} {incr step} {
      set run [expr {$length * $step / ($count + 1.0)}]
      if {$order eq "upright"} {
        set leg [expr {abs($y1 - $y0)}]
        if {$run <= $leg} {
          set point [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $run}]]
        } else {
          set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($run - $leg)}] $y1]
        }
      } else {
        set leg [expr {abs($x1 - $x0)}]
        if {$run <= $leg} {
          set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $run}] $y0]
        } else {
          set point [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($run - $leg)}]]
        }
      }
      set point [list [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]]
      if {[over_macro {*}$point]} {
        set clear 0
      }
      lappend points $point
    }
    if {$clear} {
      return $points
    }
  }
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {$step / ($count + 1.0)}]
    lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
  }
  return $points
}

proc place_buffer {master name input_net location} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# unit root gates and their copies by region
set region_units {}
foreach inst $root_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set region [region_of [$inst getName]]
  if {$region eq ""} {
    error "cts: [$inst getName] is in no clock region"
  }
  dict lappend region_units $region $inst
}

set tap_nets {}
set trunk_cells {}
foreach clock_port {core_clk ctl_clk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  set pin [port_location $clock_port]
  set regions {}
  dict for {region entry} $clock_regions {
    if {[lindex $entry 0] eq $clock_port} {
      lappend regions $region
    }
  }

  # region gates in rows just inside the pin; their enable registers are
  # clocked with the registers, like every root enable, on the free trunk
  set gap [expr {round($root_pair_gap * $dbu)}]
  set slot 0
  set entry_cells {}
  foreach region $regions {
    set name [lindex [dict get $clock_regions $region] 1]
    set gate [$block findInst "$name.u_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "cts: region gate $name is missing"
    }
    set y [expr {[$core yMin] + $root_row_offset * $row_dbu + ($slot / 2) * $row_dbu}]
    if {$slot % 2 == 0} {
      set x [expr {[lindex $pin 0] - [$gate_master getWidth] - $gap}]
    } else {
      set x [expr {[lindex $pin 0] + $gap}]
    }
    $gate swapMaster $gate_master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend entry_cells $gate
    dict set region_gate $region $gate
    incr slot
  }

  # tap places, one per region, and the repeater count of the longest branch
  set taps {}
  set longest 0
  foreach region $regions {
    if {[dict exists $region_units $region]} {
      set tap [centroid [dict get $region_units $region]]
    } else {
      set loads {}
      foreach iterm [input_loads [[[dict get $region_gate $region] findITerm GCLK] getNet]] {
        lappend loads [$iterm getInst]
      }
      set tap [centroid $loads]
    }
    dict set taps $region $tap
    set longest [expr {max($longest, abs([lindex $tap 0] - [lindex $pin 0]) + abs([lindex $tap 1] - [lindex $pin 1]))}]
  }
  set repeaters [expr {max(0, int(ceil(double($longest) / ($clock_trunk_pitch * $dbu))) - 1)}]

  # free registers of the port go to their unit's region, the region gates'
  # enable registers to their gate's region, and the rest to the nearest tap
  set free_sinks {}
  foreach iterm [input_loads $port_net] {
    if {[$iterm getInst] in $entry_cells} {
      continue
    }
    set name [[$iterm getInst] getName]
    set owner [region_of $name]
    foreach region $regions {
      if {[string first "[lindex [dict get $clock_regions $region] 1]." $name] == 0} {
        set owner $region
      }
    }
    if {$owner in $regions} {
      dict lappend free_sinks $owner $iterm
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach region $regions {
      lassign [dict get $taps $region] tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $region
        set nearest_distance $distance
      }
    }
    dict lappend free_sinks $nearest $iterm
  }

  set root_location [list [lindex $pin 0] [expr {[$core yMin] + ($root_row_offset + ($slot + 1) / 2) * $row_dbu}]]
  set free_net [place_buffer $clock_trunk_root ${clock_port}_free_root $port_net $root_location]
  lappend trunk_cells [$block findInst ${clock_port}_free_root]

  foreach region $regions {
    set tap [dict get $taps $region]
    set gate [dict get $region_gate $region]

    # gated trunk
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_loads [input_loads $gated_net]
    set net $gated_net
    set index 0
    foreach point [trunk_points [$gate getLocation] $tap $repeaters] {
      set net [place_buffer $clock_trunk_repeater ${clock_port}_${region}_trunk_$index $net $point]
      lappend trunk_cells [$block findInst ${clock_port}_${region}_trunk_$index]
      incr index
    }
    set trunk_net $net

    # root gates and copies in clusters on branch buffers, and the branches
    # in clusters on taps; a region without unit gates hangs its registers
    # on one tap, which the builder grows into a tree
    set branches 0
    set taps_placed 0
    if {[dict exists $region_units $region]} {
      set branch_inputs {}
      foreach cluster [split_loads $gated_loads $clock_branch_loads [expr {round($clock_branch_span * $dbu)}]] {
        lassign $cluster center members
        set branch_net [place_buffer $clock_branch_buffer ${clock_port}_${region}_branch_$branches $trunk_net $center]
        set branch [$block findInst ${clock_port}_${region}_branch_$branches]
        lappend trunk_cells $branch
        lappend branch_inputs [$branch findITerm A]
        move_loads $members $branch_net
        incr branches
      }
      foreach cluster [split_loads $branch_inputs $clock_tap_loads [expr {round(1000 * $dbu)}]] {
        lassign $cluster center members
        set tap_net [place_buffer $clock_trunk_tap ${clock_port}_${region}_tap_$taps_placed $trunk_net $center]
        lappend trunk_cells [$block findInst ${clock_port}_${region}_tap_$taps_placed]
        move_loads $members $tap_net
        incr taps_placed
      }
    } else {
      set tap_net [place_buffer $clock_trunk_tap ${clock_port}_${region}_tap_0 $trunk_net $tap]
      lappend trunk_cells [$block findInst ${clock_port}_${region}_tap_0]
      move_loads $gated_loads $tap_net
      lappend tap_nets $tap_net
      set taps_placed 1
    }

    # free trunk
    set free_count 0
    if {[dict exists $free_sinks $region]} {
      set net $free_net
      set index 0
      set free_tap [list [expr {[lindex $tap 0] + round(2 * $dbu)}] [lindex $tap 1]]
      foreach point [trunk_points $root_location $free_tap $repeaters] {
        set net [place_buffer $clock_trunk_repeater ${clock_port}_${region}_free_$index $net $point]
        lappend trunk_cells [$block findInst ${clock_port}_${region}_free_$index]
        incr index
      }
      set free_tap_net [place_buffer $clock_trunk_tap ${clock_port}_${region}_free_tap $net $free_tap]
      lappend trunk_cells [$block findInst ${clock_port}_${region}_free_tap]
      move_loads [dict get $free_sinks $region] $free_tap_net
      lappend tap_nets $free_tap_net
      set free_count [llength [dict get $free_sinks $region]]
    }
    puts [format "cts: %s region %s, centre %.1f %.1f um, %d repeaters, %d taps, %d branches, %d free registers" \
      $clock_port $region [expr {[lindex $tap 0] / double($dbu)}] [expr {[lindex $tap 1] / double($dbu)}] \
      $repeaters $taps_placed $branches $free_count]
  }
  set port_loads [llength [input_loads $port_net]]
  if {$port_loads != [llength $entry_cells] + 1} {
    error "cts: $clock_port drives $port_loads pins, not only its region gates and the free root"
  }
  lappend trunk_cells {*}$entry_cells
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}

# ---------------------------------------------------------------- macro clock pins
# The tree builder would put every SRAM on a tree of its own, far ahead of the
# registers. Their clock pins come off now and go onto the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $inst [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# The enable registers stay on the tree. Launched at the registers' arrival,
# an enable still reaches its gate more than half a period ahead of the next
# edge there, and the unit logic that reads it sees no early launch, which
# would need hold cells on every such path.

# ---------------------------------------------------------------- clock trees
estimate_parasitics -placement
# The builder grows a tree below each ungated branch and below each clock
# gate with more loads than a leaf gate drives alone, or with loads spread
# wider than it drives at a sharp edge, and leaves the trunks as placed. On
# R021's first record run gates with loads spread over the filter and the
# expander reached 120 ps of slew at TT against the 60 ps allowed.
proc load_span {net} {
  set x0 ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$x0 eq ""} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {$x0 eq ""} {
    return 0
  }
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# A leaf gate (ICGx5) drives its cluster of registers directly, where a tree
# of its own would add a buffer, a level and its power to every leaf.
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
set direct_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] - 1 > $clock_direct_loads || [load_span $net] > $clock_direct_span * $dbu} {
    lappend tree_nets [$net getName]
  } else {
    incr direct_gates
  }
}
puts "cts: [llength $tree_nets] nets get a tree, $direct_gates clock gates drive their loads directly"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

# ---------------------------------------------------------------- balance
# The trunks and gate copies are laid out by place, not by delay, so their
# registers see the clock at different times. Delay buffers go in front of
# the early ones: behind the region gates first, then before each copy of a
# root gate, and last on the free trunks, which are brought to the gated
# registers' mean.
set ::clock_tree_built 1
estimate_parasitics -placement

proc pin_arrival {pin_name clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "cts: no $clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean arrival at a sample of the registers behind a gate or on a net; none
# for a gate that feeds only a macro, whose feed is set later
proc sample_mean {net clock} {
  set pins {}
  set front [list $net]
  while {[llength $front] && [llength $pins] < 8} {
    set next {}
    foreach level $front {
      foreach iterm [input_loads $level] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        } elseif {[string match ICG* [$master getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[$master isSequential]} {
          lappend pins [iterm_name $iterm]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front [lrange $next 0 3]
  }
  if {[llength $pins] == 0} {
    return ""
  }
  set sum 0.0
  foreach pin [lrange $pins 0 7] {
    set sum [expr {$sum + [pin_arrival $pin $clock]}]
  }
  return [expr {$sum / [llength [lrange $pins 0 7]]}]
}

# a chain of delay buffers in front of one load pin
proc delay_load {iterm count name {master ""}} {
  global block clock_balance_buffer
  if {$master eq ""} {
    set master $clock_balance_buffer
  }
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set net [place_buffer $master ${name}_$index $net [list $x $y]]
  }
  $iterm connect $net
}

# a chain of delay buffers behind a gate, so that it is stopped with the gate
proc delay_behind {gate count name} {
  global block clock_balance_buffer
  set output [[$gate findITerm GCLK] getNet]
  set loads [input_loads $output]
  set net $output
  set location [$gate getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set net [place_buffer $clock_balance_buffer ${name}_$index $net $location]
  }
  move_loads $loads $net
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

# gates behind each region gate of core_clk, with their copies
set balance_gates {}
dict for {region gates} $region_units {
  if {[lindex [dict get $clock_regions $region] 0] eq "core_clk"} {
    dict set balance_gates $region $gates
  }
}

proc gate_means {balance_gates} {
  set result {}
  dict for {region gates} $balance_gates {
    foreach gate $gates {
      set mean [sample_mean [[$gate findITerm GCLK] getNet] core_clk]
      if {$mean ne ""} {
        dict set result $gate [list $region $mean]
      }
    }
  }
  return $result
}

# The aim is a percentile of the gated registers' arrivals, so that the late
# copies do not set it and copies within one buffer's delay of it are left.
# A copy's delay buffers stand behind it, where they stop with the gate; in
# front of it they toggled whenever the region was open, which at partial
# load is nearly always (R015). A region whose own percentile lies under
# the aim gets delay buffers behind its gate; each copy then gets the rest.
set means [gate_means $balance_gates]
set values {}
dict for {gate entry} $means {
  lappend values [lindex $entry 1]
}
set aim [percentile $values $clock_balance_share]
dict for {region gates} $balance_gates {
  set values {}
  dict for {gate entry} $means {
    if {[lindex $entry 0] eq $region} {
      lappend values [lindex $entry 1]
    }
  }
  set count [expr {int(floor(($aim - [percentile $values $clock_balance_share]) / $clock_balance_step))}]
  if {$count > 0} {
    set gate [$block findInst "[lindex [dict get $clock_regions $region] 1].u_gate.u_cell"]
    delay_load [lindex [input_loads [[$gate findITerm GCLK] getNet]] 0] $count core_clk_${region}_delay
  }
  puts [format "cts: region %s, %d delay buffers behind its gate" $region [expr {max(0, $count)}]]
}
detailed_placement
estimate_parasitics -placement

# two passes on the copies, the second with the delay that a buffer gave in
# the first
set step $clock_balance_step
for {set pass 0} {$pass < 2} {incr pass} {
  set means [gate_means $balance_gates]
  set inserted {}
  dict for {gate entry} $means {
    set mean [lindex $entry 1]
    set count [expr {int(floor(($aim - $mean) / $step))}]
    if {$count > 0} {
      delay_behind $gate $count "[$gate getName]_delay_$pass"
      dict set inserted $gate [list $mean $count]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set gained 0.0
  set buffers 0
  dict for {gate entry} $inserted {
    lassign $entry before count
    set gained [expr {$gained + [sample_mean [[$gate findITerm GCLK] getNet] core_clk] - $before}]
    incr buffers $count
  }
  if {$buffers > 0} {
    set step [expr {max(3.0, $gained / $buffers)}]
  }
  puts [format "cts: pass %d, copies aimed at %.1f ps, %d delay buffers of %.1f ps" $pass $aim $buffers $step]
}

# The root gates of the units with port registers are aimed at the
# registers' mean, which the sign-off holds them to within 50 ps. On R024,
# by the flow's parasitics, the match output's registers came out 63 ps
# ahead of it at SS, short of the percentile aim of the other gates.
set aim [mean_clock_arrival core_clk slow]
dict for {region gates} $balance_gates {
  foreach gate $gates {
    set unit_match 0
    foreach unit $clock_port_units {
      if {[string first "$unit." [$gate getName]] == 0} {
        set unit_match 1
      }
    }
    if {!$unit_match} {
      continue
    }
    set mean [sample_mean [[$gate findITerm GCLK] getNet] core_clk]
    if {$mean eq ""} {
      continue
    }
    set count [expr {int(round(($aim - $mean) / $step))}]
    if {$count > 0} {
      delay_behind $gate $count "[$gate getName]_port_delay"
    }
    puts [format "cts: %s registers at %.1f ps against the mean %.1f ps, %d delay buffers" [$gate getName] $mean $aim [expr {max(0, $count)}]]
  }
}
detailed_placement
estimate_parasitics -placement

# Free trunks to their own clock's mean, less a lead, so that the delay
# buffers behind the ctl_clk pin later move both together. The free trunks'
# small delay buffers and the builder's leaf nets route on the lower metals,
# and once routed they came out 45 to 90 ps later than the gated registers
# at SS with no lead (R015) and 45 to 87 ps later with 40 ps (R021). With
# 110 ps the ingress skid's port registers, behind a leaf gate on the free
# trunk, came out 72 ps early at SS (R022), so core_clk takes 75 ps.
foreach clock_port {core_clk ctl_clk} {
  set aim [expr {[mean_clock_arrival $clock_port slow] - [dict get $clock_free_lead $clock_port]}]
  foreach net $tap_nets {
    set name [$net getName]
    if {![string match ${clock_port}_*_free_tap_net $name]} {
      continue
    }
    set mean [sample_mean $net $clock_port]
    set count [expr {int(round(($aim - $mean) / $clock_free_step))}]
    if {$count > 0} {
      set tap [$block findInst [string range $name 0 end-4]]
      delay_load [$tap findITerm A] $count [string range $name 0 end-4]_delay $clock_free_buffer
    }
    puts [format "cts: %s at %.1f ps against %.1f ps, %d delay buffers" $name $mean $aim [expr {max(0, $count)}]]
  }
}
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- macro clocks
# Each macro gets a clock buffer of its own beside its pins; a macro pin on a
# leaf net would load it like fifty registers. The buffer is fed from the net
# of the unit's tree nearest to the macro, or from a level above it, whichever
# lands the macro's clock closest to the settings' lead ahead of the
# registers' mean arrival, so that its inputs gain hold margin against their
# drivers.
proc tree_nets {root_net} {
  set found {}
  set front [list $root_net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend found $net
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isOutputSignal] || [$master isBlock]} {
    return 0
  }
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# net that drives the buffer or inverter on this net, else the net itself
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      return $net
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# mean of the early and late rising arrival at a pin, slow corner
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no core_clk arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

set macro_groups {}
foreach entry $macro_clocks {
  lassign $entry inst pin net_name
  dict lappend macro_groups [list $inst $net_name] $pin
}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
set index 0
dict for {key pins} $macro_groups {
  lassign $key inst net_name
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y

  # nearest sink of the unit's tree, clock gates first
  set best ""
  set best_distance 0
  foreach net [tree_nets [$block findNet $net_name]] {
    foreach iterm [$net getITerms] {
      if {![is_sink $iterm]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set distance [expr {$distance + round($macro_gate_preference * $dbu)}]
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no tree sink for [$inst getName]"
  }

  set name "macro_clock_buffer_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer "[$inst getName]/[lindex $pins 0]"]
  incr index
}
detailed_placement
estimate_parasitics -placement

# latest clock arrival at the loads of a net, one cell left out
proc load_arrival {net skip} {
  set latest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $skip} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set latest [expr {max($latest, [clock_arrival $pin])}]
  }
  return $latest
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Feed level of a macro clock. A level far from the macro would take the
# macro's wire as a load of its own, which at R006 held a whole unit's
# registers 50 ps late and a part of the main tree 30 ps late. Levels above
# the first are therefore reached through a tap buffer beside the level's
# driver, which drives the long wire, and a level is taken only if its other
# loads' clock moves by at most the tolerance. Of the levels up to the root,
# the one that lands the macro nearest the aim is kept.
proc feed_macro {input macro_pin aim tap_name direct} {
  global block macro_clock_buffer macro_feed_tolerance
  set start [$input getNet]
  set best ""
  set best_arrival 0
  if {$direct} {
    set best $start
    set best_arrival [clock_arrival $macro_pin]
  }

  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $tap_name]
  set tap_net [odb::dbNet_create $block "${tap_name}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $tap setPlacementStatus PLACED
  $input disconnect
  $input connect $tap_net

  set level [expr {$direct ? [parent_net $start] : $start}]
  set previous ""
  while {$level ne $previous && [driver_location $level] ne ""} {
    set loads [load_arrival $level ""]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $level
    $tap setLocation {*}[driver_location $level]
    estimate_parasitics -placement
    set arrival [clock_arrival $macro_pin]
    set delay [expr {[load_arrival $level $tap] - $loads}]
    if {$delay <= $macro_feed_tolerance && ($best eq "" || abs($arrival - $aim) < abs($best_arrival - $aim))} {
      set best $level
      set best_arrival $arrival
    }
    set previous $level
    set level [parent_net $level]
  }

  if {$direct && $best eq $start} {
    $input disconnect
    $input connect $start
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  } elseif {$best ne ""} {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $best
    $tap setLocation {*}[driver_location $best]
  } else {
    $input disconnect
    $input connect $start
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  }
  estimate_parasitics -placement
  return $best
}

# clock gate at the head of the branch that holds the net, if any
proc gate_above {net} {
  for {set level 0} {$level < 32} {incr level} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
    set parent [parent_net $net]
    if {$parent eq $net} {
      return ""
    }
    set net $parent
  }
  return ""
}

set ::clock_tree_built 1
set macro_aim [expr {[mean_clock_arrival core_clk slow] - $macro_clock_lead}]
set gate_clones 0
set index 0
foreach entry $macro_buffers {
  lassign $entry buffer macro_pin
  set feed [feed_macro [$buffer findITerm A] $macro_pin $macro_aim macro_clock_tap_$index 1]
  incr index

  # A unit gate deep in the tree holds the macro late whatever its branch.
  # The macro then gets a copy of the gate, with the same enable and test
  # enable, beside its buffer, and the copy's clock is fed from the main
  # tree. The copy is kept only if it brings the macro nearer the aim.
  set gate [gate_above $feed]
  set arrival [clock_arrival $macro_pin]
  if {$arrival > $macro_aim + $macro_clock_tolerance && $gate ne ""} {
    set name "macro_clock_gate_$gate_clones"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set buffer_feed [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $clone setLocation {*}[$buffer getLocation]
    $clone setPlacementStatus PLACED
    set tap_name macro_clock_tap_$index
    set clone_feed [feed_macro [$clone findITerm CLK] $macro_pin $macro_aim $tap_name 0]
    incr index
    if {$clone_feed ne "" && abs([clock_arrival $macro_pin] - $macro_aim) < abs($arrival - $macro_aim)} {
      set feed $clone_feed
      set first_tap [$block findInst [string range [$buffer_feed getName] 0 end-4]]
      if {[string match macro_clock_tap_*_net [$buffer_feed getName]] && $first_tap ne "NULL"} {
        odb::dbInst_destroy $first_tap
        odb::dbNet_destroy $buffer_feed
      }
      puts "cts: $macro_pin through $name, a copy of [$gate getName]"
      incr gate_clones
    } else {
      set tap [$block findInst $tap_name]
      if {$tap ne "NULL"} {
        set tap_net [[$tap findITerm Y] getNet]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $buffer_feed
      odb::dbInst_destroy $clone
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts "cts: $macro_pin keeps its unit's gate, a copy brings it no nearer the aim"
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: %s from %s, clock at %.1f ps, aim %.1f ps" $macro_pin [$feed getName] [clock_arrival $macro_pin] $macro_aim]
}

# ---------------------------------------------------------------- constraints on the tree
# Port budgets now count from the registers' mean clock arrival.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# ---------------------------------------------------------------- equal insertion delay
# ctl_clk has far fewer registers and a shallower tree. Buffers behind its pin
# bring its mean register arrival up to that of core_clk, since the two
# clocks are timed together.
set ctl_port_x [expr {double([port_x ctl_clk]) / $dbu}]
set ctl_port_y [expr {double([$core yMin]) / $dbu + $row_height}]
for {set stage 0} {$stage < $clock_balance_limit} {incr stage} {
  set core_mean [mean_clock_arrival core_clk slow]
  set ctl_mean  [mean_clock_arrival ctl_clk slow]
  set lag [expr {$core_mean - $ctl_mean}]
  puts [format "cts: mean arrival core_clk %.1f ps, ctl_clk %.1f ps" $core_mean $ctl_mean]
  if {$lag < $clock_balance_step / 2.0} {
    break
  }
  insert_buffer -buffer_cell $clock_balance_buffer -net [[[$block findBTerm ctl_clk] getNet] getName] \
    -location [list $ctl_port_x $ctl_port_y] -buffer_name ctl_clk_delay_$stage -net_name ctl_clk_delay_$stage
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# ---------------------------------------------------------------- scan chains
source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] scan_lockup.tcl]
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- clock drive
# Load count and span alone let a leaf gate of R025 on a DFA context's class
# registers reach 62 ps of clock slew at TT, and on R026 the last balance
# buffer behind the expander's root gate, a BUFx4 on twelve clock gates and
# five registers, reached 92 ps, against the 60 ps allowed. Every clock gate
# and clock buffer whose slow-corner slew at its loads is over the bound is
# sized up by the ratio of the two, which a driver's output slew follows.
# The region gates stand fixed beside the clock pin and keep their size.
proc clock_nets {} {
  global block
  set found {}
  set front {}
  foreach name {core_clk ctl_clk} {
    lappend front [[$block findBTerm $name] getNet]
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend found $net
      foreach iterm [input_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [input_loads $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_clock_drivers {} {
  global clock_driver_sizes clock_direct_slew
  set resized {}
  foreach net [clock_nets] {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver isFixed]} {
      continue
    }
    set master [[$driver getMaster] getName]
    set sizes ""
    foreach {family entries} $clock_driver_sizes {
      if {[lsearch -exact -index 0 $entries $master] >= 0} {
        set sizes $entries
      }
    }
    if {$sizes eq ""} {
      continue
    }
    set slew [worst_load_slew $net]
    if {$slew <= $clock_direct_slew} {
      continue
    }
    set size [lsearch -exact -index 0 $sizes $master]
    set drive [expr {[lindex $sizes $size 1] * $slew / $clock_direct_slew}]
    set next $size
    while {$next < [llength $sizes] - 1 && [lindex $sizes $next 1] < $drive} {
      incr next
    }
    if {$next > $size} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $sizes $next 0]]
      lappend resized [list $driver $net $slew]
    } else {
      puts [format "cts: warning, %s (%s) at %.1f ps has no larger size" [$driver getName] $master $slew]
    }
  }
  estimate_parasitics -placement
  foreach item $resized {
    lassign $item driver net slew
    puts [format "cts: %s sized to %s, slew %.1f ps before, %.1f ps after" [$driver getName] \
      [[$driver getMaster] getName] $slew [worst_load_slew $net]]
  }
  puts "cts: [llength $resized] clock drivers sized up"
}

size_clock_drivers

# ---------------------------------------------------------------- port registers
# The sign-off holds every register that a port reaches, the ends of the scan
# chains included, within 50 ps of its clock's mean arrival. On R026 the
# ingress skid registers behind a clock gate of the free trunk, with a tree
# of their own, came 73 ps after the core_clk mean, and chain ends in other
# units up to 69 ps before it. Each group of such registers on one clock net
# is brought within the tolerance: an early group by delay buffers in front
# of it, a late one by moving its pins, or the clock gate that drives it, to
# the input net of the buffer above.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

# Registers that a data port reaches through logic alone, forward from the
# inputs and back from the outputs
proc port_registers {} {
  global block
  set found {}
  set seen {}
  set front {}
  set back {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(s_axis_|m_axis_|s_axil_|scan_in|scan_out)} $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend front [$bterm getNet]
    } else {
      lappend back [$bterm getNet]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } elseif {![$master isSequential] && ![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  set seen {}
  while {[llength $back]} {
    set next {}
    foreach net $back {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set inst [net_driver $net]
      if {$inst eq ""} {
        continue
      }
      set master [$inst getMaster]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set back $next
  }
  return [dict values $found]
}

proc delay_group {net iterms count name} {
  lassign [centroid [lmap iterm $iterms {$iterm getInst}]] x y
  set feed $net
  for {set index 0} {$index < $count} {incr index} {
    set feed [place_buffer $::clock_balance_buffer ${name}_$index $feed [list $x $y]]
  }
  move_loads $iterms $feed
}

proc is_clock_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm A] ne "NULL"}]
}

proc pull_up {net iterms} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  if {[is_clock_buffer $driver]} {
    move_loads $iterms [[$driver findITerm A] getNet]
    if {[llength [input_loads $net]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    return 1
  }
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set clock_pin [$driver findITerm CLK]
    set above [net_driver [$clock_pin getNet]]
    if {$above ne "" && [is_clock_buffer $above]} {
      pull_up [$clock_pin getNet] [list $clock_pin]
      return 1
    }
  }
  return 0
}

set port_insts [port_registers]
set port_groups 0
puts "cts: [llength $port_insts] port registers"
for {set pass 0} {$pass < $clock_port_passes} {incr pass} {
  set groups {}
  set means {}
  foreach clock {core_clk ctl_clk} {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  foreach inst $port_insts {
    set iterm [$inst findITerm CLK]
    set clocks [get_property [get_pins [iterm_name $iterm]] clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    if {![dict exists $means $clock] || [catch {pin_arrival [iterm_name $iterm] $clock} arrival]} {
      continue
    }
    set offset [expr {$arrival - [dict get $means $clock]}]
    dict lappend groups [[$iterm getNet] getName] [list $iterm $offset]
  }
  set changed 0
  set worst 0.0
  dict for {net_name members} $groups {
    set offsets [lmap member $members {lindex $member 1}]
    set iterms  [lmap member $members {lindex $member 0}]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set worst [expr {max($worst, abs($offset))}]
    if {$offset < -$clock_port_tolerance} {
      set count [expr {max(1, int(round(-$offset / $clock_port_step)))}]
      delay_group [$block findNet $net_name] $iterms $count "port_delay_${pass}_[incr port_groups]"
      puts [format "cts: %d port registers on %s %.1f ps early, %d delay buffers" [llength $iterms] $net_name [expr {-$offset}] $count]
      incr changed
    } elseif {$offset > $clock_port_tolerance} {
      if {[pull_up [$block findNet $net_name] $iterms]} {
        puts [format "cts: %d port registers on %s %.1f ps late, moved up a level" [llength $iterms] $net_name $offset]
        incr changed
      } else {
        puts [format "cts: warning, %d port registers on %s %.1f ps late, no buffer above" [llength $iterms] $net_name $offset]
      }
    }
  }
  puts [format "cts: port pass %d, worst group %.1f ps from the mean, %d groups changed" $pass $worst $changed]
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
size_clock_drivers
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin

# The platform's dont-use list bars the hold cells (*xp*); hold repair may use them.
unset_dont_use [get_lib_cells $hold_cells]
repair_hold $hold_margin
set_dont_use [get_lib_cells $hold_cells]
repair_design
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
report_stage cts

# ---------------------------------------------------------------- save
write_db  $results_dir/3_cts.odb
write_def $results_dir/3_cts.def
