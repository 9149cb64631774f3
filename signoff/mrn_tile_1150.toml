include = "signoff/mrn_tile_1150.limits.toml"
design = "designs/mrn_tile_1150.json"

# Port tile of the 1.15 GHz grade: Rev A's tile built again at 869 ps.
# The run whose activity gives power; make signoff-backpressure names another,
# and a run of its own name
name = "mrn_tile_1150$run_tag"

[vars]
power_run = "test=workload"
run_tag = ""

[power]
workload = "$power_run"

[files]
synth = "build/synth/mrn_tile_1150/synth.v"
def = "build/flow/mrn_tile_1150/final.def"
gds = "build/flow/mrn_tile_1150/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrn_tile_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrn_tile_1150.shift.sdc"]

# FIFO slices
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/fakeregfile_128x64.sv"]

# Port budgets, written by scripts/grade_ports.py from the constraints

[[timing.port]]
name = ["up_valid"]
modes = ["func"]
input_ns = [0.0080, 0.5214]

[[timing.port]]
name = ["up_valid"]
modes = ["shift"]
input_ns = [0.0080, 6.0000]

[[timing.port]]
name = ["up_flit*"]
modes = ["func"]
input_ns = [0.0140, 0.6517]

[[timing.port]]
name = ["up_flit*"]
modes = ["shift"]
input_ns = [0.0140, 7.5000]

[[timing.port]]
name = ["up_credit", "up_ack_valid", "up_ack_tag*"]
modes = ["func"]
output_ns = [-0.0020, 0.6430]

[[timing.port]]
name = ["up_credit", "up_ack_valid", "up_ack_tag*"]
modes = ["shift"]
output_ns = [-0.0020, 7.4000]

[[timing.port]]
name = ["ack_valid*", "ack_tag*"]
modes = ["func"]
input_ns = [0.0200, 0.6778]

[[timing.port]]
name = ["ack_valid*", "ack_tag*"]
modes = ["shift"]
input_ns = [0.0200, 7.8000]

[[timing.port]]
name = ["br_valid", "br_flit*"]
modes = ["func"]
output_ns = [-0.0310, 0.5735]

[[timing.port]]
name = ["br_valid", "br_flit*"]
modes = ["shift"]
output_ns = [-0.0310, 6.6000]

[[timing.port]]
name = ["err*"]
modes = ["func"]
output_ns = [-0.0130, 0.6430]

[[timing.port]]
name = ["err*"]
modes = ["shift"]
output_ns = [-0.0130, 7.4000]

[[timing.port]]
name = ["br_credit"]
modes = ["func"]
input_ns = [0.0110, 0.5214]

[[timing.port]]
name = ["br_credit"]
modes = ["shift"]
input_ns = [0.0110, 6.0000]

[[timing.port]]
name = ["tile_id*"]
modes = ["func"]
input_ns = [0.0280, 0.5909]

[[timing.port]]
name = ["tile_id*"]
modes = ["shift"]
input_ns = [0.0280, 6.8000]

[[timing.port]]
name = ["rst_n", "range_lo*", "range_hi*"]
modes = ["func"]
input_ns = [0.0280, 0.6517]

[[timing.port]]
name = ["rst_n", "range_lo*", "range_hi*"]
modes = ["shift"]
input_ns = [0.0280, 7.5000]

[[timing.port]]
name = ["tq_valid", "tq_targets*", "sw_flit*", "fifo_credit"]
modes = ["func"]
output_ns = [-0.0160, 0.4692]

[[timing.port]]
name = ["tq_valid", "tq_targets*", "sw_flit*", "fifo_credit"]
modes = ["shift"]
output_ns = [-0.0160, 5.4000]

[[timing.port]]
name = ["grant"]
modes = ["func"]
input_ns = [0.0280, 0.3476]

[[timing.port]]
name = ["grant"]
modes = ["shift"]
input_ns = [0.0280, 4.0000]

[[timing.port]]
name = ["xb_valid", "xb_flit*"]
modes = ["func"]
input_ns = [0.0160, 0.5040]

[[timing.port]]
name = ["xb_valid", "xb_flit*"]
modes = ["shift"]
input_ns = [0.0160, 5.8000]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0280, 0.6517]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0280, 7.5000]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0000, 0.6604]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0000, 7.6000]
# End of the written port budgets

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
