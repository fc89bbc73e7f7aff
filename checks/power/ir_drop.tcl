# ==============================================================================
# ir_drop.tcl  Static drop per rail at 1.25 times full-load power
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
package require json
set_thread_count 4

set layout_file  $::env(LAYOUT)
set sdc_file     $::env(SDC)
set spef_file    $::env(SPEF)
set vcd_file     $::env(VCD)
set vcd_scope    $::env(VCD_SCOPE)
set duty_file    $::env(DUTY)
set sources_file $::env(SOURCES)
set settings     $::env(SETTINGS)
set out_dir      $::env(OUT_DIR)
set image_dir    $::env(IMAGE_DIR)
set result_file  $::env(RESULT)

set supply_volts 0.7
set power_scale  1.25
set limit_pct    3.0

# drop maps need the GUI, off screen
if {![gui::enabled]} {
  error "ir_drop: run with -gui, which draws the drop maps"
}

# ---------------------------------------------------------------- design
read_kit_lefs
read_kit_corners TT
read_layout $layout_file
read_sdc $sdc_file
read_spef $spef_file
read_vcd -scope $vcd_scope $vcd_file

# ---------------------------------------------------------------- layer resistance
# The platform gives M1 to M7 and the vias, and the flow settings M8 and M9.
source $platform_dir/setRC.tcl
set channel [open $settings]
set settings_text [read $channel]
close $channel
foreach name {m8_resistance m8_capacitance m9_resistance m9_capacitance} {
  if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)" $settings_text match value]} {
    error "ir_drop: no $name in $settings"
  }
  set $name $value
}
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance $m8_capacitance
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance $m9_capacitance

# ---------------------------------------------------------------- feed points
# Each point becomes a source as wide as the M9 strap (1.6 um) at the rail's
# own voltage. A list of points ends at a lone "]".
set channel [open $sources_file]
set sources_text [read $channel]
close $channel

set points {}
set net_name ""
foreach line [split $sources_text \n] {
  if {[regexp {^sources\.(\S+)\s*=\s*\[\s*$} $line match name]} {
    set net_name $name
  } elseif {$net_name ne "" && [regexp {^\s*\]\s*$} $line]} {
    set net_name ""
  } elseif {$net_name ne ""} {
    if {![regexp {^\s*\["(M\d+)",\s*([0-9.]+),\s*([0-9.]+)\],?\s*$} $line match layer x y]} {
      error "ir_drop: unparsed line of $sources_file: $line"
    }
    dict lappend points $net_name [list $x $y]
  }
}
set source_counts {}
foreach net_name {VDD VSS} {
  if {![dict exists $points $net_name]} {
    error "ir_drop: no feed point of $net_name in $sources_file"
  }
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set channel [open $out_dir/$net_name.vsrc w]
  foreach point [dict get $points $net_name] {
    puts $channel [format "%.3f, %.3f, 1.6, %.3f" {*}$point $volts]
  }
  close $channel
  dict set source_counts $net_name [llength [dict get $points $net_name]]
}

# ---------------------------------------------------------------- macro power
# Each macro is given its full-enable power, or that power times its enable
# duty in the workload window, in place of its Liberty view's figure.
set channel [open $duty_file]
set macro_duty {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+(\S+)\s+duty\s+([0-9.]+)} $line match name master duty]} {
    dict set macro_duty $name $duty
  }
}
close $channel

# Names are compared without escapes. The database keeps the DEF's
# backslashes before brackets and the power report's JSON carries them too,
# although JSON has no such escape. The netlist has none.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

set macros {}
set physical {}
set database_names {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [plain_name [$inst getName]]
  dict set database_names $name [$inst getName]
  switch -- [[$inst getMaster] getType] {
    CORE_SPACER - CORE_WELLTAP {
      dict set physical $name 1
    }
    BLOCK {
      if {![dict exists $macro_duty $name]} {
        error "ir_drop: no enable duty of $name in $duty_file"
      }
      dict set macros $name [[$inst getMaster] getName]
    }
  }
}
if {[dict size $macros] != [dict size $macro_duty]} {
  error "ir_drop: [dict size $macros] macros in the layout, [dict size $macro_duty] in $duty_file"
}

# Masters are taken from the layout, since the constraints set macro_masters
# to Liberty cells in place of the kit script's names.
set macro_full_mw {}
foreach master [lsort -unique [dict values $macros]] {
  if {![regexp -line "^macro_mw\\.$master\\s*=\\s*(\\S+)" $sources_text match value]} {
    error "ir_drop: no macro_mw.$master in $sources_file"
  }
  dict set macro_full_mw $master $value
}

