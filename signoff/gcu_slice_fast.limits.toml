kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The specification counts 1.5 mW per SRAM at 943 ps. Scaled with the clock, that is 1.7 mW at 833 ps.
[power.macro_mw]
fakeram7_128x64 = 1.7
fakeram7_64x256 = 1.7

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Drop-in outline: the die of the 943 ps slice, a 1:2 die at 52% utilization of the core.
[[goal]]
figure = "die_area_um2"
min = 14190
max = 14200
