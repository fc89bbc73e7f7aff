# ==============================================================================
# utilization.tcl  Cell and macro area over the core area
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 4

set layout_file $::env(LAYOUT)
set result_file $::env(RESULT)
set target      [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : ""}]
set tolerance   0.005

read_kit_lefs
read_layout $layout_file

# ---------------------------------------------------------------- areas
# Taps, fill and decap are left out, as in the plan's definition
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0 || $cell_count == 0} {
  error "utilization: no core area or no cell in $layout_file"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------- result
set channel [open $result_file w]
layout_figure $channel $layout_file
figure $channel cells           $cell_count
figure $channel cell_area_um2   [format %.1f $cell_area]
figure $channel macro_area_um2  [format %.1f $macro_area]
figure $channel core_area_um2   [format %.1f $core_area]
figure $channel utilization_pct [format %.2f [expr {100.0 * $utilization}]]
close $channel

if {$target ne "" && abs($utilization - $target) > $tolerance} {
  puts stderr [format "utilization: FAIL %.2f %% against %.1f %% +/- %.1f" \
    [expr {100.0 * $utilization}] [expr {100.0 * $target}] [expr {100.0 * $tolerance}]]
  exit 1
}
puts "utilization: PASS"
