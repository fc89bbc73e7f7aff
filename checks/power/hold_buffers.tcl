# ==============================================================================
# hold_buffers.tcl  Hold buffers counted by the class of path they delay
# ==============================================================================

source [file join [file dirname [info script]] kit.tcl]
set_thread_count 4

set layout_file $::env(LAYOUT)
set result_file $::env(RESULT)
set sdc_file    $::env(SDC)
set hold_prefix hold

read_kit_lefs
read_kit_corners TT
read_layout $layout_file
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- buffers
proc is_hold {inst} {
  global hold_prefix
  return [string match ${hold_prefix}* [$inst getName]]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set library_cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  return [expr {$library_cell ne "" && [get_property $library_cell is_buffer]}]
}

# ---------------------------------------------------------------- endpoint class
# Forward through buffers and logic to the first registers, macros or ports.
# A scan input outranks a macro, a macro a port and a port a register.
set rank {scan 4 macro 3 port 2 register 1 none 0}

proc sink_class {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential]} {
    return [expr {$pin eq "SI" ? "scan" : "register"}]
  }
  return ""
}

proc forward_class {net} {
  global rank
  set best none
  set front [list $net]
  set seen {}
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[llength [$net getBTerms]] > 0} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [dict get $rank port] > [dict get $rank $best]} {
            set best port
          }
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set class [sink_class $iterm]
        if {$class ne ""} {
          if {[dict get $rank $class] > [dict get $rank $best]} {
            set best $class
          }
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {$best ne "none"} {
      return $best
    }
    set front $next
  }
  return $best
}

# Backward through buffers to the driver: an input port makes a port path.
proc from_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# ---------------------------------------------------------------- count
set classes {scan register macro port}
foreach class $classes {
  set count($class) 0
  set area($class)  0.0
  set names($class) {}
}
set cell_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {![is_hold $inst]} {
    continue
  }
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    error "hold_buffers: [$inst getName] drives nothing"
  }
  set class [forward_class $output]
  if {$class eq "none"} {
    error "hold_buffers: no endpoint found after [$inst getName]"
  }
  if {$class eq "register" && $input ne "" && $input ne "NULL" && [from_port $input]} {
    set class port
  }
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend names($class) [$inst getName]
}

# ---------------------------------------------------------------- power
# Leakage is exact at TT; dynamic power is vectorless (10% input activity),
# since only relative figures are asked of it.
set_power_activity -global -activity 0.1
proc group_power {names} {
  if {[llength $names] == 0} {
    return {0.0 0.0}
  }
  set total 0.0
  set leakage 0.0
  set cells [get_cells $names]
  with_output_to_variable text [list report_power -instances $cells -digits 6]
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 5 && [string is double -strict [lindex $words 2]] && [string is double -strict [lindex $words 3]]} {
      set leakage [expr {$leakage + [lindex $words 2]}]
      set total   [expr {$total + [lindex $words 3]}]
    }
  }
  if {$total <= 0.0} {
    error "hold_buffers: no power read for [llength $names] instances"
  }
  return [list $total $leakage]
}

set channel [open [file rootname $result_file].names w]
foreach class $classes {
  foreach name $names($class) {
    puts $channel "$class $name"
  }
}
close $channel

set channel [open $result_file w]
layout_figure $channel $layout_file
figure $channel cells $cell_count
set all 0
set all_area 0.0
foreach class $classes {
  lassign [group_power $names($class)] power leakage
  figure $channel "hold_$class" [format "%d cells, %.2f um2, %.4f mW, leakage %.6f mW" \
    $count($class) $area($class) [expr {$power * 1e3}] [expr {$leakage * 1e3}]]
  incr all $count($class)
  set all_area [expr {$all_area + $area($class)}]
}
figure $channel hold_total [format "%d cells (%.1f%% of cells), %.2f um2" $all [expr {100.0 * $all / $cell_count}] $all_area]
close $channel
