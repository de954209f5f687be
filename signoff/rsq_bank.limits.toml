kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline from the frozen RTL: the bank's final standard-cell area (2,999 um2), its taps and
# its four staging macros (1,124 um2) at the specified 53% utilization, within one point
# either way, on a core 92.88 um high with 1.08 um margins.
[[goal]]
figure = "die_area_um2"
min = 8130
max = 8440
