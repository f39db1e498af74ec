# Top global routing

set corners {slow fast}
source flow/top_corners.tcl
source flow/checks.tcl
source flow/summary.tcl
source flow/top_regions.tcl
read_db $out_dir/6_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
file delete $out_dir/reports/6_2_slack.txt
widen_station_fences
source $platform_dir/setRC.tcl

# Route signals on M2 to M7 and the clock on M4 to M6. The global router
# blocks the top routing layer over any macro whose obstructions reach the
# layer below it, which closed M7 over the slices and drove the feedthrough
# onto M3 there (an overflow of 129,000). It is therefore given M8 as well,
# with every M8 track held back, so that M7 stays open over the slices and
# no signal takes M8. The detailed router stops at M7.
#
# The clock gets M7 as well. The tree runs along the channels and strips,
# and a clock net that links two of them crosses a slice, whose blockages
# close M4 to M6. On M4 to M6 alone such nets went round through the column
# or the east margin: the wire to the north feedthrough station grew from
# 145 um to about 260 um and took 157 ps, and the station's registers were
# clocked 150 ps after the mean.
set_routing_layers -signal M2-M8 -clock M4-M7

# Take the tree's non-default rules off. Where overflow remains after the
# congestion iterations, the global router drops the rule of one clock net
# and runs all its iterations again; with the tree roots of 117 clock gates
# that went on for over an hour.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route_global: non-default rules taken off $ndr_nets nets"
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M8 1.0
global_route -congestion_report_file $out_dir/reports/6_2_congestion.rpt -congestion_iterations 20 \
  -allow_congestion -verbose
estimate_parasitics -global_routing
write_corner_slacks $out_dir/reports/6_2_slack.txt route_global

# Repair slew, setup and then hold at both corners on the global routes, with
# margins for detailed routing. Setup repair is bounded as in the tree stage.
# Hold repair here finishes what the tree stage left on placement parasitics.
repair_design -slew_margin 20 -cap_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 20 -repair_tns 0 -max_passes 5 -max_iterations 100 \
  -sequence "unbuffer,vt_swap,sizeup" -skip_last_gasp
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
set_dont_use $hold_cells
set_case_analysis 0 [get_ports scan_en]

# Legalize the repair and route the nets that legalizing moved
global_route -start_incremental
move_off_slices
join_fences
pad_pin_edges
detailed_placement
unpad_pin_edges
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/6_2_congestion_repaired.rpt
global_connect

# Check antennas on the global routes. The kit states no antenna rule and
# has no diode cell, so a finding here could not be repaired and stops the
# stage.
set antenna_nets [check_antennas -report_file $out_dir/reports/6_2_antennas.txt]
puts "route_global: $antenna_nets nets break an antenna rule"
if {$antenna_nets} {
  lappend flow_failures "$antenna_nets nets break an antenna rule after global routing"
}

# Report the routed slack at both corners
estimate_parasitics -global_routing
write_corner_slacks $out_dir/reports/6_2_slack.txt route_global_repaired
write_summary $out_dir/reports/6_2_summary.txt route_global
if {[catch {check_placement -verbose -report_file $out_dir/reports/6_2_placement.txt} message]} {
  lappend flow_failures "check_placement: $message"
}
check_supply_pins

write_db $out_dir/6_2_route_global.odb
finish_checks $out_dir/reports/6_2_checks.txt
