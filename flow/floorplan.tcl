# ==============================================================================
# floorplan.tcl  Outline, macro groups, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ---------------------------------------------------------------- design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$master.lef
}
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file

# ---------------------------------------------------------------- areas
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# ---------------------------------------------------------------- frozen abstract
# The outline and the signal pins are those of the released abstract named in
# the settings, read from its LEF, so that the block stays a drop-in
# replacement at the chip top.
set frozen_size {}
set frozen_pins {}
if {$frozen_lef ne ""} {
  set channel [open $frozen_lef]
  set pin ""
  set use ""
  set layer ""
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set frozen_size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        set use ""
      }
      USE {
        set use [lindex $words 1]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && $use eq "SIGNAL"} {
          lappend frozen_pins [list $pin $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  close $channel
  if {[llength $frozen_size] != 2 || [llength $frozen_pins] == 0} {
    error "floorplan: no outline or no signal pin in $frozen_lef"
  }
}

# ---------------------------------------------------------------- outline
# Portrait core at the planned utilization. Rows come in groups of 8 (2.16 um), a multiple
# of the M4 pitch too, so that macros flush with the north edge keep their pins on track.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set row_group [expr {8 * $row_height}]
set rows  [expr {8 * int(round(sqrt($core_area * $core_aspect) / $row_group))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(round($core_area / $core_height / $site_width))}]
  set core_width  [expr {$sites * $site_width}]
  if {$core_height / $core_width <= $core_aspect_max} {
    break
  }
  incr rows -8
}

# ---------------------------------------------------------------- macro sizes
set db [ord::get_db]
foreach {group master} {hash fakeram_256x64 store fakeram_256x128 bank fakeregfile_128x64} {
  set lib_master [$db findMaster $master]
  set ${group}_width  [expr {double([$lib_master getWidth]) / $dbu}]
  set ${group}_height [expr {double([$lib_master getHeight]) / $dbu}]
}

