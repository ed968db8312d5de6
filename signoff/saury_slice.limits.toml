# Saury-MW slice partition: targets from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_128x64 = 1.0

# Outline at RTL freeze: 54% starting utilization over the core
[[goal]]
figure = "die_area_um2"
max = 14714
