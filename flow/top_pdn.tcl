# Top power grid

source flow/top_open.tcl
source flow/checks.tcl
read_db $out_dir/2_scan.odb
source flow/top_grid.tcl

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid as in the slice, then M7 over everything and the M8
# and M9 mesh for the bumps, with its pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts above M6, since the default via arrays break the via
# spacing rules there
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 strap pins from the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells aau_slice -orient R0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Strap the register files, whose supply rails run on M4
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# Draw the grid
pdngen

# Keep the supply pins on the M9 straps alone. pdngen also makes pins of the
# rail and strap ends at the die edge, which the bumps never join.
foreach net {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# Check that every slice strap pin and every register file is reached
check_supply_pins
check_grid

# Write the bump sources for IR analysis: on each bump's net, points every
# micron along each M9 strap under its pad, since the pad joins the strap
# over its whole length
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sources {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_first + $column * $bump_pitch}]
    set y [expr {$bump_first + $row * $bump_pitch}]
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set x0 [expr {double([$box xMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        if {$x1 > $x - $bump_pad / 2 && $x0 < $x + $bump_pad / 2} {
          for {set step 0} {$step <= $bump_pad} {incr step} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] [expr {$y - $bump_pad / 2 + $step}]]
          }
        }
      }
    }
    if {![llength $points]} {
      lappend flow_failures "no $net M9 strap under the bump at ($x, $y)"
    }
    dict lappend sources $net {*}$points
  }
}
set output [open $out_dir/reports/3_power_sources.toml w]
puts $output "# Bump sources of the top grid, written by flow/top_pdn.tcl"
foreach net {VDD VSS} {
  puts $output "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $output
puts "pdn: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"

write_db $out_dir/3_pdn.odb
finish_checks $out_dir/reports/3_checks.txt
