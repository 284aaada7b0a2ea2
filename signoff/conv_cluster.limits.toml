# FIR cluster partition: specification limits
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Two coefficient and two history banks of 256x128
[[goal]]
figure = "macro_area_um2"
min = 5617.9
