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
# Each unit's root gate and its enable register sit just inside the clock
# entry, so that the gate sees the clock at the pin and the enable is launched
# by the same edge. They are stacked in rows north of their clock pin.
proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set root_cells {}
foreach clock_port {core_clk ctl_clk} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  set gates {}
  foreach iterm [$clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match *root_gate.u_gate.u_cell $name]} {
      lappend gates [$iterm getInst]
    }
  }
  set pin_x [port_x $clock_port]
  set gap [expr {round($root_pair_gap * $dbu)}]
  set slot 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set unit [string range [$gate getName] 0 end-[string length .u_gate.u_cell]]
    set enable [get_cells -quiet "$unit.enable*"]
    if {[llength $enable] != 1} {
      error "cts: [llength $enable] enable registers beside [$gate getName]"
    }
    set enable [$block findInst [get_full_name $enable]]
    set gate_width [[$gate getMaster] getWidth]
    set y [expr {[$core yMin] + $root_row_offset * $row_dbu + ($slot / 2) * $row_dbu}]
    if {$slot % 2 == 0} {
      set x [expr {$pin_x - $gate_width - $gap}]
      set enable_x [expr {$x - [[$enable getMaster] getWidth]}]
    } else {
      set x [expr {$pin_x + $gap}]
      set enable_x [expr {$x + $gate_width}]
    }
    $gate setLocation $x $y
    $enable setLocation $enable_x $y
    lappend root_cells $gate $enable
    incr slot
  }
  puts "cts: $slot root gates of $clock_port beside its pin"
}

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own between it and the logic.
buffer_ports -inputs -outputs
detailed_placement
foreach inst $root_cells {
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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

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
