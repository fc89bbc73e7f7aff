# ==============================================================================
# eco_backpressure.tcl  Metal-only ECO: STATUS.BACKPRESSURE from spare cells
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $thread_count
read_db $::env(ECO_BASE_DB)
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file join [file dirname [info script]] report.tcl]
source $::env(ECO_TAPS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- queries
proc inst_named {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "eco: $pattern names [llength $found] instances"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# A net's place is its driver's; nets on ports are never tapped
proc driver_place {net} {
  if {[llength [$net getBTerms]] > 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return ""
}

# The spare group whose tie cell lies nearest a place, among those still free
proc nearest_group {place taken} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_r[0-9]+c[0-9]+)_tie$} $name -> group] || $group in $taken} {
      continue
    }
    set span [distance [centre $inst] $place]
    if {$best eq "" || $span < $best_span} {
      set best $group
      set best_span $span
    }
  }
  return $best
}

# A spare cell of a group, with every input still on the group's tie net
proc spare {group kind index} {
  set inst [[ord::get_db_block] findInst ${group}_${kind}_$index]
  if {$inst eq "NULL"} {
    error "eco: no spare cell ${group}_${kind}_$index"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${group}_tie_lo"} {
      error "eco: spare cell ${group}_${kind}_$index is already in use"
    }
  }
  return $inst
}

# The candidate of a tap with the wanted polarity whose driver lies nearest a place
proc tap {name polarity place} {
  global tap_candidates
  set best ""
  foreach candidate $tap_candidates($name) {
    lassign $candidate net_name net_polarity
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || $net_polarity ne $polarity} {
      continue
    }
    set source [driver_place $net]
    if {$source eq ""} {
      continue
    }
    set span [distance $source $place]
    if {$best eq "" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    error "eco: no net carries $name with polarity $polarity"
  }
  puts [format "eco: tap %-12s %s, driver %.1f um away" $name [$best getName] [expr {$best_span / double($::dbu)}]]
  return $best
}

# Moves one pin to a net and records both nets as touched. Spare cells and
# tie nets carry dont_touch, which is lifted for the edit and set again after.
set touched {}
set held {}
proc attach {inst pin net} {
  global touched held
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# ---------------------------------------------------------------- groups
# The flag's own logic and flop take the group nearest the ingress acceptance
# register, which drives s_axis_tready, so the set path stays short. The read
# path and the clear term take the group nearest the read-data register of
# bit 6, beside the control registers that drive the clear and the address
# decode. Neither group is shared.
set ingress_register [inst_named {u_front.u_ingress.tready_q*}]
set read_register    [[ord::get_db_block] findInst $tap_register(read_data6)]
set flag_group [nearest_group [centre $ingress_register] {}]
set read_group [nearest_group [centre $read_register] [list $flag_group]]
puts "eco: flag logic in $flag_group, read path and clear term in $read_group"

set offered_gate [spare $flag_group nand2 0]
set refused_gate [spare $flag_group nor2 0]
set idle_gate    [spare $flag_group nor2 1]
set hold_gate    [spare $flag_group inv 0]
set next_gate    [spare $flag_group nand2 1]
set flag_flop    [spare $flag_group dff 0]
set keep_gate    [spare $read_group nor2 0]
set keep_buffer  [spare $read_group buf 0]
set select_gate  [spare $read_group nand2 0]
set data_gate    [spare $read_group inv 0]
set merge_gate   [spare $read_group nand2 1]

# ---------------------------------------------------------------- taps
set flag_place [centre $flag_flop]
set read_place [centre [spare $read_group nor2 0]]
set tvalid      [tap tvalid true $flag_place]
set tready      [tap tready true $flag_place]
set enabled     [tap enabled true $flag_place]
set core_rst    [tap core_rst true $read_place]
set ctl_write   [tap ctl_write true $read_place]
set status_read [tap status_read true $read_place]
set read_data   [tap read_data6 true $read_place]

# The flop joins the ungated core_clk leaf of the acceptance register: the
# flag must see every edge, also while the ingress clock gate is closed.
set clock_net [[$ingress_register findITerm CLK] getNet]
set net $clock_net
set levels 0
while {[llength [$net getBTerms]] == 0} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [incr levels] > 32} {
    error "eco: [$clock_net getName] does not reach a clock port through buffers alone"
  }
  set net [[$driver findITerm A] getNet]
}
if {[[lindex [$net getBTerms] 0] getName] ne "core_clk"} {
  error "eco: [$clock_net getName] comes from [[lindex [$net getBTerms] 0] getName], not core_clk"
}
puts "eco: flag flop on [$clock_net getName], $levels buffers below core_clk"

