# Top floorplan

source flow/top_open.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $slice_lef]] {
  read_lef $lef
}
read_verilog $out_dir/1_synth.v
link_design $design

# Stack the slices with the strips and channels in whole rows, and make the
# outline 1.4 times as wide as high, with a row's height of margin at the
# south and north edges as in the slice
set site_width 0.054
set row_height 0.27
set slice_master [[ord::get_db] findMaster aau_slice]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_rows [expr {round(double([$slice_master getHeight]) / $dbu / $row_height)}]
set core_rows [expr {2 * $::env(STRIP_ROWS) + 4 * $slice_rows + 3 * $::env(CHANNEL_ROWS)}]
set die_height [expr {($core_rows + 2) * $row_height}]
set die_width [expr {round($::env(ASPECT) * $die_height / $site_width) * $site_width}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: outline %.3f x %.3f um from %d rows" $die_width $die_height $core_rows]
