# ==============================================================================
# jerash_spf_reset_pins.sdc  Bounds on the asynchronous reset pins
# ==============================================================================
# Sourced by the mode files, which set core_reset_bound and ctl_reset_bound.

# The reset pins are asynchronous and enter through two-flop synchronizers, so
# each path from a pin is bounded by the mode's reset bound instead of a port
# budget.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_reset_bound
# No hold check from core_rst_n, since its synchronizer takes any arrival
set_false_path -hold -from [get_ports core_rst_n]
# Bound on ctl_rst_n as on core_rst_n
set_max_delay -ignore_clock_latency -from [get_ports ctl_rst_n] $ctl_reset_bound
# No hold check from ctl_rst_n, since its synchronizer takes any arrival
set_false_path -hold -from [get_ports ctl_rst_n]