# The east edge holds both DFA tables and the match output gap between them.
if {$core_height < 2 * $store_height + $edge_gap_min} {
  error "floorplan: core height $core_height um leaves no $edge_gap_min um gap between the stacked $store_height um macros"
}
if {[llength $frozen_size] == 2} {
  set core_width  [expr {[lindex $frozen_size 0] - 2 * $core_margin}]
  set core_height [expr {[lindex $frozen_size 1] - 2 * $core_margin}]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f %%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------- macro lookup
# Groups by master and by the wrapper name of each instance, escapes dropped.
proc macro_by_name {macros master pattern} {
  set found {}
  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  global core_margin
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- hash tables
# 2 x 2 at the west edge, pins into the shift-or channel, ingress gap at mid-height.
set mid_y [expr {$core_height / 2.0}]
set hash_low_y  [expr {$mid_y - $ingress_gap / 2.0 - $hash_height}]
set hash_high_y [expr {$mid_y + $ingress_gap / 2.0}]
set hash_east_x [expr {$hash_width + $hash_channel}]
place_at [macro_by_name $macros fakeram_256x64 {u_hash0\.}] 0.0          $hash_low_y  MY
place_at [macro_by_name $macros fakeram_256x64 {u_hash1\.}] $hash_east_x $hash_low_y  R0
place_at [macro_by_name $macros fakeram_256x64 {u_hash2\.}] 0.0          $hash_high_y MY
place_at [macro_by_name $macros fakeram_256x64 {u_hash3\.}] $hash_east_x $hash_high_y R0

# ---------------------------------------------------------------- literal stores
# Against the hash cluster's back, L0 on the north edge, L1 on the south edge.
set store_x [expr {$hash_east_x + $hash_width}]
place_at [macro_by_name $macros fakeram_256x128 {u_lit0\.}] $store_x [expr {$core_height - $store_height}] MY
place_at [macro_by_name $macros fakeram_256x128 {u_lit1\.}] $store_x 0.0 MY

# ---------------------------------------------------------------- DFA tables
# East edge corners, pins west towards the contexts.
set dfa_x [expr {$core_width - $store_width}]
place_at [macro_by_name $macros fakeram_256x128 {g_context\[0\]\..*u_dfa\.|u_dfa0\.}] $dfa_x [expr {$core_height - $store_height}] R0
place_at [macro_by_name $macros fakeram_256x128 {g_context\[1\]\..*u_dfa\.|u_dfa1\.}] $dfa_x 0.0 R0

# ---------------------------------------------------------------- history banks
# 2 x 2 centred between the literal stores and the DFA tables, pins into one channel.
set lanes_x  [expr {$store_x + $store_width}]
set cluster_width [expr {2 * $bank_width + $history_channel}]
set history_x [expr {($lanes_x + $dfa_x - $cluster_width) / 2.0}]
set history_gap [expr {$history_x - $lanes_x}]
if {$history_gap < $edge_gap_min} {
  error "floorplan: history cluster leaves $history_gap um beside the literal stores"
}
# Register-file pins need their edge on an M5 track, or the router breaks
# spacing at the mirrored column; the cluster moves by under half a pitch.
set m5_grid  [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_x     [$m5_grid getGridX]
set m5_pitch [expr {double([lindex $m5_x 1] - [lindex $m5_x 0]) / $dbu}]
set m5_start [expr {double([lindex $m5_x 0]) / $dbu}]
proc on_m5_track {x} {
  global m5_pitch m5_start
  return [expr {$m5_start + $m5_pitch * round(($x - $m5_start) / $m5_pitch)}]
}
set history_x      [expr {[on_m5_track [expr {$core_margin + $history_x + $bank_width}]] - $bank_width - $core_margin}]
set history_east_x [expr {[on_m5_track [expr {$core_margin + $history_x + $bank_width + $history_channel}]] - $core_margin}]
set history_low_y  [expr {$mid_y - $bank_height}]
place_at [macro_by_name $macros fakeregfile_128x64 {u_hist0\.}] $history_x      $mid_y          MY
place_at [macro_by_name $macros fakeregfile_128x64 {u_hist1\.}] $history_east_x $mid_y          R0
place_at [macro_by_name $macros fakeregfile_128x64 {u_hist2\.}] $history_x      $history_low_y  MY
place_at [macro_by_name $macros fakeregfile_128x64 {u_hist3\.}] $history_east_x $history_low_y  R0

# ---------------------------------------------------------------- keep-outs and taps
# Rows stop a halo short of every macro: wider across x, where the pins are,
# so that input buffers and their M4 access keep clear of the pin edge.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $pin_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- pins
# Stretches of each edge between the macros flush with it, in die coordinates.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set ingress_low  [expr {$core_margin + $hash_low_y + $hash_height + 1.0}]
set ingress_high [expr {$core_margin + $hash_high_y - 1.0}]
set match_low    [expr {$core_margin + $store_height + 1.0}]
set match_high   [expr {$core_margin + $core_height - $store_height - 1.0}]
set free_west    [expr {$core_margin + $lanes_x + 2.0}]
set free_east    [expr {$core_margin + $dfa_x - 2.0}]
set ingress_ports [port_names s_axis_*]
set match_ports   [port_names m_axis_*]
set control_ports [port_names s_axil_*]
set south_ports   [concat [port_names *clk] [port_names *rst_n] [port_names test_mode] [port_names scan_*]]
set_io_pin_constraint -pin_names $ingress_ports -region left:$ingress_low-$ingress_high
set_io_pin_constraint -pin_names $match_ports   -region right:$match_low-$match_high
set_io_pin_constraint -pin_names $control_ports -region top:$free_west-$free_east
set_io_pin_constraint -pin_names $south_ports   -region bottom:$free_west-$free_east

# scan pins in chain order, each scan_in beside its scan_out
set scan_pairs {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  lappend scan_pairs "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -pin_names $scan_pairs -group -order
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# every signal pin on its released shape
set tech [ord::get_db_tech]
foreach entry $frozen_pins {
  lassign $entry name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the released pin $name is not a port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus FIRM
}
if {[llength $frozen_pins]} {
  puts "floorplan: [llength $frozen_pins] pins on the shapes of $frozen_lef"
}

# ---------------------------------------------------------------- save
write_db  $results_dir/1_1_floorplan.odb
write_def $results_dir/1_1_floorplan.def
