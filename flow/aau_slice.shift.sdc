# aau_slice constraints, scan shift mode

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chain ends, 30% of the shift period outside for the wire from the top's north pins
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan enable, which still reaches the clock gates, at the budget of the
# functional ports
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Functional ports keep their budgets, so that capture paths stay timed
set functional_inputs [get_ports -filter "direction == input" {req_* rsp_credit cfg_* core_rst_n l2_*}]
set functional_outputs [get_ports -filter "direction == output" {req_* rsp_* sts_* l2_*}]
set_input_delay {*}$outside -max 300 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 300 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
