include = "signoff/usid_pipe.limits.toml"
design = "designs/usid_pipe.json"

[files]
synth = "build/usid_pipe/synth/netlist.v"
def = "build/usid_pipe/route/route.def"
gds = "build/usid_pipe/gds/usid_pipe.gds"

[[mode]]
name = "func"
sdc = ["constraints/usid_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usid_pipe.sdc"]

[[macro]]
name = "fakeram7_256x34"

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

# Headers from the parser
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.000, 0.667]

# Hop back from the ECMP
[[timing.port]]
name = "ecmp_member*"
modes = ["func"]
input_ns = [0.010, 0.387]

[[timing.port]]
name = "ecmp_status*"
modes = ["func"]
input_ns = [0.010, 0.387]

# Hop out to the ECMP
[[timing.port]]
name = "ecmp_key*"
modes = ["func"]
output_ns = [-0.030, 0.589]

[[timing.port]]
name = "ecmp_range_valid"
modes = ["func"]
output_ns = [-0.030, 0.589]

[[timing.port]]
name = "ecmp_base*"
modes = ["func"]
output_ns = [-0.030, 0.589]

[[timing.port]]
name = "ecmp_count*"
modes = ["func"]
output_ns = [-0.030, 0.589]

# Result through the ECMP lane
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.000, 0.729]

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
name = "hdr_*"
modes = ["shift"]
input_ns = [0.000, 9.778]

[[timing.port]]
name = "ecmp_member*"
modes = ["shift"]
input_ns = [0.010, 9.498]

[[timing.port]]
name = "ecmp_status*"
modes = ["shift"]
input_ns = [0.010, 9.498]

[[timing.port]]
name = "ecmp_key*"
modes = ["shift"]
output_ns = [-0.030, 9.700]

[[timing.port]]
name = "ecmp_range_valid"
modes = ["shift"]
output_ns = [-0.030, 9.700]

[[timing.port]]
name = "ecmp_base*"
modes = ["shift"]
output_ns = [-0.030, 9.700]

[[timing.port]]
name = "ecmp_count*"
modes = ["shift"]
output_ns = [-0.030, 9.700]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.000, 9.840]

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
