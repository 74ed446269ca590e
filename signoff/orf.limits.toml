# Range-image outlier filter: the specification's limits for the level orf

kind = "block"
kit = "sky130hd"

# twice the 36,000 cells first planned; the first synthesis gave 59,381 at four lanes
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
# clock trunks reach met5 while signals stop at met4
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[timing]
max_slew_ns = 0.75
# reset inputs reach their synchronisers within one clk_core period
max_delay_ns = 12.71565

# scan shift at 20 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

# 78.6432 MHz, fifteen times the sensor's peak point rate
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.71565
uncertainty_ns = [0.05, 0.38]

# 39.3216 MHz, exactly twice the clk_core period and edge aligned
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 25.4313
uncertainty_ns = [0.05, 0.38]

# tester budgets in shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# input stream from the adjacent sensor decoder
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

# output stream to the DMA across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
against = "mean"

# AXI4-Lite, 11 ns of the clk_cfg period outside the block
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
against = "mean"

# scan ports in func, half the period of their clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "mean"

# drivers and loads of every port in func, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# sustained throughput, ceil(49/LANES) at the four lanes set after the first synthesis
[[goal]]
figure = "bench_cycles_per_point"
max = 13.0

# outline fixed at RTL freeze: die 2594.4 x 1863.2 um
[[goal]]
figure = "die_area_um2"
min = 4833000
max = 4834800

# outline 1.4:1, width to height
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.386
max = 1.414
