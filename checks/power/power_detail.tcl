# ==============================================================================
# power_detail.tcl  Window power by group, threshold voltage and unit
# ==============================================================================

# The figures of power.tcl come first, in its own result file; the design,
# parasitics and activity it loads stay in place for the breakdown.
source [file join [file dirname [info script]] power.tcl]

set detail_file $::env(DETAIL)

# ---------------------------------------------------------------- units
# Instance name prefixes in data-flow order. Cells of no unit (clock tree,
# repair and hold buffers) are counted as top level.
set units {
  ingress         {u_front.u_ingress}
  filter          {u_front.u_filter}
  candidate_queue {u_front.u_vector_buffer u_front.u_expander u_front.u_cand_queue}
  confirm         {u_front.u_confirm}
  history         {u_back.u_history}
  dispatch        {u_back.u_dispatch}
  dfa_context_0   {u_back.g_context[0]}
  dfa_context_1   {u_back.g_context[1]}
  dfa_maps        {u_back.u_maps}
  match_output    {u_back.u_match_out}
  control         {u_ctl_regs u_table_write u_stats u_core_reset u_ctl_reset}
  bist            {u_bist}
}

proc unit_of {name} {
  global units
  dict for {unit prefixes} $units {
    foreach prefix $prefixes {
      if {[string first "$prefix." $name] == 0} {
        return $unit
      }
    }
  }
  return top_level
}

# ---------------------------------------------------------------- instances
# Names are compared without escapes. The database keeps the DEF's
# backslashes before brackets and the power report's JSON carries them too,
# although JSON has no such escape.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Masters and their classes from the database. Taps, fill and decap cells
# have no power view.
set masters {}
set classes {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [plain_name [$inst getName]]
  dict set masters $name [[$inst getMaster] getName]
  dict set classes $name [[$inst getMaster] getType]
}

set instance_file $detail_file.instances.json
report_power -instances [get_cells *] -format json -digits 9 > $instance_file
set channel [open $instance_file]
set instances [json::json2dict [plain_name [read $channel]]]
close $channel
if {[llength $instances] == 0} {
  error "power_detail: no instance in the power report"
}

set unit_mw {}
set unit_cells {}
foreach unit [concat [dict keys $units] top_level] {
  dict set unit_mw $unit 0.0
  dict set unit_cells $unit 0
}
set vt_mw {R 0.0 L 0.0 SL 0.0}
set vt_cells {R 0 L 0 SL 0}
set macro_mw 0.0

foreach entry $instances {
  set name [dict get $entry name]
  if {![dict exists $classes $name]} {
    error "power_detail: $name of the power report is not in the database"
  }
  set class [dict get $classes $name]
  if {$class in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set total [expr {1000.0 * [dict get $entry total]}]
  if {$class eq "BLOCK"} {
    set macro_mw [expr {$macro_mw + $total}]
    continue
  }
  set master [dict get $masters $name]
  set unit [unit_of $name]
  dict set unit_mw $unit [expr {[dict get $unit_mw $unit] + $total}]
  dict incr unit_cells $unit
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master match vt]} {
    error "power_detail: no threshold voltage in the cell name $master"
  }
  dict set vt_mw $vt [expr {[dict get $vt_mw $vt] + 1000.0 * [dict get $entry leakage]}]
  dict incr vt_cells $vt
}

# The instance sums must give the design figures of power.tcl
set unit_sum 0.0
dict for {unit power} $unit_mw {
  set unit_sum [expr {$unit_sum + $power}]
}
if {abs($unit_sum - $cell_mw) > 1e-3 * $cell_mw} {
  error [format "power_detail: instances sum to %.4f mW, the design to %.4f mW" $unit_sum $cell_mw]
}

# ---------------------------------------------------------------- result
set channel [open $detail_file w]
figure $channel run $run_name
figure $channel annotated_pct [format %.2f [expr {100.0 * $annotated_share}]]
figure $channel annotated_pins $annotated_pins
figure $channel unannotated_pins $unannotated_pins
foreach group {Clock Sequential Combinational Macro} {
  figure $channel group_[string tolower $group]_mw [format %.4f [group_mw $report $group total]]
  figure $channel group_[string tolower $group]_leakage_mw [format %.4f [group_mw $report $group leakage]]
}
foreach vt {R L SL} {
  figure $channel leakage_${vt}_mw [format %.5f [dict get $vt_mw $vt]]
  figure $channel cells_${vt} [dict get $vt_cells $vt]
}
dict for {unit power} $unit_mw {
  figure $channel unit_${unit}_mw [format %.4f $power]
  figure $channel unit_${unit}_cells [dict get $unit_cells $unit]
}
figure $channel liberty_macro_mw [format %.4f $macro_mw]
close $channel
