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

# Keep repeaters off the feedthrough between the stations and drive each bit
# with a stronger inverter. It runs 190 um on M7, where an INVx4 reaches the
# north station in about 180 ps of slew at SS and an INVx1 in 380 ps. Repair
# estimates every wire on an average layer instead, on which no driver meets
# the 320 ps limit, and it put a repeater on each bit in the channels. Nets
# with more than one load, such as the beat's valid bit that also enables
# the north station's clock gates, stay with repair.
set db [ord::get_db]
set strong [$db findMaster INVx4_ASAP7_75t_L]
set links 0
foreach inst [[[ord::get_db_block] findGroup south_station] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set group [[$load getInst] getGroup]
      if {$group ne "NULL" && [$group getName] eq "north_station" && [llength [$net getITerms]] == 2} {
        $net setDoNotTouch 1
        if {[string match INVx* [[$inst getMaster] getName]]} {
          $inst swapMaster $strong
        }
        incr links
        break
      }
    }
  }
}
puts "place: $links feedthrough nets kept free of repeaters"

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
detailed_placement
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
