# ==============================================================================
# jerash_spf_shift.sdc  Scan shift on scan_clk
# ==============================================================================

# ---------------------------------------------------------------- clocks
# The chip clock controller drives scan_clk into both clock pins.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {core_clk ctl_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ---------------------------------------------------------------- mode
# test_mode high for the scan test: raw reset pins, scan flops in chains
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free with its port budget. Held at 1, it would stop the
# clock at the test enable of every clock gate in the timer, and leave the
# gated flops and the scan enable tree untimed.

# ---------------------------------------------------------------- ports
set mission 0
source [file join [file dirname [info script]] jerash_spf_io.sdc]

# ---------------------------------------------------------------- reset pins
# Bounded by half the scan period
set core_reset_bound 5000
set ctl_reset_bound  5000
source [file join [file dirname [info script]] jerash_spf_reset_pins.sdc]
