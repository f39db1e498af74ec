# Slice ECO: writeback room

# The patch in eco/ changes the writeback room flag from
#   room = count + line_read_in_s2 + 1 < 4
# to
#   room = count + line_read_in_s2 + line_read_taken < 4
# that is, the old flag OR (no line read taken AND count + line_read_in_s2
# = 3), and the new term is cleared in reset as the old flag is. This stage
# adds that term to the routed slice with seven cells, so that the rest of
# the layout stays as the frozen flow built it.
set corners {slow typical fast}
source flow/corners.tcl
source flow/checks.tcl
source flow/summary.tcl
file delete $out_dir/reports/6_5_slack.txt

read_db $out_dir/6_4_eco.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_4_eco.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
write_corner_slacks $out_dir/reports/6_5_slack.txt eco_rtl_before

# Find the register pins that the new term reads. Synthesis encodes the S2
# kind one hot, with bit 0 for a capture and bit 3 for a flush, so the D
# pins of those two bits carry the line read taken in this cycle.
proc register_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_rtl: no register $name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "eco_rtl: $name/$pin has no net"
  }
  return $iterm
}
set room_data [register_pin writeback_room_reg D]
set old_room [$room_data getNet]
set capture_taken [[register_pin {s2_kind\[0\]_reg} D] getNet]
set flush_taken [[register_pin {s2_kind\[3\]_reg} D] getNet]
set capture_in_s2_n [[register_pin {s2_kind\[0\]_reg} QN] getNet]
set flush_in_s2_n [[register_pin {s2_kind\[3\]_reg} QN] getNet]
set s2_valid_n [[register_pin s2_valid_reg QN] getNet]
set count_n {}
foreach bit {0 1 2} {
  lappend count_n [[register_pin "u_writeback_buffer.count\\\[$bit\\\]_reg" QN] getNet]
}

# Find the reset term of the old flag. Its net enters the first gate behind
# the flag's hold buffers, and goes back through buffers and an odd number
# of inverters to reset_n_reg.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|INV)} $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
set gate [net_driver $old_room]
while {[buffer_input [$gate getInst]] ne "NULL"} {
  set gate [net_driver [[buffer_input [$gate getInst]] getNet]]
}
set reset_term NULL
foreach iterm [[$gate getInst] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set inversions 0
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "NULL" && [buffer_input [$driver getInst]] ne "NULL"} {
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set driver [net_driver [[buffer_input [$driver getInst]] getNet]]
  }
  if {$driver ne "NULL" && [[$driver getInst] getName] eq "reset_n_reg" && $inversions % 2 == 1} {
    set reset_term [$iterm getNet]
  }
}
if {$reset_term eq "NULL"} {
  error "eco_rtl: no reset term at [[$gate getInst] getName]"
}
puts "eco_rtl: reset term [$reset_term getName] at [[$gate getInst] getName]"

# Note every net's pins and every cell before the change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] 1
}

# Add the cells beside the writeback room register
lassign [$room_data getAvgXY] found room_x room_y
proc eco_cell {master_name name inputs} {
  global block db room_x room_y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $room_x $room_y
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block "${name}_y"]
  [$inst findITerm Y] connect $net
  return $net
}
remove_fillers
global_route -start_incremental
set not_taken [eco_cell NOR2xp33_ASAP7_75t_L eco_wb_not_taken [list A $capture_taken B $flush_taken]]
set no_line_kind [eco_cell AND2x2_ASAP7_75t_L eco_wb_no_line_kind [list A $capture_in_s2_n B $flush_in_s2_n]]
set line_in_s2 [eco_cell NOR2xp33_ASAP7_75t_L eco_wb_line_in_s2 [list A $s2_valid_n B $no_line_kind]]
set odd [eco_cell XNOR2xp5_ASAP7_75t_L eco_wb_odd [list A [lindex $count_n 0] B $line_in_s2]]
set count1 [eco_cell INVx1_ASAP7_75t_L eco_wb_count1 [list A [lindex $count_n 1]]]
set three [eco_cell AND4x1_ASAP7_75t_L eco_wb_three [list A $not_taken B [lindex $count_n 2] C $count1 D $odd]]
set new_room [eco_cell AO21x2_ASAP7_75t_L eco_wb_room [list A1 $three A2 $reset_term B $old_room]]
$room_data disconnect
$room_data connect $new_room
global_connect
puts "eco_rtl: writeback_room_reg/D now on [$new_room getName], from [$old_room getName] and seven new cells, cleared in reset by [$reset_term getName]"

