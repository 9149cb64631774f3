include = "signoff/mrn_switch_revb.limits.toml"
design = "designs/mrn_switch.json"

# The run whose activity gives power; make signoff-backpressure names another,
# and a run of its own name
name = "mrn_switch_revb$run_tag"

[vars]
power_run = "test=workload"
run_tag = ""

[power]
workload = "$power_run"

# The Rev B switch is the Rev A netlist in the narrower outline
[files]
synth = "build/synth/mrn_switch/synth.v"
def = "build/flow/mrn_switch_revb/final.def"
gds = "build/flow/mrn_switch_revb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrn_switch_revb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrn_switch_revb.shift.sdc"]

# The tiles' FIFO slices, which the bench runs around the switch
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# Port budgets, as shares of the period, as the constraints set them. The
# flits' minimum of 15 ps lies within 2% of the functional period (18.9 ps),
# and the other inputs' 28 ps within 3% (28.3 ps).
[[timing.port]]
name = ["tq_valid*", "tq_targets*", "fifo_credit*"]
input_pct = [3, 40]

[[timing.port]]
name = ["in0_flit*", "in1_flit*", "in2_flit*", "in3_flit*"]
input_pct = [2, 40]

[[timing.port]]
name = "rst_n"
input_pct = [3, 60]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]

[[timing.port]]
name = ["grant*", "out0_*", "out1_*", "out2_*", "out3_*", "err_credit*", "scan_out*"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, and the RTL ties scan_out low"
