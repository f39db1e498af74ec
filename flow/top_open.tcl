# Session setup for top stages

source flow/open.tcl

# Read the slice's slow view and its abstract
set slice_dir $::env(SLICE_DIR)
read_liberty $slice_dir/aau_slice_slow.lib
set slice_lef $slice_dir/aau_slice.lef
