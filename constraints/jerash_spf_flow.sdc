# ==============================================================================
# jerash_spf_flow.sdc  Synthesis and layout constraints for all modes
# ==============================================================================
# The mission clocks, with scan_en and the BIST select left free, so that one
# netlist serves the functional, BIST and shift modes. Sign-off times each mode
# from its own file.

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 1000 -waveform {0 500}  [get_ports core_clk]
create_clock -name ctl_clk  -period 2000 -waveform {0 1000} [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ctl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ctl_clk}]

# ---------------------------------------------------------------- mode
# test_mode is static and low outside the scan test
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- ports
set mission 1
source [file join [file dirname [info script]] jerash_spf_io.sdc]

# ---------------------------------------------------------------- reset pins
# Here the reset pins are timed inputs of their domains, unlike in the mode
# files. In function a pin reaches only its synchronizer's first flop, and in
# test_mode the tester drives it in step with the scan clock. Bounded as
# asynchronous, the pins would make synthesis build the test_mode bypass as a
# hazard-free mux, whose redundant term keeps a path from the pin past the
# bypass under case analysis.
set_input_delay  -clock core_clk -max 400 [get_ports core_rst_n]
set_input_delay  -clock core_clk -min 0   [get_ports core_rst_n]
set_input_delay  -clock ctl_clk  -max 400 [get_ports ctl_rst_n]
set_input_delay  -clock ctl_clk  -min 0   [get_ports ctl_rst_n]
