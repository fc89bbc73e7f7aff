# ==============================================================================
# jerash_spf_bist_select.sdc  Case analysis on the BIST select register
# ==============================================================================
# The select is the flop bist_active of the BIST controller (u_bist), named
# with or without the tag that synthesis gives a register. Its scan twin and
# the plain flop drive QN only, so that pin holds the complement.

set bist_select_flops {}
foreach flop [all_registers -cells] {
  if {[regexp {(^|[./])u_bist[./]bist_active(\$_\w+|_reg)?$} [get_full_name $flop]]} {
    lappend bist_select_flops $flop
  }
}
if {[llength $bist_select_flops] != 1} {
  error "jerash_spf_bist_select.sdc: [llength $bist_select_flops] flops match the BIST select register"
}
set bist_select_pin [get_pins -of_objects [lindex $bist_select_flops 0] -filter "direction == output"]
if {[string match *QN [get_full_name $bist_select_pin]]} {
  set bist_select_level [expr {!$bist_select}]
} else {
  set bist_select_level $bist_select
}

# BIST select held for the mode: memories on their functional or BIST inputs
set_case_analysis $bist_select_level $bist_select_pin
