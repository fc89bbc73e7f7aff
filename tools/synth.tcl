# ==============================================================================
# synth.tcl  gatesyn script for jerash_spf at the slow corner
# ==============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILE..

lassign $argv top out_dir sdc_file threads
set rtl_files [lrange $argv 4 end]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# ---------------------------------------------------------------- libraries
# LVT first, which sets the time unit (ps). RVT holds the clock gates, and
# SLVT serves the latest paths. The libraries read are listed for eqcheck.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}

# Macros last, typical views in ns
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  lappend libraries $nldm/$master.lib
}

foreach library $libraries {
  read_liberty $library
}
set list_file [open $out_dir/libraries.txt w]
puts $list_file [join $libraries \n]
close $list_file

# ---------------------------------------------------------------- cells
# DFFHQx4 has no scan twin: plain flops map to DFFHQN, swapped for SDFH later.
# Scan flops come with scan insertion, clock gates are RVT only, and the
# fractional drives (xp, x1p) are barred as in the layout's settings.
set_dont_use [get_lib_cells {DFFHQx4_* DFFLQx4_* SDF* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}]

# ---------------------------------------------------------------- design
read_rtl -top $top $rtl_files
set_thread_count $threads
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------- build
# Paths between registers are built 5% longer than the constraints say, as
# room for placement and the clock tree. Without it the netlist met the clock
# by the estimate alone and missed it by 51 ps under ideal clocks.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out_dir/hints
write_hints $out_dir/hints

# ---------------------------------------------------------------- results
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_cell_usage -flat > $out_dir/cell_usage_flat.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_check_types > $out_dir/check_types.rpt

# ---------------------------------------------------------------- cell counts
# Logic cells leave out buffers, ties and macros. Units are the first two
# levels of the instance path; the threshold-voltage shares count every
# standard cell.
set kinds {registers gates other buffers ties macros cell_area macro_area}
set units {}
set vt_counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] /]
  if {[llength $path] > 2} {
    set unit [join [lrange $path 0 1] /]
  } elseif {[llength $path] == 2} {
    set unit [lindex $path 0]
  } else {
    set unit (top)
  }
  if {![dict exists $units $unit]} {
    foreach kind $kinds { dict set units $unit $kind 0 }
  }
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set kind macros
    dict set units $unit macro_area [expr {[dict get $units $unit macro_area] + $area}]
  } else {
    if {[get_property $cell is_buffer]} {
      set kind buffers
    } elseif {[string match TIE* $master]} {
      set kind ties
    } elseif {[string match ICG* $master]} {
      set kind gates
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      set kind registers
    } else {
      set kind other
    }
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    dict incr vt_counts $vt
    dict set units $unit cell_area [expr {[dict get $units $unit cell_area] + $area}]
  }
  dict set units $unit $kind [expr {[dict get $units $unit $kind] + 1}]
}

set report [open $out_dir/cell_counts.rpt w]
set columns [linsert $kinds 0 logic]
set line "%-36s %7s %9s %6s %6s %7s %5s %6s %9s %10s"
set row_line "%-36s %7d %9d %6d %6d %7d %5d %6d %9.1f %10.1f"
puts $report [format $line unit logic registers gates other buffers ties macros "cell um2" "macro um2"]
foreach kind $columns { dict set totals $kind 0 }
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  dict set row logic [expr {[dict get $row registers] + [dict get $row gates] + [dict get $row other]}]
  foreach kind $columns { dict set totals $kind [expr {[dict get $totals $kind] + [dict get $row $kind]}] }
  puts $report [format $row_line $unit {*}[lmap kind $columns { dict get $row $kind }]]
}
puts $report [format $row_line total {*}[lmap kind $columns { dict get $totals $kind }]]

set standard [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
puts $report ""
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts $report [format "%-5s %7d cells %6.2f %%" $name [dict get $vt_counts $vt] [expr {100.0 * [dict get $vt_counts $vt] / max(1, $standard)}]]
}
close $report
