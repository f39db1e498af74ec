# Top grid pitches and offsets

# Find the slices and the edges of the east margin and channels in um
set grid_block [ord::get_db_block]
set grid_dbu [$grid_block getDbUnitsPerMicron]
set grid_core [$grid_block getCoreArea]
set grid_die [$grid_block getDieArea]
set core_x0 [expr {double([$grid_core xMin]) / $grid_dbu}]
set core_y0 [expr {double([$grid_core yMin]) / $grid_dbu}]
set slice_boxes {}
foreach inst [$grid_block getInsts] {
  if {[[$inst getMaster] getName] eq "aau_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [expr {double([$box xMin]) / $grid_dbu}] [expr {double([$box yMin]) / $grid_dbu}] \
      [expr {double([$box xMax]) / $grid_dbu}] [expr {double([$box yMax]) / $grid_dbu}]]
  }
}
if {[llength $slice_boxes] != 4} {
  error "grid: expected 4 slices, found [llength $slice_boxes]"
}
set slice_boxes [lsort -real -index 1 $slice_boxes]
set margin_centre [expr {([lindex $slice_boxes 0 2] + double([$grid_die xMax]) / $grid_dbu) / 2}]
set middle_channel [expr {([lindex $slice_boxes 1 3] + [lindex $slice_boxes 2 1]) / 2}]

# Place a strap pair centred on a line, with the first strap's centre on a
# track when a track grid is given, and return the offset from the core
# edge. The grid takes an offset as the centre of the first strap.
proc pair_offset {centre width spacing pitch edge {track_offset ""} {track_pitch ""}} {
  set first [expr {$centre - ($width + $spacing) / 2}]
  if {$track_pitch ne ""} {
    set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  }
  set offset [expr {fmod($first - $edge, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.4f $offset]
}

# M5 straps as in the slice, with one pair over the east margin's rows
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset [pair_offset $margin_centre $m5_width $m5_spacing $m5_pitch $core_x0]

# M6 straps as in the slice, with a pair in the middle channel. The slice
# pitch is no multiple of 5.4, so the outer channels get their pair about
# 0.26 um off centre.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset [pair_offset $middle_channel $m6_width $m6_spacing $m6_pitch $core_y0]

# M7 pairs every 8 um on tracks, one over the east margin. The pair takes
# 1.57 um, which leaves 100 tracks in every 8 um for the feedthrough.
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch 8.0
set m7_offset [pair_offset $margin_centre $m7_width $m7_spacing $m7_pitch $core_x0 0.016 0.064]

# Bumps on a 30 um grid from 20 um, as many columns and rows as have their
# whole pad on the die. With the slices' current counted, a 40 um grid lost
# about 2% of the supply between the bumps and the M9 straps alone.
set bump_pitch 30.0
set bump_first 20.0
set bump_pad 10.0
set die_width [expr {double([$grid_die dx]) / $grid_dbu}]
set die_height [expr {double([$grid_die dy]) / $grid_dbu}]
set bump_columns [expr {int(($die_width - $bump_first - $bump_pad / 2) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - $bump_first - $bump_pad / 2) / $bump_pitch) + 1}]

# M8 and M9 pairs every 10 um, one centred on each bump row and column and
# one between. With the slices' current counted, pairs of 1.6 um straps
# every 20 um dropped 5.9% on VDD over the slices, most of it along M8 and
# M9 between the bumps. The kit allows straps of 2 um at most there.
set m8_width 2.0
set m8_spacing 0.8
set m8_pitch 10.0
set m8_offset [pair_offset $bump_first $m8_width $m8_spacing $m8_pitch $core_y0]
set m9_width 2.0
set m9_spacing 0.8
set m9_pitch 10.0
set m9_offset [pair_offset $bump_first $m9_width $m9_spacing $m9_pitch $core_x0]
