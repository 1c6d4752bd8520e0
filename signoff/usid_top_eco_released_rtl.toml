# The ECO eco/saturate's testbench on release 1.1's RTL: the design file lists the released RTL
# with the patched model and testbench. Only the bench is run with it (make eco-bench-released),
# and its saturation run is expected to fail there.
include = ["signoff/usid_top.limits.toml"]
name = "usid_top_eco_released_rtl"
design = "eco/saturate/design_released_rtl.json"

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/saturate/src/tb/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/saturate/src/tb/fakeram7_256x32.sv"]
