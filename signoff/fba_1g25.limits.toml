# Focus-bracket alignment and breathing compensator, 1.25 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"

# the specification's size: about 50,000 standard cells (the size check allows 1.5 times this)
cells = 50000

[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, the grid on M8 and M9
[routing]
top_layer = "M7"

# macro power for the IR analysis
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.5, fakeram7_64x256 = 1.5 }

# core clock, 1.25 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

# fabric clock, 400 MHz, AHB-Lite only
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# AXI4 master, core clock
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# AHB-Lite slave, fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.2]

# interrupt, core clock
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.500]

# throughput on the 256x256 workload frame, and the 12 MP projection
[[goal]]
figure = "bench_pass1_px_per_cycle"
min = 4.0

[[goal]]
figure = "bench_pass2_px_per_cycle"
min = 4.0

[[goal]]
figure = "bench_projected_12mp_cycles"
max = 7000000

# outline ceiling: the first RTL freeze's die (54% starting utilization, 1.6:1, 341.28 x 214.92 um);
# the speed grade derives its own outline at its RTL freeze and stays within this
[[goal]]
figure = "die_area_um2"
max = 73400
