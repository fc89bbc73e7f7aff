# ==============================================================================
# jerash_spf_io.sdc  Drivers, loads, derates and port budgets
# ==============================================================================
# Sourced after the clocks and case analysis. Times are in ps and capacitance
# in fF. The including file sets mission: 1 on the mission clocks, 0 on
# scan_clk.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macro views are typical only, so they take twice the cell derate. Their
# setup and hold times grow by it at both ends.
set macro_masters [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_masters
set_timing_derate -late  -cell_delay 1.10 $macro_masters
set_timing_derate -early -cell_check 1.10 $macro_masters
set_timing_derate -late  -cell_check 1.10 $macro_masters

# ---------------------------------------------------------------- port groups
set data_inputs  [get_ports -filter "direction == input" {s_axis_* m_axis_* s_axil_* scan_in* scan_en}]
set data_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* s_axil_* scan_out*}]
set west_inputs   [get_ports -filter "direction == input"  s_axis_*]
set west_outputs  [get_ports -filter "direction == output" s_axis_*]
set east_inputs   [get_ports -filter "direction == input"  m_axis_*]
set east_outputs  [get_ports -filter "direction == output" m_axis_*]
set north_inputs  [get_ports -filter "direction == input"  s_axil_*]
set north_outputs [get_ports -filter "direction == output" s_axil_*]
set scan_inputs   [get_ports {scan_in* scan_en}]
set scan_outputs  [get_ports scan_out*]

if {$mission} {

  # -------------------------------------------------------------- core_clk
  set core_outside [at_mean_arrival core_clk]

  # West edge, ingress from the decompressor
  set_input_delay  {*}$core_outside -max 400 $west_inputs
  set_input_delay  {*}$core_outside -min 0   $west_inputs
  set_output_delay {*}$core_outside -max 400 $west_outputs
  set_output_delay {*}$core_outside -min 0   $west_outputs

  # East edge, match records to the result DMA
  set_input_delay  {*}$core_outside -max 500 $east_inputs
  set_input_delay  {*}$core_outside -min 0   $east_inputs
  set_output_delay {*}$core_outside -max 500 $east_outputs
  set_output_delay {*}$core_outside -min 0   $east_outputs

  # South edge, scan pins at rest
  set_input_delay  {*}$core_outside -max 400 $scan_inputs
  set_input_delay  {*}$core_outside -min 0   $scan_inputs
  set_output_delay {*}$core_outside -max 400 $scan_outputs
  set_output_delay {*}$core_outside -min 0   $scan_outputs

  # -------------------------------------------------------------- ctl_clk
  set ctl_outside [at_mean_arrival ctl_clk]

  # North edge, control port
  set_input_delay  {*}$ctl_outside -max 1000 $north_inputs
  set_input_delay  {*}$ctl_outside -min 0    $north_inputs
  set_output_delay {*}$ctl_outside -max 1000 $north_outputs
  set_output_delay {*}$ctl_outside -min 0    $north_outputs

} else {

  # -------------------------------------------------------------- scan_clk
  set scan_outside [at_mean_arrival scan_clk]

  # Every data port, scan pins included, at the tester's budget
  set_input_delay  {*}$scan_outside -max 400 $data_inputs
  set_input_delay  {*}$scan_outside -min 0   $data_inputs
  set_output_delay {*}$scan_outside -max 400 $data_outputs
  set_output_delay {*}$scan_outside -min 0   $data_outputs
}
