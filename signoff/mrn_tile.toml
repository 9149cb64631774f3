include = "signoff/mrn_tile.limits.toml"
design = "designs/mrn_tile.json"

# The run whose activity gives power; make signoff-backpressure names another,
# and a run of its own name
name = "mrn_tile$run_tag"

[vars]
power_run = "test=workload"
run_tag = ""

[power]
workload = "$power_run"

[files]
synth = "build/synth/mrn_tile/synth.v"
def = "build/flow/mrn_tile/final.def"
gds = "build/flow/mrn_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrn_tile.shift.sdc"]

# FIFO slices
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/fakeregfile_128x64.sv"]

# Port budgets, as shares of the period, as the constraints set them. The inputs'
# minimum of 28 ps lies within 3% of the functional period (28.3 ps).
[[timing.port]]
name = ["up_valid", "up_flit*", "ack_valid*", "ack_tag*", "br_credit", "rst_n", "tile_id*", "range_lo*", "range_hi*"]
input_pct = [3, 60]

[[timing.port]]
name = ["up_credit", "up_ack_valid", "up_ack_tag*", "br_valid", "br_flit*", "err*"]
output_pct = [0, 60]

[[timing.port]]
name = ["tq_valid", "tq_targets*", "sw_flit*", "fifo_credit", "scan_out*"]
output_pct = [0, 50]

[[timing.port]]
name = "grant"
input_pct = [3, 30]

[[timing.port]]
name = ["xb_valid", "xb_flit*", "scan_in*"]
input_pct = [3, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["up_flit[553]", "up_flit[554]"]
reason = "the tile writes its own index into the header's source-port field, so the arriving bits of that field are never read"
