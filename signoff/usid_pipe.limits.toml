# Yellowwood-USID lookup pipe partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 40000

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
macro_mw = { fakeram7_256x34 = 2.0 }

# Outline at RTL freeze: 54% starting utilization, 167.184 x 54.000 um
[[goal]]
figure = "die_area_um2"
max = 9028
