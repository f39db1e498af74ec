# aau_top constraints, scan shift mode

# Core clock at the shift rate
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock at the shift rate
set fab_period 10000
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# Find the scan registers. A netlist from before the scan swap has none.
set scan_registers {}
foreach register [all_registers -cells] {
  if {[string match SDF* [get_property $register ref_name]]} {
    lappend scan_registers $register
  }
}

# Hold scan shift on
if {[llength $scan_registers]} {
  # Hold SE at 1 on the scan registers alone and leave scan_en free. OpenSTA
  # passes no rising clock edge through ICGx1_ASAP7_75t_R while its SE is
  # held at 1, which would leave every gated register unclocked.
  set_case_analysis 1 [get_pins -of_objects $scan_registers -filter "lib_pin_name == SE"]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register files more, since they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Die-to-die link, west edge
set d2d_inputs [get_ports -filter "direction == input" d2d_*]
set d2d_outputs [get_ports -filter "direction == output" d2d_*]
set_input_delay {*}$core_outside -max 400 $d2d_inputs
set_input_delay {*}$core_outside -min 0 $d2d_inputs
set_output_delay {*}$core_outside -max 400 $d2d_outputs
set_output_delay {*}$core_outside -min 0 $d2d_outputs

# L2 ports, east edge
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core_outside -max 550 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 550 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# Feedthrough, in at the south edge and out at the north
set_input_delay {*}$core_outside -max 500 [get_ports ft_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports ft_in_*]
set_output_delay {*}$core_outside -max 500 [get_ports ft_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports ft_out_*]

# AHB-Lite on the fabric clock, 45% of its period outside
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max [expr {0.45 * $fab_period}] $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max [expr {0.45 * $fab_period}] $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan chain ends, north edge, 30% of the shift period outside
set core_scan_in [get_ports {scan_in[*]} -filter "name != scan_in\[49\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[49\]"]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fab_outside -max [expr {0.3 * $fab_period}] [get_ports {scan_in[49]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[49]}]
set_output_delay {*}$fab_outside -max [expr {0.3 * $fab_period}] [get_ports {scan_out[49]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[49]}]

# Scan enable, north edge, at the budget of the functional ports. It still
# reaches the clock gates, all of which are on core_clk.
set_input_delay {*}$core_outside -max 300 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Bound the raw resets to one core period without a hold check. Both are
# asserted asynchronously and only reach the first stage of their reset
# synchronizer, which resolves any arrival time. Each reset gets an arrival
# on its own clock, so that the bound has a start point to time from.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Bound the crossings to one core period without a hold check. Every signal
# between the clocks goes through a two-register synchronizer, and handshake
# data is held stable until its acknowledgement returns, which takes longer
# than one core period after the request is sent.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
