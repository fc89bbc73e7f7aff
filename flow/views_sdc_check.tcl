# ==============================================================================
# views_sdc_check.tcl  Read a written mode file back in the timer
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set views_dir    $::env(VIEWS_DIR)
set mode         $::env(VIEWS_MODE)
set design_name  jerash_spf
set sdc          $views_dir/${design_name}_$mode.sdc
source [file join [file dirname [info script]] views_common.tcl]

# ---------------------------------------------------------------- stand-alone
set in [open $sdc r]
set text [read $in]
close $in
foreach line [split $text "\n"] {
  if {[regexp {^\s*(source|package|proc)\M} $line]} {
    error "views: $sdc does not stand alone: $line"
  }
}

# ---------------------------------------------------------------- design
read_corner_libraries SS
read_verilog $views_dir/$design_name.v
link_design $design_name
read_spef $views_dir/${design_name}_SS.spef

# ---------------------------------------------------------------- read back
# Any message while the file is read, a warning included, fails it
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
if {$failed || [string trim $messages] ne ""} {
  puts $messages
  error "views: $sdc read back with messages: $result"
}

puts "views: $mode [llength [all_clocks]] clocks: [lmap clock [all_clocks] {get_name $clock}]"
puts [format "views: %s SS setup WNS %.1f ps, hold WNS %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
with_output_to_variable setup_report {check_setup}
puts $setup_report
puts "views: $sdc read back"
