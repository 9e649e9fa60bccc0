# Millau-DNM bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                   # twice the planned 20,000, as a ceiling

[limits]
ir_drop_pct = 0.3               # the partition's share of the 2% static drop (speed grade:
                                # shared out again from the measured drops)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.2   # 2.0 mW at 1.0 GHz, scaled to 1.1 GHz

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909               # 1.1 GHz speed grade: 100 MHz reference times 11

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Outline: the partition sized at the specification's 52% utilization
# (230 x 110.5 um, derived from the partition frozen at RTL freeze)

[[goal]]
figure = "die_area_um2"
max = 25416

# Power recovery: the workload's power at 0.909 ns with the stated SRAM loads
# (44.3 mW before clock gating)

[[goal]]
figure = "power_mw"
max = 32.0
