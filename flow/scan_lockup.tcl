# ==============================================================================
# scan_lockup.tcl  Lock-up latches where a scan chain changes leaf clock net
# ==============================================================================

# Sourced after the chains follow the tree (cts.tcl) and again on the global
# routes (route.tcl), whose clock wires move the arrivals. Where the next
# flop's clock comes later than the launching flop's by more than
# lockup_skew at the fast corner, a latch open while the launching clock is
# low holds the bit for half a period, in place of hold cells.

set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster $lockup_latch]

# ---------------------------------------------------------------- chains
set chains {}
set channel [open $results_dir/scan_chains_cts.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) } $line -> index clock]} {
    lappend chains [list $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set last [lindex $chains end]
    lset chains end [list [lindex $last 0] [concat [lindex $last 1] [list $name]]]
  }
}
close $channel
if {[llength $chains] != $scan_chain_count} {
  error "scan_lockup: [llength $chains] chains in scan_chains_cts.txt, $scan_chain_count expected"
}

# ---------------------------------------------------------------- arrivals
# Fast corner, midway between early and late, so that derates do not read as skew
proc lockup_arrival {name clock} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins $name/CLK]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "scan_lockup: no $clock arrival at $name/CLK"
  }
  return [expr {($early + $late) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A latch already on the way to this scan input, behind hold buffers or not.
# Repair may have changed its threshold voltage, so it is found by name.
proc latched {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match scan_lockup_* [$driver getName]]} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {![string match HB* $master] && ![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# ---------------------------------------------------------------- latches
set added 0
set crossings 0
set existing 0
foreach latch [$block getInsts] {
  if {[string match scan_lockup_* [$latch getName]]} {
    incr existing
  }
}
set next_index $existing
foreach chain $chains {
  lassign $chain clock names
  set previous ""
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "scan_lockup: no flop $name"
    }
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
      incr crossings
      set si [$flop findITerm SI]
      set net [$si getNet]
      set driver [driver_of $net]
      if {$driver ne "" && ![latched $net]
          && [lockup_arrival $name $clock] - [lockup_arrival [$previous getName] $clock] > $lockup_skew} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$next_index"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${next_index}_q"]
        $si disconnect
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        $si connect $latch_net
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr next_index
        incr added
      }
    }
    set previous $flop
  }
}
puts "scan_lockup: $crossings leaf crossings, $existing lock-up latches before, $added added"
