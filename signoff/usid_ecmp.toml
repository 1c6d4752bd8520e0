include = "signoff/usid_ecmp.limits.toml"
design = "designs/usid_ecmp.json"

[files]
synth = "build/usid_ecmp/synth/netlist.v"
def = "build/usid_ecmp/route/route.def"
gds = "build/usid_ecmp/gds/usid_ecmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/usid_ecmp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usid_ecmp.sdc"]

[[macro]]
name = "fakeram7_256x32"

# Update bits that the member table does not use
[[allow]]
what = "unread_input"
names = ["upd_data[32]", "upd_data[33]", "upd_data[34]", "upd_data[35]", "upd_data[36]", "upd_data[37]", "upd_data[38]", "upd_data[39]", "upd_data[40]", "upd_data[41]", "upd_data[42]", "upd_data[43]"]
reason = "the update bus is shared with the pipes, whose range entries need 44 bits; the member table takes the low 32 (interface specification, Partition ports)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# Port budgets of the specification, section Port budgets, as this level's
# share of each path: an input delay is the period less that share.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Hop out from the pipes
[[timing.port]]
name = "hop*_key*"
modes = ["func"]
input_ns = [0.010, 0.387]

[[timing.port]]
name = "hop*_range_valid"
modes = ["func"]
input_ns = [0.010, 0.387]

[[timing.port]]
name = "hop*_base*"
modes = ["func"]
input_ns = [0.010, 0.387]

[[timing.port]]
name = "hop*_count*"
modes = ["func"]
input_ns = [0.010, 0.387]

# Hop back to the pipes
[[timing.port]]
name = "hop*_member*"
modes = ["func"]
output_ns = [-0.030, 0.589]

[[timing.port]]
name = "hop*_status*"
modes = ["func"]
output_ns = [-0.030, 0.589]

# Result feedthrough: 170 ps used before the pins, 120 inside
[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.000, 0.170]

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.000, 0.572]

# Events and scan to the top
[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.000, 0.589]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.000, 0.589]

# Update bus, reset and scan from the top
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.000, 0.527]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.000, 0.527]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.000, 0.527]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.000, 0.527]

# Shift mode, the same shares of its 10 ns period
[[timing.port]]
name = "hop*_key*"
modes = ["shift"]
input_ns = [0.010, 9.498]

[[timing.port]]
name = "hop*_range_valid"
modes = ["shift"]
input_ns = [0.010, 9.498]

[[timing.port]]
name = "hop*_base*"
modes = ["shift"]
input_ns = [0.010, 9.498]

[[timing.port]]
name = "hop*_count*"
modes = ["shift"]
input_ns = [0.010, 9.498]

[[timing.port]]
name = "hop*_member*"
modes = ["shift"]
output_ns = [-0.030, 9.700]

[[timing.port]]
name = "hop*_status*"
modes = ["shift"]
output_ns = [-0.030, 9.700]

[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.000, 0.170]

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.000, 9.683]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [0.000, 9.700]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.000, 9.700]

[[timing.port]]
name = "upd_*"
modes = ["shift"]
input_ns = [0.000, 9.638]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.000, 9.638]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.000, 9.638]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.000, 9.638]
