# aau_top sign-off configuration

include = ["signoff/aau_top.limits.toml", "signoff/aau_top.power.toml"]
design = "designs/aau_top.json"
patience = 3

[files]
synth = "build/flow/aau_top/1_synth.v"
odb = "build/flow/aau_top/6_final.odb"
gds = "build/flow/aau_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/aau_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/aau_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[macro]]
name = "aau_slice"
lef = "build/flow/aau_slice/aau_slice.lef"
gds = "build/flow/aau_slice/6_final.gds"
lib = { slow = "build/flow/aau_slice/aau_slice_slow.lib", typical = "build/flow/aau_slice/aau_slice_typical.lib", fast = "build/flow/aau_slice/aau_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for the kit's scan flop after the floorplan and stitches the chains after global placement; the RTL passes the slices' chains through and ties the top's own scan_out bits low"

# Scan chain ends on the north edge, in every mode
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Functional ports in shift mode keep a budget, so capture paths stay timed
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Register-file models
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of the kit's register-file macro, which the netlist holds as a hard macro; it returns an unknown word when one address is read and written on the same edge, and a mutant of that has no two-state reading"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural model of the kit's register-file macro, which the netlist holds as a hard macro; it returns an unknown word when one address is read and written on the same edge, and a mutant of that has no two-state reading"

# Fields that the interface specification fixes at zero, and bits that it
# leaves unread
[[allow]]
what = "constant_output"
names = ["d2d_tx_flit[78]", "d2d_tx_flit[79]", "d2d_tx_flit[80]", "d2d_tx_flit[81]", "d2d_tx_flit[82]", "d2d_tx_flit[83]", "d2d_tx_flit[84]", "d2d_tx_flit[85]", "d2d_tx_flit[86]", "d2d_tx_flit[87]", "d2d_tx_flit[88]", "d2d_tx_flit[89]", "d2d_tx_flit[90]", "d2d_tx_flit[91]", "d2d_tx_flit[92]", "d2d_tx_flit[93]", "d2d_tx_flit[94]", "d2d_tx_flit[95]",
  "d2d_tx_flit[174]", "d2d_tx_flit[175]", "d2d_tx_flit[176]", "d2d_tx_flit[177]", "d2d_tx_flit[178]", "d2d_tx_flit[179]", "d2d_tx_flit[180]", "d2d_tx_flit[181]", "d2d_tx_flit[182]", "d2d_tx_flit[183]", "d2d_tx_flit[184]", "d2d_tx_flit[185]", "d2d_tx_flit[186]", "d2d_tx_flit[187]", "d2d_tx_flit[188]", "d2d_tx_flit[189]", "d2d_tx_flit[190]", "d2d_tx_flit[191]",
  "d2d_tx_flit[270]", "d2d_tx_flit[271]", "d2d_tx_flit[272]", "d2d_tx_flit[273]", "d2d_tx_flit[274]", "d2d_tx_flit[275]", "d2d_tx_flit[276]", "d2d_tx_flit[277]", "d2d_tx_flit[278]", "d2d_tx_flit[279]", "d2d_tx_flit[280]", "d2d_tx_flit[281]", "d2d_tx_flit[282]", "d2d_tx_flit[283]", "d2d_tx_flit[284]", "d2d_tx_flit[285]", "d2d_tx_flit[286]", "d2d_tx_flit[287]",
  "d2d_tx_flit[366]", "d2d_tx_flit[367]", "d2d_tx_flit[368]", "d2d_tx_flit[369]", "d2d_tx_flit[370]", "d2d_tx_flit[371]", "d2d_tx_flit[372]", "d2d_tx_flit[373]", "d2d_tx_flit[374]", "d2d_tx_flit[375]", "d2d_tx_flit[376]", "d2d_tx_flit[377]", "d2d_tx_flit[378]", "d2d_tx_flit[379]", "d2d_tx_flit[380]", "d2d_tx_flit[381]", "d2d_tx_flit[382]", "d2d_tx_flit[383]",
  "d2d_tx_flit[462]", "d2d_tx_flit[463]", "d2d_tx_flit[464]", "d2d_tx_flit[465]", "d2d_tx_flit[466]", "d2d_tx_flit[467]", "d2d_tx_flit[468]", "d2d_tx_flit[469]", "d2d_tx_flit[470]", "d2d_tx_flit[471]", "d2d_tx_flit[472]", "d2d_tx_flit[473]", "d2d_tx_flit[474]", "d2d_tx_flit[475]", "d2d_tx_flit[476]", "d2d_tx_flit[477]", "d2d_tx_flit[478]", "d2d_tx_flit[479]"]
reason = "bits [95:78] of each of the five egress results are zero by the result format (interface specification, Egress flits)"

[[allow]]
what = "constant_output"
names = ["d2d_tx_flit[416]", "d2d_tx_flit[417]", "d2d_tx_flit[418]", "d2d_tx_flit[419]", "d2d_tx_flit[420]", "d2d_tx_flit[421]", "d2d_tx_flit[422]", "d2d_tx_flit[423]", "d2d_tx_flit[424]", "d2d_tx_flit[425]", "d2d_tx_flit[426]", "d2d_tx_flit[427]", "d2d_tx_flit[428]", "d2d_tx_flit[429]", "d2d_tx_flit[430]", "d2d_tx_flit[431]", "d2d_tx_flit[432]", "d2d_tx_flit[433]", "d2d_tx_flit[434]", "d2d_tx_flit[435]", "d2d_tx_flit[436]", "d2d_tx_flit[437]", "d2d_tx_flit[438]", "d2d_tx_flit[439]", "d2d_tx_flit[440]", "d2d_tx_flit[441]", "d2d_tx_flit[442]", "d2d_tx_flit[443]", "d2d_tx_flit[444]", "d2d_tx_flit[445]", "d2d_tx_flit[446]", "d2d_tx_flit[447]"]
reason = "result slot 4 carries only the top's own results: an append returns a 32-bit counter value zero-extended to 64 bits, and RETRY and ERROR return zero (interface specification, Append counters and Egress flits)"

[[allow]]
what = "constant_output"
names = ["d2d_tx_flit[485]", "d2d_tx_flit[486]", "d2d_tx_flit[487]", "d2d_tx_flit[488]", "d2d_tx_flit[489]", "d2d_tx_flit[490]", "d2d_tx_flit[491]", "d2d_tx_flit[492]", "d2d_tx_flit[493]", "d2d_tx_flit[494]", "d2d_tx_flit[495]", "d2d_tx_flit[496]", "d2d_tx_flit[497]", "d2d_tx_flit[498]", "d2d_tx_flit[499]", "d2d_tx_flit[500]", "d2d_tx_flit[501]", "d2d_tx_flit[502]", "d2d_tx_flit[503]", "d2d_tx_flit[504]", "d2d_tx_flit[505]", "d2d_tx_flit[506]", "d2d_tx_flit[507]", "d2d_tx_flit[508]", "d2d_tx_flit[509]", "d2d_tx_flit[510]", "d2d_tx_flit[511]"]
reason = "egress header bits [31:5] are zero (interface specification, Egress flits)"

[[allow]]
what = "unread_input"
names = ["d2d_rx_flit[505]", "d2d_rx_flit[506]", "d2d_rx_flit[507]", "d2d_rx_flit[508]", "d2d_rx_flit[509]", "d2d_rx_flit[510]", "d2d_rx_flit[511]"]
reason = "bits [127:121] of request slot 3 are reserved, since slot 3 carries no header fragment (interface specification, Die-to-die ingress)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells a sequential transfer from a non-sequential one; the slave takes every word transfer alike, so only HTRANS[1] is read"

# Clock-domain crossings between the AHB slave on fab_clk and the register
# bridge on core_clk
[[crossing]]
scheme = "synchroniser"
from = ["req_toggle_reg", "ack_toggle_reg", "link_up_reg", "flush_busy_reg", "error_valid_reg"]
reason = "request and acknowledge toggles of the register handshake, and the core-ready, flush-busy and error-valid levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["req_write_reg", "req_addr[*]_reg", "req_wdata[*]_reg"]
to = ["access_write_reg", "access_index[*]_reg", "access_limit_reg", "reg_addr[*]_reg", "access_wdata[*]_reg"]
reason = "request fields held by the AHB slave from the request toggle until the acknowledge; the core side loads them only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["rsp_rdata[*]_reg", "rsp_error_reg"]
to = ["ahb_hrdata[*]_reg", "ahb_hreadyout_reg", "ahb_hresp_reg", "u_ahb_slave.state[*]_reg"]
reason = "response fields held by the register bridge from the acknowledge toggle until the next request; the AHB slave reads them only when the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_reg_reg"]
reason = "core reset, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.stage1_reg_reg"]
reason = "fabric reset, asserted asynchronously and released through the fabric reset synchronizer"

[[crossing]]
scheme = "static"
from = ["u_slice*.rsp_status", "u_slice*.l*_rd_id"]
reason = "constant outputs of the slice, which its timing view gives as function 0 with no arc: a slice answers only OK, and the top bit of the L2 read id is 0 with 16 miss entries"
