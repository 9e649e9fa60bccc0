# Millau-DNM top: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000                   # twice the planned 17,000, as a ceiling

[limits]
ir_drop_pct = 1.7               # the top's share of the 2% static drop (speed grade:
                                # shared out again from the measured drops)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 1.65  # 1.5 mW at 1.0 GHz, scaled to 1.1 GHz
macro_mw.fakeregfile_64x64 = 1.1 # 1.0 mW at 1.0 GHz, scaled to 1.1 GHz
macro_mw.pll_1g = 2.8           # 4 mA from the 0.7 V PLL supply

# Clocks by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909               # 1.1 GHz speed grade: 100 MHz reference times 11

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface

[[timing.port]]
name = ["name_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "pin"                 # reg_clk arrives from the host with its data

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one name every 4 cycles

[[goal]]
figure = "bench_cycles_per_1000_names"
max = 4000

# Outline: the die that follows from partitions at 52% utilization
# (552 x 225.988 um bounding box, notch 92 x 56.5 um)

[[goal]]
figure = "die_area_um2"
max = 124746

# Power recovery: the workload's power at 0.909 ns with the stated loads and
# the four partitions at their own figure (237.9 mW before clock gating)

[[goal]]
figure = "power_mw"
max = 170.0
