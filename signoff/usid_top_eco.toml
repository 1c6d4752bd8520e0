# usid_top after the functional ECO eco/saturate (the six SEC-DED error counters saturate at
# 65,535), made on release 1.1's routed top with the partitions untouched. The top's limits are
# included unchanged; the rest repeats signoff/usid_top.toml and signoff/usid_top_flow.toml with
# the patched design and the ECO's layout in place of the release's.
include = ["signoff/usid_top.limits.toml", "eco/saturate/frozen.toml"]
name = "usid_top_eco"
design = "eco/saturate/design.json"

# The deck reads the merged GDS of all five partitions, which takes longer than a block's time-outs
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/usid_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usid_top.sdc"]

# Targets of the ECO, set from its plan before the layout change (run 035): the
# cells that the plan adds and removes with an allowance of 5% for repair buffers, and the release's
# worst setup at SS (+32.2 ps) and hold at FF (+6.2 ps) less 2 ps
[[goal]]
figure = "cells_added"
max = 349

[[goal]]
figure = "cells_removed"
max = 283

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0302

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0042

# The patched RTL's synthesized netlist, and the layout that the ECO stage wrote
[files]
synth = "build/eco/saturate/usid_top/synth.v"
def = "build/eco/saturate/usid_top/6_final.def"
gds = "build/eco/saturate/usid_top/6_final.gds"

# Memories, with the testbench's models that start from random contents
[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/saturate/src/tb/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/saturate/src/tb/fakeram7_256x32.sv"]

# Hardened partitions, release 1.1's routed views and GDS, which the ECO does not write
[[macro]]
name = "usid_pipe"
lef = "build/usid_top/views/usid_pipe.lef"
lib = { slow = "build/usid_pipe/route/usid_pipe_SS.lib", typical = "build/usid_pipe/route/usid_pipe_TT.lib", fast = "build/usid_pipe/route/usid_pipe_FF.lib" }
gds = "build/usid_pipe/gds/usid_pipe.gds"

[[macro]]
name = "usid_ecmp"
lef = "build/usid_top/views/usid_ecmp.lef"
lib = { slow = "build/usid_ecmp/route/usid_ecmp_SS.lib", typical = "build/usid_ecmp/route/usid_ecmp_TT.lib", fast = "build/usid_ecmp/route/usid_ecmp_FF.lib" }
gds = "build/usid_ecmp/gds/usid_ecmp.gds"

# Port budgets that the specification leaves to the implementation: scan, the inputs that carry
# no delay, and shift mode, which keeps the function mode's numbers
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hdr*"
modes = ["shift"]
input_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bubble_*"
modes = ["shift"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement and the partitions' inside their layouts, so the RTL ties scan_out low"

# The interface specification has the slave ignore these: word addresses, IDLE against BUSY,
# and the size, burst and protection of every access
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "AHB inputs that the slave ignores by the interface specification"

# Crossings of the specification, section Clocks, resets and modes
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted and released through usid_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_update_queue.write_gray*", "u_update_queue.read_gray*"]
reason = "Gray-coded update queue pointers through usid_sync"

[[crossing]]
scheme = "qualified"
from = ["u_update_queue.storage*"]
reason = "queue entries, read in the core domain only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_req*", "u_core_access.ack*"]
reason = "four-phase handshake for core-domain register accesses"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_select*", "u_core_access.value*"]
reason = "register select and read value, held while the handshake's request or acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.uncorr_flag*"]
reason = "sticky uncorrectable flag into the irq flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.core_rst_n*", "u_resets.u_queue_core_sync.chain*"]
reason = "core-domain resets, whose release the AHB side waits for"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The supply pins are the pieces of the M9 straps under the bumps (30 um array, 14 um pads; see the
# specification, section Power grid and bumps), and the check feeds each net over them
[power]
mode = "func"
