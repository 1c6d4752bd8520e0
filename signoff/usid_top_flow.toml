# usid_top: modes, files, partitions, scan, crossings and supply, as the flow builds them

# The deck reads the merged GDS of all five partitions, which takes longer than a block's time-outs
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/usid_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usid_top.sdc"]

[files]
synth = "build/usid_top/synth.v"
def = "build/usid_top/6_final.def"
gds = "build/usid_top/6_final.gds"

# Hardened partitions, one abstract for the four pipes, with their routed views and GDS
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

# The memories inside the partitions
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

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
