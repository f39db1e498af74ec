# Top final database and reports

set corners {slow typical fast}
source flow/top_corners.tcl
source flow/checks.tcl
source flow/summary.tcl
read_db $out_dir/6_6_grid.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Write the database, the DEF for the GDS and the netlist first, because
# extraction drops the router's min-area patches from the wires
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/$design.v

# Extract the routed wires, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}

# Check the routed design
if {[catch {check_placement -verbose -report_file $out_dir/reports/6_placement.txt} message]} {
  lappend flow_failures "check_placement: $message"
}
check_constraints $out_dir/reports/6_check_setup.txt
check_macros
check_supply_pins
check_grid
set antenna_nets [check_antennas -report_file $out_dir/reports/6_antennas.txt]
if {$antenna_nets} {
  lappend flow_failures "$antenna_nets nets break an antenna rule"
}

# Report slack, the tree and the electrical limits of the functional mode
write_corner_slacks $out_dir/reports/6_slack.txt final
report_clock_skew -digits 1 > $out_dir/reports/6_clock_skew.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/reports/6_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/6_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/6_electrical.txt
write_summary $out_dir/reports/6_summary.txt final

# Add what the router left after the repair, which sign-off judges
set violations 0
if {[file exists $out_dir/reports/6_5_route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $out_dir/reports/6_5_route_drc.rpt]]
}
set output [open $out_dir/reports/6_summary.txt a]
puts $output "router violations $violations"
puts $output "antenna nets $antenna_nets"
close $output

# Draw the routed top without the supply nets
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/reports/6_final.png

finish_checks $out_dir/reports/6_checks.txt
