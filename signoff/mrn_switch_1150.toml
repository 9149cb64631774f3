include = "signoff/mrn_switch_1150.limits.toml"
design = "designs/mrn_switch_1150.json"

# Switch partition of the 1.15 GHz grade: Rev A's switch built again at 869 ps.
# The run whose activity gives power; make signoff-backpressure names another,
# and a run of its own name
name = "mrn_switch_1150$run_tag"

[vars]
power_run = "test=workload"
run_tag = ""

[power]
workload = "$power_run"

[files]
synth = "build/synth/mrn_switch_1150/synth.v"
def = "build/flow/mrn_switch_1150/final.def"
gds = "build/flow/mrn_switch_1150/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrn_switch_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrn_switch_1150.shift.sdc"]

# The tiles' FIFO slices, which the bench runs around the switch
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# Port budgets, written by scripts/grade_ports.py from the constraints

[[timing.port]]
name = ["tq_valid*", "tq_targets*", "fifo_credit*"]
modes = ["func"]
input_ns = [0.0200, 0.3476]

[[timing.port]]
name = ["tq_valid*", "tq_targets*", "fifo_credit*"]
modes = ["shift"]
input_ns = [0.0200, 4.0000]

[[timing.port]]
name = ["in0_flit*", "in1_flit*", "in2_flit*", "in3_flit*"]
modes = ["func"]
input_ns = [0.0170, 0.3476]

[[timing.port]]
name = ["in0_flit*", "in1_flit*", "in2_flit*", "in3_flit*"]
modes = ["shift"]
input_ns = [0.0170, 4.0000]

[[timing.port]]
name = ["grant*"]
modes = ["func"]
output_ns = [0.0000, 0.5127]

[[timing.port]]
name = ["grant*"]
modes = ["shift"]
output_ns = [0.0000, 5.9000]

[[timing.port]]
name = ["out0_*", "out1_*", "out2_*", "out3_*", "err_credit*"]
modes = ["func"]
output_ns = [-0.0230, 0.4345]

[[timing.port]]
name = ["out0_*", "out1_*", "out2_*", "out3_*", "err_credit*"]
modes = ["shift"]
output_ns = [-0.0230, 5.0000]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0160, 0.5214]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0160, 6.0000]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0000, 0.5214]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0000, 6.0000]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0000, 0.5214]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0000, 6.0000]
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