# ---------------------------------------------------------------- cell power
# Each standard cell is given its own scaled power from the traced activity,
# in place of the analysis's own figure for the cell.
set instance_file $out_dir/instances.json
report_power -instances [get_cells *] -format json -digits 9 > $instance_file
set channel [open $instance_file]
set instances [json::json2dict [plain_name [read $channel]]]
close $channel
set cell_w 0.0
set cell_count 0
foreach entry $instances {
  set name [dict get $entry name]
  if {[dict exists $macros $name] || [dict exists $physical $name]} {
    continue
  }
  set power [expr {$power_scale * [dict get $entry total]}]
  set cell_w [expr {$cell_w + $power}]
  incr cell_count
  set_pdnsim_inst_power -inst [dict get $database_names $name] -power $power
}

# ---------------------------------------------------------------- analysis
set die [[ord::get_db_block] getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Worst drop at a cell or macro pin of one analysis, from its voltage file
# (instance, terminal, layer, x, y, voltage), leaving out fill and taps
proc worst_drop {voltage_file net_name} {
  global supply_volts physical
  set channel [open $voltage_file]
  gets $channel header
  if {![string match "Instance,*Voltage" [string map {" " ""} $header]]} {
    error "ir_drop: unknown header of $voltage_file: $header"
  }
  set worst {-1.0}
  while {[gets $channel line] >= 0} {
    lassign [split [string map {" " ""} $line] ,] name terminal layer x y volts
    if {![string is double -strict $volts]} {
      error "ir_drop: unparsed line of $voltage_file: $line"
    }
    set name [plain_name $name]
    if {[dict exists $physical $name]} {
      continue
    }
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
  }
  close $channel
  if {[llength $worst] == 1} {
    error "ir_drop: no instance voltage in $voltage_file"
  }
  return $worst
}

set channel [open $result_file w]
figure $channel layout $layout_file
figure $channel activity $vcd_file
figure $channel power_scale $power_scale
figure $channel supply_v $supply_volts
figure $channel limit_pct $limit_pct
figure $channel sources_vdd [dict get $source_counts VDD]
figure $channel sources_vss [dict get $source_counts VSS]
figure $channel cells $cell_count
figure $channel cell_mw [format %.3f [expr {1000.0 * $cell_w}]]

foreach case {full duty} {
  set macro_w 0.0
  dict for {name master} $macros {
    set scale [expr {$case eq "full" ? 1.0 : [dict get $macro_duty $name]}]
    set power [expr {$power_scale * $scale * [dict get $macro_full_mw $master] / 1000.0}]
    set macro_w [expr {$macro_w + $power}]
    set_pdnsim_inst_power -inst [dict get $database_names $name] -power $power
  }
  figure $channel ${case}_macro_mw [format %.3f [expr {1000.0 * $macro_w}]]
  figure $channel ${case}_total_mw [format %.3f [expr {1000.0 * ($macro_w + $cell_w)}]]
  foreach net_name {VDD VSS} {
    set tag ${case}_[string tolower $net_name]
    analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
      -voltage_file $out_dir/$tag.volts -error_file $out_dir/$tag.errors
    lassign [worst_drop $out_dir/$tag.volts $net_name] drop worst_name worst_x worst_y
    set drop_pct [expr {100.0 * $drop / $supply_volts}]
    set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
    figure $channel ${tag}_drop_mv [format %.3f [expr {1000.0 * $drop}]]
    figure $channel ${tag}_drop_pct [format %.3f $drop_pct]
    figure $channel ${tag}_worst_instance $worst_name
    figure $channel ${tag}_worst_at_um "\"$worst_x $worst_y\""
    figure $channel ${tag}_verdict $verdict

    # drop map of the full-enable case, over the die on a 2.5 um grid
    if {$case eq "full"} {
      gui::set_display_controls "*" visible false
      gui::set_display_controls "Instances/Macro" visible true
      gui::set_display_controls "Misc/Scale bar" visible true
      gui::set_display_controls "Heat Maps/IR Drop" visible true
      gui::set_heatmap IRDrop Net $net_name
      gui::set_heatmap IRDrop Layer M1
      gui::set_heatmap IRDrop GridX 2.5
      gui::set_heatmap IRDrop GridY 2.5
      gui::set_heatmap IRDrop ShowLegend 1
      gui::set_heatmap IRDrop rebuild
      save_image -area $die_area -width 900 $image_dir/ir_drop_[string tolower $net_name].png
    }
  }
}
close $channel
