# ==============================================================================
# place.tcl  Timing-driven placement, design repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $results_dir/2_2_scan_stitch.odb
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- scan structure
# The placer's buffer removal would undo the stitched scan outputs and enable tree.
set scan_buffers [get_cells {scan_out_buffer_* scan_enable_buffer_*}]
set_dont_touch $scan_buffers

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -skip_initial_place -density $place_density
write_db $results_dir/2_3_global_place.odb

# ---------------------------------------------------------------- spare cells
# Groups of tied-off cells on a grid over the core, for a later metal-only
# change. A group that falls on a macro moves west or east off it. The flops
# stay free of dont_touch, which would stop the tree builder.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc on_macro {x y} {
  global macro_halo dbu
  set halo [expr {round(4 * $macro_halo * $dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return $box
    }
  }
  return ""
}

set spare_count 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]
    set step [expr {round(2 * $dbu)}]
    for {set shift 1} {[set box [on_macro $x $y]] ne ""} {incr shift} {
      if {$shift > 50} {
        error "place: no room for spare group r${row}c${column}"
      }
      set x [expr {$shift % 2 ? [$box xMin] - $shift * $step : [$box xMax] + $shift * $step}]
      set x [expr {max([$core xMin] + $step, min([$core xMax] - $step, $x))}]
    }
    set group "spare_r${row}c${column}"
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_tie_lo]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set members [list $tie]
    foreach {kind master count} $spare_cells {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} {
          lappend members $inst
        }
        incr spare_count
      }
    }
    set_dont_touch [get_cells [lmap inst $members {$inst getName}]]
    set_dont_touch [get_nets ${group}_tie_lo]
  }
}
puts "place: $spare_count spare cells in [expr {$spare_rows * $spare_columns}] groups"

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
unset_dont_touch $scan_buffers

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set report_file $results_dir/2_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report_file
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place: cells %.1f um2, macros %.1f um2, utilization %.2f %%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ---------------------------------------------------------------- save
# The netlist leaves out the taps, which have no function.
write_db      $results_dir/2_4_place.odb
write_def     $results_dir/2_4_place.def
write_verilog -remove_cells [list $tap_master] $results_dir/2_4_place.v
