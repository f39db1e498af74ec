# Top repair and detailed placement

source flow/top_open.tcl
source flow/checks.tcl
source flow/summary.tcl
source flow/top_regions.tcl
read_db $out_dir/4_stitch.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Buffer ports, scan enable too, which buffer_ports skips under case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_en] -filter "direction == input"]]} {
  insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name input_scan_en
}

# Split the tie cells that synthesis shared, eight loads to a tie
repair_tie_fanout -separation 5 -max_fanout 8 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 -max_fanout 8 TIEHIx1_ASAP7_75t_L/H

# Drive each feedthrough bit between the stations with a stronger inverter
# and one repeater in a channel, then keep repair off both halves.
# A link runs about 210 um on M7, and with an INVx4 alone half of them broke
# the 320 ps slew limit at the north station after routing, because the
# wire, not the driver, sets the slew (runs/top_third_pass.rst). Repair
# estimates every wire on an average layer instead and would put a repeater
# on each bit wherever it chose. Nets with more than one load, such as the
# beat's valid bit that also enables the north station's clock gates, stay
# with repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set strong [$db findMaster INVx4_ASAP7_75t_L]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aau_slice"} {
    lappend slice_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
set link_loads {}
foreach inst [[$block findGroup south_station] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach load [$net getITerms] {
      set group [[$load getInst] getGroup]
      if {$group ne "NULL" && [$group getName] eq "north_station"} {
        if {[string match INVx* [[$inst getMaster] getName]]} {
          $inst swapMaster $strong
        }
        lappend link_loads $load
        break
      }
    }
  }
}

# Insert the repeaters in bit order, 0.22 um apart over a span that ends at
# the band's east edge, and deal them in turn to the three channels. Over
# the slices the links have M7 alone, where the global router counts three
# tracks in each 0.57 um between the band's strap pairs, and a channel holds
# few tracks for the links' jogs to their repeaters beside its strap pair.
# With every repeater in the middle channel under its north register, inside
# the 80 um band, the global route overflowed by 19,028 over the slices next
# to that channel; spread over 119.5 um of the middle channel, by 6,295.
set link_loads [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} $link_loads]
set channels {}
for {set index 0} {$index < 3} {incr index} {
  lappend channels [expr {([lindex $slice_boxes $index 1] + [lindex $slice_boxes [expr {$index + 1}] 0]) / 2}]
}
set band_east [[lindex [[$block findRegion north_station] getBoundaries] 0] xMax]
set link_pitch [expr {round(0.22 * $dbu)}]
set span_west [expr {$band_east - $link_pitch * [llength $link_loads]}]
set links 0
foreach load $link_loads {
  set pin [get_pins [$load getName]]
  set x [expr {$span_west + $link_pitch * $links + $link_pitch / 2}]
  set y [lindex $channels [expr {$links % 3}]]
  set repeater [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin -buffer_name ft_link_repeater \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set repeater [$block findInst [get_full_name $repeater]]
  [[$repeater findITerm A] getNet] setDoNotTouch 1
  [[$repeater findITerm Y] getNet] setDoNotTouch 1
  incr links
}
puts [format "place: %d feedthrough links repeated in three channels from x %.3f to %.3f um and kept free of other repeaters" \
  $links [expr {$span_west / double($dbu)}] [expr {$band_east / double($dbu)}]]

# Repair slew, capacitance, fanout and long wires, with scan enable freed
# for the repair and then held at the functional SDC's 0 again
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair the worst setup paths, which start at scan registers of the
# smallest drive with twenty loads, in bounded passes
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_passes 5 -max_repairs_per_pass 200 \
  -skip_gate_cloning -skip_pin_swap

# Move new buffers off the slices, give each fence the new buffers inside
# it, then legalize
move_off_slices
join_fences
pad_pin_edges
detailed_placement
unpad_pin_edges
optimize_mirroring
global_connect

# Check the legal placement
if {[catch {check_placement -verbose -report_file $out_dir/reports/5_placement.txt} message]} {
  lappend flow_failures "check_placement: $message"
}
estimate_parasitics -placement
check_constraints $out_dir/reports/5_check_setup.txt
check_macros
check_supply_pins
check_grid

# Report timing at the slow corner, area, cells and regions
write_summary $out_dir/reports/5_summary.txt place_detail
write_region_summary $out_dir/reports/5_regions.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out_dir/reports/5_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/reports/5_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/5_electrical.txt
tee -file $out_dir/reports/5_area.txt -quiet {report_design_area}

# Draw the placement without the supply nets
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/reports/5_place_detail.png

write_db $out_dir/5_place_detail.odb
finish_checks $out_dir/reports/5_checks.txt
