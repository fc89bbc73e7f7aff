# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location after placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $results_dir/1_3_scan_swap.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ---------------------------------------------------------------- first placement
# Wire length alone: it only orders the chains.
global_placement -density $place_density -skip_routability
write_db $results_dir/2_1_global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_master}_* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch: [$inst getName] sees [llength $clocks] clocks"
  }
  dict lappend domains [get_full_name [lindex $clocks 0]] $inst
}

# ---------------------------------------------------------------- chains per clock
# Each clock gets at least one chain; the rest go where the longest chain falls most.
set chains_of {}
dict for {clock flops} $domains {
  dict set chains_of $clock 1
}
for {set spare [expr {$scan_chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set worst ""
  set worst_length 0
  dict for {clock flops} $domains {
    set length [expr {int(ceil(double([llength $flops]) / [dict get $chains_of $clock]))}]
    if {$length > $worst_length} {
      set worst $clock
      set worst_length $length
    }
  }
  dict incr chains_of $worst
}

# ---------------------------------------------------------------- order by location
# Flops of a clock fall into equal vertical strips, one chain each. A chain runs
# north along the strip's west half and back south along its east half, so both
# ends lie near the scan pins on the south edge.
proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc by_x {a b} {
  expr {[inst_x $a] - [inst_x $b]}
}
proc by_y {a b} {
  expr {[inst_y $a] - [inst_y $b]}
}

set chains {}
dict for {clock flops} $domains {
  set count [dict get $chains_of $clock]
  set flops [lsort -command by_x $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set north [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
    set south [lreverse [lsort -command by_y [lrange $strip $half end]]]
    lappend chains [list $clock [concat $north $south]]
  }
}

# ---------------------------------------------------------------- chain index
# The floorplan orders the scan pins by index from west to east.
proc chain_x {chain} {
  set sum 0
  foreach inst [lindex $chain 1] {
    incr sum [inst_x $inst]
  }
  return [expr {$sum / [llength [lindex $chain 1]]}]
}
proc by_chain_x {a b} {
  expr {[chain_x $a] - [chain_x $b]}
}
set chains [lsort -command by_chain_x $chains]

# ---------------------------------------------------------------- stitch
# SDFH has only QN, so each flop's QN feeds the next SI and a bit is inverted
# once per flop on its way to scan_out. A buffer drives each scan_out port.
proc net_of_port {name} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm $name]
  set net    [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "# scan_chains.txt  Scan chain order, written by flow/scan_stitch.tcl"
puts $chain_file "# Each flop's QN drives the next SI: a bit is inverted once per flop."
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set scan_in  "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set previous [net_of_port $scan_in]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $flop]
  }

  # scan_out driver, in place of the tie-off
  set out_net [net_of_port $scan_out]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie getITerms]] > 0} {
      set used 0
      foreach pin [$tie getITerms] {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_flop [lindex $flops end]
  $buffer setLocation [inst_x $last_flop] [inst_y $last_flop]
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $index clock $clock length [llength $flops] scan_in $scan_in scan_out $scan_out"
  foreach flop $flops {
    puts $chain_file "  [$flop getName]"
  }
  incr index
}
close $chain_file

# ---------------------------------------------------------------- scan enable tree
# Loads are split by location into the fewest groups of at most
# scan_enable_fanout, one buffer at the centre of each group, level by level
# up to the port.
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc split_by_location {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lappend points [concat [iterm_xy $iterm] [list $iterm]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set low_groups [expr {$groups / 2}]
  set cut [expr {[llength $points] * $low_groups / $groups}]
  set low  [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $points $cut end] {lindex $point 2}]
  return [concat [split_by_location $low $low_groups] [split_by_location $high [expr {$groups - $low_groups}]]]
}

set scan_enable [$block findNet scan_en]
set loads [$scan_enable getITerms]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  set groups [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  foreach group [split_by_location $loads $groups] {
    set name   "scan_enable_buffer_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [iterm_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
set longest 0
foreach chain $chains {
  set longest [expr {max($longest, [llength [lindex $chain 1]])}]
}
puts "scan_stitch: [llength $chains] chains, longest $longest flops, scan enable tree of $buffers buffers in $level levels"
if {$longest > $scan_chain_max} {
  puts "scan_stitch: longest chain over the limit of $scan_chain_max flops"
}

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $results_dir/2_2_scan_stitch.odb
