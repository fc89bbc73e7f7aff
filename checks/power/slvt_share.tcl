# ==============================================================================
# slvt_share.tcl  Share of SLVT cells among the standard cells
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 4

set layout_file $::env(LAYOUT)
set result_file $::env(RESULT)
set share_max   0.32

read_kit_lefs
read_layout $layout_file

# ---------------------------------------------------------------- count
# Logic cells only: macros, taps, fill and decap are left out. Every cell
# must carry one of the three flavour suffixes.
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name match flavour]} {
    error "slvt_share: cell $name of [$inst getName] has no flavour suffix"
  }
  dict incr counts $flavour
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  error "slvt_share: no logic cell in $layout_file"
}
set share [expr {double([dict get $counts SL]) / $total}]

# ---------------------------------------------------------------- result
set channel [open $result_file w]
layout_figure $channel $layout_file
figure $channel cells      $total
figure $channel rvt_cells  [dict get $counts R]
figure $channel lvt_cells  [dict get $counts L]
figure $channel slvt_cells [dict get $counts SL]
figure $channel slvt_pct   [format %.2f [expr {100.0 * $share}]]
close $channel

if {$share > $share_max} {
  puts stderr [format "slvt_share: FAIL %.2f %% SLVT, at most %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $share_max}]]
  exit 1
}
puts "slvt_share: PASS"
