# ==============================================================================
# jerash_spf_func.sdc  Functional mode on core_clk and ctl_clk
# ==============================================================================

# ---------------------------------------------------------------- clocks
# ctl_clk is the chip clock divided by two, rising with core_clk at the pins,
# so the two are timed together.
create_clock -name core_clk -period 1000 -waveform {0 500}  [get_ports core_clk]
create_clock -name ctl_clk  -period 2000 -waveform {0 1000} [get_ports ctl_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ctl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ctl_clk}]

# ---------------------------------------------------------------- mode
# test_mode is static and low outside the scan test
set_case_analysis 0 [get_ports test_mode]
# Scan shift off
set_case_analysis 0 [get_ports scan_en]

set bist_select 0
source [file join [file dirname [info script]] jerash_spf_bist_select.sdc]

# ---------------------------------------------------------------- ports
set mission 1
source [file join [file dirname [info script]] jerash_spf_io.sdc]

# ---------------------------------------------------------------- reset pins
# Bounded by one period of their domain
set core_reset_bound 1000
set ctl_reset_bound  2000
source [file join [file dirname [info script]] jerash_spf_reset_pins.sdc]
