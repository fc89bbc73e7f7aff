# ==============================================================================
# clock_power_open_gate.sdc  Both clocks of the open gate case
# ==============================================================================

create_clock -name core_clk -period 1000 -waveform {0 500}  [get_ports core_clk]
create_clock -name ctl_clk  -period 2000 -waveform {0 1000} [get_ports ctl_clk]
