# ==============================================================================
# scan_restitch.tcl  Scan chains stitched again along the clock tree
# ==============================================================================

# Sourced by cts.tcl once the trees are built and before timing repair. Flops
# on one leaf clock net follow each other, so that most shift paths see no
# skew. scan_lockup.tcl then puts latches where a chain changes leaf net.

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- scan flops by clock and leaf
set domains {}
set leaf_of {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_master}_* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan_restitch: [$inst getName] sees [llength $clocks] clocks"
  }
  dict lappend domains [get_full_name [lindex $clocks 0]] $inst
  dict set leaf_of [$inst getName] [[[$inst findITerm CLK] getNet] getName]
}

# ---------------------------------------------------------------- chains per clock
set chains_of {}
dict for {clock flops} $domains {
  dict set chains_of $clock 1
}
for {set extra [expr {$scan_chain_count - [dict size $domains]}]} {$extra > 0} {incr extra -1} {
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

# ---------------------------------------------------------------- order by leaf net
# Leaf nets are taken west to east by their centre and cut into equal strips,
# one chain each. A chain runs north through the leaf nets of its strip's west
# half and back south through the east half, so both ends lie near the scan
# pins on the south edge. Inside a leaf net the flops follow the direction of
# travel.
proc leaf_centres {flops} {
  global leaf_of
  set sums {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set leaf [dict get $leaf_of [$inst getName]]
    if {[dict exists $sums $leaf]} {
      lassign [dict get $sums $leaf] sum_x sum_y count
    } else {
      lassign {0 0 0} sum_x sum_y count
    }
    dict set sums $leaf [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
  set centres {}
  dict for {leaf sum} $sums {
    lassign $sum sum_x sum_y count
    dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $centres
}

proc order_flops {flops centres axis direction} {
  global leaf_of
  set keyed {}
  foreach inst $flops {
    set centre [dict get $centres [dict get $leaf_of [$inst getName]]]
    lassign [$inst getLocation] x y
    set own [expr {$axis == 0 ? $x : $y}]
    lappend keyed [list [lindex $centre $axis] [dict get $leaf_of [$inst getName]] $own $inst]
  }
  set order [expr {$direction > 0 ? "-increasing" : "-decreasing"}]
  set keyed [lsort $order -integer -index 2 $keyed]
  set keyed [lsort $order -dictionary -index 1 $keyed]
  set keyed [lsort $order -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

set chains {}
dict for {clock flops} $domains {
  set count [dict get $chains_of $clock]
  set centres [leaf_centres $flops]
  set flops [order_flops $flops $centres 0 1]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set north [order_flops [lrange $strip 0 [expr {$half - 1}]] $centres 1 1]
    set south [order_flops [lrange $strip $half end] $centres 1 -1]
    lappend chains [list $clock [concat $north $south]]
  }
}

proc chain_x {chain} {
  set sum 0
  foreach inst [lindex $chain 1] {
    incr sum [lindex [$inst getLocation] 0]
  }
  return [expr {$sum / [llength [lindex $chain 1]]}]
}
proc by_chain_x {a b} {
  expr {[chain_x $a] - [chain_x $b]}
}
set chains [lsort -command by_chain_x $chains]

# ---------------------------------------------------------------- stitch
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The first stitch left buffers behind on some scan nets; those that now
# drive nothing go.
proc unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

# scan_in net, or the net behind its port buffer
proc chain_head {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set old_nets {}
foreach chain $chains {
  foreach flop [lindex $chain 1] {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
  }
}

set chain_file [open $results_dir/scan_chains_cts.txt w]
puts $chain_file "# scan_chains_cts.txt  Scan chain order after the clock tree, written by flow/scan_restitch.tcl"
puts $chain_file "# Each flop's QN drives the next SI; lock-up latches are not listed."
set index 0
set lengths {}
foreach chain $chains {
  lassign $chain clock flops
  set previous [chain_head $index]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [scan_output_net $flop]
  }

  set buffer [$block findInst "scan_out_buffer_$index"]
  if {$buffer eq "NULL"} {
    error "scan_restitch: no scan_out_buffer_$index"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y

  puts $chain_file "chain $index clock $clock length [llength $flops] scan_in scan_in\[$index\] scan_out scan_out\[$index\]"
  foreach flop $flops {
    puts $chain_file "  [$flop getName]"
  }
  lappend lengths [llength $flops]
  incr index
}
close $chain_file

set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![unloaded $net]} {
      continue
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
}

set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan_restitch: %d chains, longest %d flops (%.1f%% over the mean), %d buffers removed" \
  [llength $chains] $longest [expr {100.0 * ($longest - $mean) / $mean}] $removed]
