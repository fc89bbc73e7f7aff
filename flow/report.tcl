# ==============================================================================
# report.tcl  Stage summary: slack, area, cell mix and worst paths
# ==============================================================================

proc report_stage {stage} {
  global results_dir tap_master
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # cell count and area, without taps and fill
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # slack by corner
  set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup_worst $setup_total $hold_worst]
  foreach corner [sta::scenes] {
    foreach side {max min} {
      puts "$stage: [$corner name] $side"
      report_checks -path_delay $side -scenes [$corner name] -format slack_only -digits 1
    }
  }
  puts [format "%s: %d cells, %.1f um2, SLVT %d (%.1f %%)" $stage $cells $area $slvt [expr {100.0 * $slvt / $cells}]]

  # worst paths
  set report_file $results_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_file
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_clock_latency -digits 1 >> $report_file
  report_clock_skew -digits 1 >> $report_file
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