# ---------------------------------------------------------------- wiring
# next = !core_rst & !ctl_write & (flag | tvalid & enabled & !tready); the
# flop has only QN, so its D takes the complement and QN is the flag. The
# clear term crosses between the groups behind a buffer, since the NOR2xp33
# alone gave a 428 ps slew at the far gate, over the kit's 320 ps.
global_route -start_incremental

set flag      [new_net eco_backpressure]
set offered_n [new_net eco_backpressure_offered_n]
set refused   [new_net eco_backpressure_refused]
set idle_n    [new_net eco_backpressure_idle_n]
set hold      [new_net eco_backpressure_hold]
set keep_near [new_net eco_backpressure_keep_near]
set keep      [new_net eco_backpressure_keep]
set next_n    [new_net eco_backpressure_next_n]
set select_n  [new_net eco_status_backpressure_n]
set data_n    [new_net eco_read_data6_n]
set merged    [new_net eco_read_data6]

attach $offered_gate A $tvalid
attach $offered_gate B $enabled
attach $offered_gate Y $offered_n
attach $refused_gate A $offered_n
attach $refused_gate B $tready
attach $refused_gate Y $refused
attach $idle_gate    A $refused
attach $idle_gate    B $flag
attach $idle_gate    Y $idle_n
attach $hold_gate    A $idle_n
attach $hold_gate    Y $hold
attach $keep_gate    A $core_rst
attach $keep_gate    B $ctl_write
attach $keep_gate    Y $keep_near
attach $keep_buffer  A $keep_near
attach $keep_buffer  Y $keep
attach $next_gate    A $keep
attach $next_gate    B $hold
attach $next_gate    Y $next_n
attach $flag_flop    D $next_n
attach $flag_flop    CLK $clock_net
attach $flag_flop    QN $flag

# STATUS bit 6 joins the read data ahead of the register's load mux
set read_load ""
foreach iterm [$read_data getITerms] {
  if {[$iterm isInputSignal]} {
    lappend read_load $iterm
  }
}
if {[llength $read_load] != 1} {
  error "eco: [$read_data getName] has [llength $read_load] loads, expected the read-data load mux alone"
}
set read_load [lindex $read_load 0]
attach $select_gate A $status_read
attach $select_gate B $flag
attach $select_gate Y $select_n
attach $data_gate   A $read_data
attach $data_gate   Y $data_n
attach $merge_gate  A $data_n
attach $merge_gate  B $select_n
attach $merge_gate  Y $merged
attach [$read_load getInst] [[$read_load getMTerm] getName] $merged

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# ---------------------------------------------------------------- reroute
# Only the nets whose pins changed lose their wires; everything else keeps
# its routing.
set touched [lsort -unique $touched]
set rerouted {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets rerouted: [lsort $rerouted]"
global_route -end_incremental -congestion_report_file $results_dir/6_eco_congestion.rpt
detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# ---------------------------------------------------------------- fill
set cells_before [llength [$block getInsts]]
filler_placement $gap_fill_cells
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: fill added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
check_placement -verbose

# ---------------------------------------------------------------- checks
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_count [check_antennas -report_file $results_dir/6_antenna.rpt]
detailed_route -check_only -output_drc $results_dir/6_drc.rpt
set violations [drt::detailed_route_num_drvs]
set wiring_faults [check_wiring]
puts "final: $violations routing violations, $antenna_count antenna violations, $wiring_faults wiring faults"

# ---------------------------------------------------------------- views
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results_dir/6_final.v

# ---------------------------------------------------------------- extracted timing
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance $m8_capacitance
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance $m9_capacitance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $results_dir/6_final.spef
report_stage final
report_check_types -max_slew -max_capacitance -violators
foreach {label through} [list flag $next_n read $merged clear $keep] {
  report_checks -path_delay max -through [get_nets [$through getName]] -format full_clock_expanded
  report_checks -path_delay min -through [get_nets [$through getName]] -format full_clock_expanded
}
