# Global placement

source flow/open.tcl
source flow/checks.tcl
source flow/summary.tcl
read_db $out_dir/3_pdn.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl

# Insert taps and end caps, cutting rows around the macros
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 0.54
global_connect
check_grid

# Place cells by timing and congestion with the macros fixed
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
global_connect

# Check the placed design
check_constraints $out_dir/reports/4_check_setup.txt
check_macros
check_supply_pins

# Report timing at the slow corner, area and cells
estimate_parasitics -placement
write_summary $out_dir/reports/4_summary.txt place_global

write_db $out_dir/4_place_global.odb
finish_checks $out_dir/reports/4_checks.txt
