# Top clock tree completion and timing repair

set corners {slow fast}
source flow/top_corners.tcl
source flow/checks.tcl
source flow/summary.tcl
source flow/top_regions.tcl
read_db $out_dir/6_1_tree.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
file delete $out_dir/reports/6_1_slack.txt
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M6

# Hang each slice's clock pin on the net chosen for it, through a buffer
# beside the pin on the slice's west edge. The long wire is then the tree
# net's, and its repeaters stay in the column.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_file [open $out_dir/reports/6_1_slice_feed.txt]
foreach line [split [string trim [read $feed_file]] "\n"] {
  lassign $line pin parent_name x y
  lassign [split $pin /] slice_name pin_name
  set name [string map {. _ / _} "${slice_name}_$pin_name"]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_slice_$name]
  set net [odb::dbNet_create $block clknet_slice_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $parent_name]
  [$buffer findITerm Y] connect $net
  set slice_pin [[$block findInst $slice_name] findITerm $pin_name]
  $slice_pin connect $net
  lassign [$slice_pin getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {int($pin_x - 3 * $dbu)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts: $pin clocked by [$buffer getName] from $parent_name"
}
close $feed_file

# Hang each register beside the east pins on the net chosen for it, through
# a buffer beside the register, and remove the buffers of its old branch
# that are left without a load
set margin_file [open $out_dir/reports/6_1_margin_feed.txt]
foreach line [split [string trim [read $margin_file]] "\n"] {
  lassign $line inst_name parent_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set name [string map {\\ {} . _ / _ [ _ ] _} $inst_name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_margin_$name]
  set net [odb::dbNet_create $block clknet_margin_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $parent_name]
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set removed 0
  set old_nets [list $old_net]
  while {[llength $old_nets]} {
    set old_net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    set iterms [$old_net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] || [llength [$old_net getBTerms]]} continue
    set driver [[lindex $iterms 0] getInst]
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    lappend old_nets $input_net
    incr removed
  }
  puts "cts: $inst_name/CLK clocked by [$buffer getName] from $parent_name, $removed buffers of its old branch removed"
}
close $margin_file

# Feed each station's root from the net chosen for it, through a line of
# repeaters at most 60 um apart that runs north or south from the net's
# driver, in the column or the strip, and then along the station's strip.
# Buffers of the old feed left without a load are removed.
set station_file [open $out_dir/reports/6_1_station_feed.txt]
foreach line [split [string trim [read $station_file]] "\n"] {
  lassign $line station root_name parent_name
  set root [$block findInst $root_name]
  set root_input [$root findITerm A]
  set old_net [$root_input getNet]
  $root_input disconnect
  set parent [$block findNet $parent_name]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found start_x start_y
    }
  }
  lassign [$root_input getAvgXY] found end_x end_y
  set rise [expr {abs($end_y - $start_y)}]
  set length [expr {$rise + abs($end_x - $start_x)}]
  set stages [expr {int(ceil($length / (60.0 * $dbu))) - 1}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {($stage + 1) * $length / ($stages + 1)}]
    if {$along <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? $along - $rise : $rise - $along)}]
      set y $end_y
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_station_${station}_feed_$stage]
    set net [odb::dbNet_create $block clknet_station_${station}_feed_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set parent $net
  }
  $root_input connect $parent
  set removed 0
  set old_nets [list $old_net]
  while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal] || [llength [$net getBTerms]]} continue
    set driver [[lindex $iterms 0] getInst]
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend old_nets $input_net
    incr removed
  }
  puts [format "cts: %s fed from %s through %d repeaters over %.1f um, %d buffers of the old feed removed" \
    $root_name $parent_name $stages [expr {$length / double($dbu)}] $removed]
}
close $station_file

# Repeat the long wires to the slices
repair_clock_nets

# Move the repeaters that lie over a slice to the nearer row beyond it
move_off_slices

# Legalize the tree buffers, each in its fence
join_fences
pad_pin_edges
detailed_placement
unpad_pin_edges

# Read the constraints again with the tree built, so that port delays count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
write_corner_slacks $out_dir/reports/6_1_slack.txt cts

# Report the stations' clock against the mean arrival at the registers
set latency_sum 0.0
set register_count 0
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set latency_sum [expr {$latency_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
foreach station {south north} {
  set arrival_sum 0.0
  set station_registers 0
  foreach inst [[$block findGroup ${station}_station] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set arrival_sum [expr {$arrival_sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr station_registers
  }
  puts [format "cts: %s station registers at %.1f ps, all registers at %.1f ps" $station \
    [expr {$arrival_sum / $station_registers}] [expr {$latency_sum / $register_count}]]
}

# Free scan enable, so that shift paths are repaired too
unset_case_analysis [get_ports scan_en]

# Repair setup at both corners. Repair swaps and sizes cells on the worst
# endpoint in bounded passes: a full repair had not ended after 20 minutes,
# and with the pass limit or buffering moves this OpenROAD stops on an
# assertion in repairEndpoint.
repair_timing -setup -setup_margin 20 -repair_tns 0 -max_passes 5 -max_iterations 100 \
  -sequence "unbuffer,vt_swap,sizeup" -skip_last_gasp

# Spread the stations' fences over their strips before the hold repair,
# whose buffers of the feedthrough inputs filled the south one to 78%
widen_station_fences

# Repair hold at both corners, with the kit's hold buffers freed for this
# repair alone. Every input port needs about 90 ps at SS, since its
# register's early clock arrives 79 ps before the late one under the 5%
# derates. The margin covers the change from placement to routed parasitics.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells

# Delay each feedthrough input first by the kit's slowest hold buffer, one
# or two beside its south station register. Repair chose four to six BUFx2
# for each input instead, about 3,000 cells that filled the band's rows of
# the south strip to 65%; an HB4xp67 gives about three times a BUFx2's
# delay in 1.4 times its area.
set input_buffers 0
foreach inst [[$block findGroup south_station] getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set pin [get_pins [$data getName]]
  for {set count 0} {$count < 2 && [get_property $pin slack_min] < 10 && [get_property $pin slack_max] > 150} {incr count} {
    lassign [$data getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name ft_in_hold \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    incr input_buffers
  }
}
puts "cts: $input_buffers hold buffers on feedthrough inputs"
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
set_dont_use $hold_cells

# Legalize the repairs
move_off_slices
join_fences
pad_pin_edges
detailed_placement
unpad_pin_edges
global_connect
if {[catch {check_placement -verbose -report_file $out_dir/reports/6_1_placement.txt} message]} {
  lappend flow_failures "check_placement: $message"
}
estimate_parasitics -placement

# Report the trees and the slack in functional mode
set_case_analysis 0 [get_ports scan_en]
write_corner_slacks $out_dir/reports/6_1_slack.txt cts_repaired
report_clock_skew -digits 1 > $out_dir/reports/6_1_clock_skew.txt
report_clock_latency -digits 1 > $out_dir/reports/6_1_clock_latency.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/reports/6_1_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/6_1_hold_paths.txt
write_summary $out_dir/reports/6_1_summary.txt cts
write_region_summary $out_dir/reports/6_1_regions.txt
check_macros
check_supply_pins

write_db $out_dir/6_1_cts.odb
finish_checks $out_dir/reports/6_1_checks.txt
