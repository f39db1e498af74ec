# Floorplan

source flow/open.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $out_dir/1_synth.v
link_design $design

# Size the core in whole sites and rows. A row's height of margin at the south
# and north edges keeps the outer rails whole and their vias in place.
set site_width 0.054
set row_height 0.27
set core_width [expr {floor($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width [expr {$core_height + 2 * $row_height}]] \
  -core_area [list 0 $row_height $core_width [expr {$core_height + $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl
