include = "signoff/mrn_node_1150.limits.toml"
design = "designs/mrn_node_1150.json"

# Top level of the 1.15 GHz grade: Rev A's top built again at 869 ps around the
# grade's own partitions, in Rev A's outline and with its pins and grid.

# The run whose activity gives power; make signoff-backpressure names another,
# and a run of its own name
name = "mrn_node_1150$run_tag"

[vars]
power_run = "test=workload"
run_tag = ""
# Where each partition's own run reports its power
level_reports = "build/signoff"

[power]
workload = "$power_run"

[files]
synth = "build/synth/mrn_node_1150/synth.v"
def = "build/flow/mrn_node_1150/final.def"
gds = "build/flow/mrn_node_1150/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrn_node_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrn_node_1150.shift.sdc"]

# Scan pins, drivers and loads; the link and APB budgets are the locked ones.
# In the functional mode the scan ports take 25% of the cycle
# (constraints/mrn_node_1150.ports.sdc, scan_share), so that with the top's
# repeaters and the partitions' scan pins they stay within it.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 24.99]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 24.99]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In scan shift the link and APB pins keep their functional budgets, of which these are the least
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.387]
output_ns = [0.0, 0.350]

# The grade's hardened partitions, with the views that their own runs write; the
# modules keep Rev A's names, so each view is named here by its level's folder
[[macro]]
name = "mrn_tile"
lef = "build/flow/mrn_tile_1150/views/mrn_tile.lef"
gds = "build/flow/mrn_tile_1150/final.gds"
lib = { slow = "build/flow/mrn_tile_1150/views/mrn_tile_slow.lib", typical = "build/flow/mrn_tile_1150/views/mrn_tile_typical.lib", fast = "build/flow/mrn_tile_1150/views/mrn_tile_fast.lib" }
report = "$level_reports/mrn_tile_1150/report.json"

[[macro]]
name = "mrn_switch"
lef = "build/flow/mrn_switch_1150/views/mrn_switch.lef"
gds = "build/flow/mrn_switch_1150/final.gds"
lib = { slow = "build/flow/mrn_switch_1150/views/mrn_switch_slow.lib", typical = "build/flow/mrn_switch_1150/views/mrn_switch_typical.lib", fast = "build/flow/mrn_switch_1150/views/mrn_switch_fast.lib" }
report = "$level_reports/mrn_switch_1150/report.json"

# FIFO slices inside the tiles
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/fakeregfile_128x64.sv"]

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
