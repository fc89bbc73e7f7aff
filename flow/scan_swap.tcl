# ==============================================================================
# scan_swap.tcl  Replace functional flops by scan flops
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $results_dir/1_2_pdn.odb
source [file join [file dirname [info script]] libraries.tcl]

# ---------------------------------------------------------------- swap
# DFFHQN and SDFH share CLK, D and QN, but odb swaps only masters with equal pins,
# so each flop is made anew under its own name. SI stays open until stitching.
set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set swapped  0
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    continue
  }
  set synchronizer 0
  foreach pattern $scan_sync_name {
    if {[string match $pattern [$inst getName]]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend excluded [$inst getName]
    continue
  }
  set scan_master [$db findMaster ${scan_flop_master}_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master ${scan_flop_master}_$vt"
  }
  set name   [$inst getName]
  set nets   {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

# ---------------------------------------------------------------- clock gate test enables
# Synthesis ties the test enable of the gates it infers low. Every gate must
# pass the clock while shifting, so each SE not on scan_en is moved onto it and
# a tie cell left without loads is removed.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net     [$test_enable getNet]
  if {$old_net eq $scan_en} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates_joined
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}
set gates_open 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_en} {
    incr gates_open
  }
}
puts "scan_swap: $gates_joined clock gate test enables moved onto scan_en"
if {$gates_open != 0} {
  error "scan_swap: $gates_open clock gates still have a test enable off scan_en"
}

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- report
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr left
  }
}
puts "scan_swap: $swapped flops swapped, [llength $excluded] kept as synchronizer stages, $left other flops"
foreach name [lsort $excluded] {
  puts "scan_swap: kept $name"
}
if {[llength $excluded] != 4} {
  error "scan_swap: expected the 4 reset synchronizer flops, found [llength $excluded]"
}

write_db $results_dir/1_3_scan_swap.odb
