# Post-route ECO

# Read every corner's views, with the slice views at the top
set corners {slow typical fast}
set top [info exists ::env(SLICE_DIR)]
if {$top} {
  source flow/top_corners.tcl
  source flow/top_regions.tcl
} else {
  source flow/corners.tcl
}
source flow/checks.tcl
source flow/summary.tcl

# Stage names. A second round on the slice starts from its last ECO.
set input_stage [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_3_route_detail"}]
set output_stage [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_4_eco"}]
set step [string range $output_stage 0 2]
file delete $out_dir/reports/${step}_slack.txt

# Extract the routed database in a session of its own. Extraction rewrites
# the wires that it reads and drops the router's patches, so this session
# must not extract before it has written its own database.
set routed_spef $out_dir/$input_stage.spef
set extract_script $out_dir/${step}_extract.tcl
set output [open $extract_script w]
puts $output [list read_db $out_dir/$input_stage.odb]
puts $output [list define_process_corner -ext_model_index 0 X]
puts $output [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
puts $output [list write_spef $routed_spef]
close $output
file delete $routed_spef
puts "eco: extracting $out_dir/$input_stage.odb"
exec openroad -no_init -exit $extract_script >@ stdout 2>@ stderr

# Read the routed design with its parasitics at every corner. The database
# keeps the routing layers of the stage that routed it.
read_db $out_dir/$input_stage.odb
set ::clock_tree_built 1
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner $corners {
  read_spef -corner $corner $routed_spef
}
set block [ord::get_db_block]

# List register clock pins whose slew at the typical corner exceeds a
# limit, each with its slew
proc slow_clock_pins {limit} {
  set scene [sta::find_scene typical]
  set result {}
  foreach pin [all_registers -clock_pins] {
    set slew 0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 1])}]
      }
    }
    if {$slew > $limit} {
      lappend result [list [sta::sta_to_db_pin $pin] $slew]
    }
  }
  return $result
}

# Write the electrical violators and the slow clock pins
proc write_electrical {report_file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_file
  set output [open $report_file a]
  set pins [slow_clock_pins 60]
  puts $output "register clock pins over 60 ps at typical: [llength $pins]"
  foreach pin $pins {
    lassign $pin iterm slew
    puts $output "  [$iterm getName] $slew ps on [[$iterm getNet] getName]"
  }
  close $output
  set violators [regexp -all -line {VIOLATED} [exec cat $report_file]]
  puts "eco: $violators slew, capacitance or fanout violators, [llength $pins] register clock pins over 60 ps"
}

# Describe a master by its size and pin boxes, which a swap of threshold
# voltage keeps
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![info exists footprints($name)]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set box [$mterm getBBox]
      lappend pins [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set footprints($name) [list [$master getWidth] [$master getHeight] $pins]
  }
  return $footprints($name)
}

# Describe the pins of a net, with each cell's footprint and place
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Estimate the parasitics of every net whose pins changed or moved from its
# placement. Such a net is routed again, so its extracted parasitics no
# longer hold, and the repairs leave them in place.
proc estimate_changed_nets {} {
  global signatures
  est::set_parasitics_src placement
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    est::estimate_parasitic_net [get_nets $name]
    incr count
  }
  puts "eco: parasitics of $count changed nets estimated"
}

# Report the design before the changes
write_corner_slacks $out_dir/reports/${step}_slack.txt eco_before
write_electrical $out_dir/reports/${step}_electrical_before.txt

# Note every net and cell before the changes
set signatures [dict create]
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [footprint [$inst getMaster]]
}

# Remove the fill and start incremental routing. The top's global router
# gets M8 with every track held back, as in its global-route stage, or it
# would close M7 over the slices and move the feedthrough off it.
remove_fillers
if {$top} {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M6 0.10
  set_global_routing_layer_adjustment M7 0.05
  set_global_routing_layer_adjustment M8 1.0
}
global_route -start_incremental

# Give the slow register clock pins of each clock net a buffer among them.
# Their slew comes from the wire, not from the driver, so a larger driver
# would not help. 55 ps leaves 5 ps to sign-off's limit for the routes that
# follow. Clock gates are left alone, because a buffer there delays every
# register behind the gate and costs hold buffers.
set clock_buffer BUFx12f_ASAP7_75t_L
set slow_pins [dict create]
foreach pin [slow_clock_pins 55] {
  set iterm [lindex $pin 0]
  dict lappend slow_pins [[$iterm getNet] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {net_name iterms} $slow_pins {
  set pins {}
  set x 0
  set y 0
  foreach iterm $iterms {
    lappend pins [get_pins [$iterm getName]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [expr {double($x) / [llength $iterms] / $dbu}] [expr {double($y) / [llength $iterms] / $dbu}]]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location $location \
    -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
  set net [[lindex $iterms 0] getNet]
  $net setSigType CLOCK
  puts "eco: [llength $iterms] pins of $net_name moved to [$net getName]"
  incr index
}
estimate_changed_nets

# Repair slew and capacitance
repair_design -slew_margin 10 -cap_margin 10
estimate_changed_nets

# Buffer the driver of every signal net whose extracted wire still breaks a
# slew limit. repair_design judges a net by its estimated wire, which on a
# detoured route can be a third of the extracted one. Clock nets are left
# out: a buffer between a trunk buffer and its leaf buffers slows and delays
# every register below them, and the clock pins got their buffers above.
set wire_buffer BUFx6f_ASAP7_75t_L
tee -variable slew_report -quiet [list report_check_types -max_slew -violators]
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
    if {[lsearch -exact $slow_nets $net] < 0} {
      lappend slow_nets $net
    }
  }
}
set index 0
foreach net $slow_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {![llength $driver]} continue
  set location [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2]
  set location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
  insert_buffer -buffer_cell $wire_buffer -net $net -location $location -buffer_name eco_slewbuf_$index
  puts "eco: [get_full_name $driver] buffered for slew"
  incr index
}
estimate_changed_nets

