# pde_slice: one stripe slice of the engine, hardened once and placed eight times

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline frozen with the RTL: 210.6 x 194.4 um, from 54% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 40941
