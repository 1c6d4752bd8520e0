# Yellowwood-USID ECMP partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 2.0 }

# Outline at RTL freeze: 52% starting utilization, 66.528 x 233.280 um
[[goal]]
figure = "die_area_um2"
max = 15520