# Delay the new term at the register. The writeback counter's registers are
# clocked about 150 ps before the room register at FF, so the new cells alone
# missed hold by 81 ps there after routing. New nets carry no parasitics
# here, which reads their hold slack low and their setup slack high, so
# setup must keep 100 ps.
set hold_cell HB4xp67_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set room_pin [get_pins writeback_room_reg/D]
set hold_location [list [expr {$room_x / double($dbu)}] [expr {$room_y / double($dbu)}]]
unset_dont_use $hold_cell
set hold_buffers 0
while {$hold_buffers < 4 && [get_property $room_pin slack_min] < 5 && [get_property $room_pin slack_max] > 100} {
  insert_buffer -buffer_cell $hold_cell -load_pins $room_pin -location $hold_location -buffer_name eco_wb_hold_$hold_buffers
  incr hold_buffers
}
set_dont_use $hold_cell
puts [format "eco_rtl: %d delay cells at writeback_room_reg/D, hold slack %.1f ps, setup slack %.1f ps before routing" \
  $hold_buffers [get_property $room_pin slack_min] [get_property $room_pin slack_max]]
if {[get_property $room_pin slack_min] < 5} {
  lappend flow_failures "writeback_room_reg/D keeps a hold slack under 5 ps before routing"
}

# Legalize the new cells alone. Every other cell is locked, so that its pins
# stay under the wires that the router left.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose -report_file $out_dir/reports/6_5_placement.txt} message]} {
  lappend flow_failures "check_placement: $message"
}

# Destroy the wires of every changed net and route those nets again. The
# slack is reported on the extraction after routing; estimating the changed
# nets of a database read from SPEF crashes the estimator here.
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  lappend rerouted $name
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_rtl: [llength $rerouted] nets to route again: $rerouted"
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/6_5_congestion.rpt

# Fill the empty sites before routing, as the routing stage does
set fill_cells {}
foreach flavor {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
set drc_report $out_dir/reports/6_5_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^violation type} [exec cat $drc_report]]
}
puts "eco_rtl: $violations routing violations left"
if {$violations} {
  lappend flow_failures "detailed routing left $violations violations, see $drc_report"
}

# Write the database before the antenna check and extraction, which both
# rewrite the wires
write_db $out_dir/6_5_eco_rtl.odb

# Check antennas, then report the design on its new routes
set antenna_nets [check_antennas -report_file $out_dir/reports/6_5_antennas.txt]
if {$antenna_nets} {
  lappend flow_failures "$antenna_nets nets break an antenna rule"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_5_eco_rtl.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_5_eco_rtl.spef
}
write_corner_slacks $out_dir/reports/6_5_slack.txt eco_rtl_after
report_checks -path_delay max -through [get_pins eco_wb_room/Y] -digits 1 > $out_dir/reports/6_5_room_path.txt
report_checks -path_delay min -through [get_pins eco_wb_room/Y] -digits 1 >> $out_dir/reports/6_5_room_path.txt
set output [open $out_dir/reports/6_5_summary.txt w]
puts $output "eco_rtl new cells 7"
puts $output "eco_rtl rerouted nets [llength $rerouted]"
puts $output "router violations $violations"
puts $output "antenna nets $antenna_nets"
close $output
finish_checks $out_dir/reports/6_5_checks.txt
