# aau_slice sign-off configuration

include = "signoff/aau_slice.limits.toml"
design = "designs/aau_slice.json"

[files]
synth = "build/flow/aau_slice/1_synth.v"
odb = "build/flow/aau_slice/6_final.odb"
gds = "build/flow/aau_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/aau_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/aau_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

# Port budgets, one set for all four instances (derived in the plan)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

# Register-file model
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of the kit's register-file macro, which the netlist holds as a hard macro; its check for an unknown write address (^waddr_in !== 1'bx) has no two-state reading, and Yosys takes the x as 0, so every write to an even-parity address would clear the whole model"
