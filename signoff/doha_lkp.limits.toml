# doha_lkp: the specification's targets

kind = "block"
kit = "asap7"

# ceiling at twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counts at 4 mW at 1.0 GHz. Sign-off adds this to the macro's Liberty
# power, which is 2.8 mW at one clock a cycle and 1.0 GHz (2 x 1.345 pJ and 0.129 mW
# leakage); at the 1.1 GHz grade each SRAM thus counts at about 4.3 mW.
[power.macro_mw]
fakeram_256x64 = 1.2
fakeram7_64x256 = 1.2

# the 1.1 GHz speed grade: crossings bounded to one core period
[timing]
max_delay_ns = 0.909

# core clock at the 1.1 GHz grade (the specification's 1.0 GHz, tightened)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# input stream, across the accelerator row
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# quotient-term port, abutting neighbor
[[timing.port]]
name = "term_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# APB, 4 ns of its 10 ns period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput, from the sustained bench run's FIGURE lines
[[goal]]
figure = "bench_sort_values_per_cycle"
min = 8.0

[[goal]]
figure = "bench_tile_sort_cycles"
max = 2400

[[goal]]
figure = "bench_build_rows_per_cycle"
min = 0.99

[[goal]]
figure = "bench_fill_rows_per_cycle"
min = 0.99

# outline of the derivative: the L's 1.5:1 bounding box sized for 46% starting
# utilization of the frozen netlist (about 47,000 um2; releases 1.0 to 1.4 keep a 48,644 um2
# outline, filled to 44.4% since clock gating shrank the netlist)
[[goal]]
figure = "die_area_um2"
max = 47250
