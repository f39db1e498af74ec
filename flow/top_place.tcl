# Top global placement

source flow/top_open.tcl
source flow/checks.tcl
source flow/summary.tcl
source flow/top_regions.tcl
read_db $out_dir/3_pdn.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Insert taps and end caps, with the halo that the floorplan cut the rows by
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 0.54
global_connect
check_grid

# Give each fence the taps inside it
join_fences

# Place cells by timing and congestion with the slices and macros fixed.
# The column is dense, so cells get no padding. The timing passes keep none
# of their buffers, which join no fence and were placed in the strips and
# channels, far from their nets; repair after placement buffers instead.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -density $::env(PLACE_DENSITY)
global_connect

# Check the placed design
check_constraints $out_dir/reports/4_check_setup.txt
check_macros
check_supply_pins

# Report timing at the slow corner, area, cells and regions
estimate_parasitics -placement
write_summary $out_dir/reports/4_summary.txt place_global
write_region_summary $out_dir/reports/4_regions.txt

write_db $out_dir/4_place_global.odb
finish_checks $out_dir/reports/4_checks.txt
