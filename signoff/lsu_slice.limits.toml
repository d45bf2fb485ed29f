kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.5

[timing]
max_slew_ns = 0.090
max_fanout = 24

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Frozen outline: 110.160 x 92.880 um at 54% placement utilization.
[[goal]]
figure = "die_area_um2"
max = 10240

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.15
max = 1.25
