include = "signoff/mrn_node_revb.limits.toml"
design = "eco/revb_id/design.json"

# Rev B top after the functional ECO that makes ID read "MRNB" (mk/flow_eco.mk):
# Rev B's locked limits, the patched copy's RTL and testbench, and the layout that
# flow/eco/revb_id.tcl edits from the frozen, routed and filled Rev B top.
# The run whose activity gives power; make signoff-backpressure names another,
# and a run of its own name.
name = "mrn_node_revb_id$run_tag"

[vars]
power_run = "test=workload"
run_tag = ""
# Where each partition's own run reports its power
level_reports = "build/signoff"

[power]
workload = "$power_run"

[files]
synth = "build/eco/revb_id/synth/synth.v"
def = "build/flow/mrn_node_revb_id/final.def"
gds = "build/flow/mrn_node_revb_id/final.gds"

# The frozen Rev B top as release-1.6 signed it off; only the edit may differ
[frozen]
start = "build/flow/mrn_node_revb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Goals of the edit, from the differing cone (u_regs.resp_q[0] and resp_q[1]):
# bit 0 is rewired, bit 1 gets one AO21, and the nets whose pins change are the
# decode of ID, write_c, its complement, bit 1's old data net and the new one
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

[[mode]]
name = "func"
sdc = ["constraints/mrn_node.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrn_node.shift.sdc"]

# Scan pins, drivers and loads; the link and APB budgets are the locked ones
[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In scan shift the link and APB pins keep their functional budgets, of which these are the least
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]

# Hardened partitions: Rev A's tile and the Rev B switch, with the views and the
# sign-off report of each one's own run
[[macro]]
name = "mrn_tile"
lef = "build/flow/mrn_tile/views/mrn_tile.lef"
gds = "build/flow/mrn_tile/final.gds"
lib = { slow = "build/flow/mrn_tile/views/mrn_tile_slow.lib", typical = "build/flow/mrn_tile/views/mrn_tile_typical.lib", fast = "build/flow/mrn_tile/views/mrn_tile_fast.lib" }
report = "$level_reports/mrn_tile/report.json"

[[macro]]
name = "mrn_switch"
lef = "build/flow/mrn_switch_revb/views/mrn_switch.lef"
gds = "build/flow/mrn_switch_revb/final.gds"
lib = { slow = "build/flow/mrn_switch_revb/views/mrn_switch_slow.lib", typical = "build/flow/mrn_switch_revb/views/mrn_switch_typical.lib", fast = "build/flow/mrn_switch_revb/views/mrn_switch_fast.lib" }
report = "$level_reports/mrn_switch_revb/report.json"

# FIFO slices inside the tiles
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["build/eco/revb_id/tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, and the RTL ties scan_out low"

# Crossings, in the functional mode; sign-off does not search a mode that only shifts the chains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "raw reset pins, each synchronized in its own clock domain before the reset tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_regs.ack_q", "u_regs.core_ready_q"]
modes = ["func"]
reason = "the request and acknowledge of the APB handshake and the core's ready flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.wdata_q", "u_apb.write_q", "u_regs.resp_q"]
modes = ["func"]
reason = "held while req or ack is high, and copied through clock gates whose enables follow the synchronized req or ack"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the two low address bits are ignored, as the interface specification's register map states"