# Repair setup, then hold, at every corner, with scan enable free so that
# shift paths get hold repair too. The kit's hold buffers are freed for the
# hold repair alone.
unset_case_analysis [get_ports scan_en]
if {$top} {
  repair_timing -setup -setup_margin 20 -repair_tns 0 -max_passes 5 -max_iterations 100 \
    -sequence "unbuffer,vt_swap,sizeup" -skip_last_gasp
} else {
  repair_timing -setup -setup_margin 20 -repair_tns 100
}
estimate_changed_nets
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -verbose

# Delay each feedthrough link that still breaks hold at its north register,
# where the tree clocks the north station later than the south one. Repair
# skips the links, which are kept free of repeaters, and a hold buffer beside
# the register leaves the long wire with one load. One buffer adds about
# 100 ps at FF, and the links keep over 150 ps of setup slack.
if {$top} {
  est::set_parasitics_src placement
  set link_buffers 0
  foreach inst [[$block findGroup north_station] getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL" || ![[$data getNet] isDoNotTouch]} continue
    set pin [get_pins [$data getName]]
    for {set count 0} {$count < 3 && [get_property $pin slack_min] < 5 && [get_property $pin slack_max] > 150} {incr count} {
      set net [$data getNet]
      set keep [$net isDoNotTouch]
      $net setDoNotTouch 0
      lassign [$data getAvgXY] found x y
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_link_hold_$link_buffers
      $net setDoNotTouch $keep
      est::estimate_parasitic_net [get_nets [$net getName]]
      est::estimate_parasitic_net [get_nets -of_objects $pin]
      incr link_buffers
    }
  }
  puts "eco: $link_buffers hold buffers on feedthrough links"
}
set_dont_use $hold_cells
estimate_changed_nets
set_case_analysis 0 [get_ports scan_en]
write_corner_slacks $out_dir/reports/${step}_slack.txt eco_repaired

# Legalize new and resized cells alone. Every other cell is locked, so that
# its pins stay under the wires that the router left, and a cell that only
# changed its threshold voltage keeps its wires.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [footprint [$inst getMaster]]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $changed new or resized cells"
if {$top} {
  move_off_slices
  join_fences
  pad_pin_edges
}
detailed_placement
if {$top} {
  unpad_pin_edges
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_changed_nets
write_corner_slacks $out_dir/reports/${step}_slack.txt eco_legalized
if {[catch {check_placement -verbose -report_file $out_dir/reports/${step}_placement.txt} message]} {
  lappend flow_failures "check_placement: $message"
}

# Destroy the wires of every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets to route again"

# Route the changed nets globally, then in detail on the detailed router's
# layers
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $out_dir/reports/${step}_congestion.rpt

# Fill the empty sites before routing, so that the router sees the rails of
# the fill and decap cells. Each flavor needs its own fill beside its cells.
set fill_cells {}
foreach flavor {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
if {$top} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Route in detail. A pin beside a new cell can lose its access point and
# stop the router (DRT-1231), on a net that was not changed, so that net's
# wires are destroyed as well and the router runs again.
# DROUTE_END_ITER, when set, bounds the router's passes, as in the routing
# stage.
set drc_report $out_dir/reports/${step}_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
  puts "eco: at most $::env(DROUTE_END_ITER) passes"
}
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || ![llength $blocked]} {
    error $message
  }
  foreach {line pin_name} $blocked {
    set net [[$block findITerm $pin_name] getNet]
    puts "eco: $pin_name has no access point, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Count what the router left. The top keeps its database with leftovers, as
# its routing stage does, so that the final stage and sign-off's routing
# check list them.
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^violation type} [exec cat $drc_report]]
}
puts "eco: $violations routing violations left"
if {$violations && !$top} {
  lappend flow_failures "detailed routing left $violations violations, see $drc_report"
}

# Write the database before the antenna check and extraction, which both
# rewrite the wires
write_db $out_dir/$output_stage.odb

# Check antennas on the new routes
set antenna_nets [check_antennas -report_file $out_dir/reports/${step}_antennas.txt]
if {$antenna_nets} {
  lappend flow_failures "$antenna_nets nets break an antenna rule"
}

# Report the design on its new routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$output_stage.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/$output_stage.spef
}
write_corner_slacks $out_dir/reports/${step}_slack.txt eco_after
write_electrical $out_dir/reports/${step}_electrical.txt
write_summary $out_dir/reports/${step}_summary.txt eco
set output [open $out_dir/reports/${step}_summary.txt a]
puts $output "eco changed cells $changed"
puts $output "eco rerouted nets [llength $rerouted]"
puts $output "router violations $violations"
puts $output "antenna nets $antenna_nets"
close $output

finish_checks $out_dir/reports/${step}_checks.txt
