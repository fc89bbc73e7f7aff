# Jerash-SPF search engine: limits of the specification

kind = "block"
kit  = "asap7"

# Planned size is 48,000 placed cells; synthesis settings alone move the count by half
cells = 96000

# Static drop is linear in current: 3 % at 1.25x full-load power is 2.4 % at the full-load workload
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, supplies up to M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "bist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["func", "bist"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# West edge, the decompressor abuts
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# East edge, the result DMA sits across the engine row
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# North edge, control port on ctl_clk, fabric hub far away
[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ---------------------------------------------------------------- goals
# Sustained ingress rate of the full-load workload run
[[goal]]
figure = "bench_bytes_per_cycle"
min    = 4.0

# Outline fixed at RTL freeze: die 156.762 x 200.880 um from 53% utilization
# of the frozen netlist, aspect 1.29
[[goal]]
figure = "die_area_um2"
max    = 31491
