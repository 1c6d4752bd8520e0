include = ["signoff/usid_top.limits.toml", "signoff/usid_top_flow.toml"]
design = "design.json"

# Memories, with the testbench's models that start from random contents
[[macro]]
name = "fakeram7_256x34"
model = ["tb/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]
