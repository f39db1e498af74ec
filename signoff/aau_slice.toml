# aau_slice sign-off configuration

include = "signoff/aau_slice.limits.toml"
design = "designs/aau_slice.json"

# The slice is the frozen flow's repaired layout with the writeback room ECO
# of eco/ on it, so the equivalence check reads a synthesis of the patched RTL
[files]
synth = "build/eco/aau_slice/1_synth.v"
odb = "build/flow/aau_slice/6_final.odb"
gds = "build/flow/aau_slice/6_final.gds"

# The ECO adds seven cells on the routed slice and routes their nets again;
# everything the top relies on stays as the frozen flow built it
[frozen]
start = "build/flow/aau_slice/6_4_eco.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["flow/aau_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/aau_slice.shift.sdc"]

# Scan, which the RTL only declares
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for the kit's scan flop after the floorplan and stitches eight chains after global placement; the RTL ties scan_out low"

# Ports wider than this build needs
[[allow]]
what = "constant_output"
names = ["l2_rd_id[4]"]
reason = "the L2 read id is five bits for every accepted MISS_ENTRIES (8 to 24), and with 16 miss entries its top bit is always 0"

[[allow]]
what = "unread_input"
names = ["l2_fill_id[4]"]
reason = "the L2 fill id is five bits for every accepted MISS_ENTRIES (8 to 24), and with 16 miss entries its top bit is never read"

[[allow]]
what = "constant_output"
names = ["rsp_status"]
reason = "the interface specification states that a slice answers only OK; the top's decode and order checks give the other status codes, and the slice's status port keeps the result format of the return crossbar"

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
reason = "behavioural model of the kit's register-file macro, which the netlist holds as a hard macro; it returns an unknown word when one address is read and written on the same edge, and a mutant of that has no two-state reading"
