# Top grid: a third M8 and M9 strap in each space between the strap pairs,
# and the slice's supply pins as its current abstract gives them

# M8 and M9 carry no signal, so straps added there after routing touch no
# signal wire. The space between two pairs is 5.2 um; a 2 um strap in its
# middle keeps 1.6 um from both neighbours. The nets alternate from one
# space to the next, so each net gains half its M8 and M9 metal.
source flow/top_open.tcl
source flow/checks.tcl
read_db $out_dir/6_5_reroute.odb
source flow/top_grid.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The supply straps of a layer, as {low high from to net}: low and high
# across the strap, from and to along it
proc supply_straps {layer_name} {
  set result {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box getDX] > [$box getDY]} {
          lappend result [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $net]
        } else {
          lappend result [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $net]
        }
      }
    }
  }
  return [lsort -integer -index 0 [lsort -unique $result]]
}

# New straps in the middle of each space wide enough for a strap and 1.2 um
# on both sides
proc new_straps {straps width} {
  set result {}
  set space 0
  for {set index 1} {$index < [llength $straps]} {incr index} {
    set low [lindex $straps [expr {$index - 1}] 1]
    set high [lindex $straps $index 0]
    if {$high - $low < $width + 2400} continue
    set centre [expr {($low + $high) / 2}]
    set net [expr {$space % 2 ? "VSS" : "VDD"}]
    lassign [lindex $straps $index] - - from to
    lappend result [list [expr {$centre - $width / 2}] [expr {$centre + $width / 2}] $from $to $net]
    incr space
  }
  return $result
}

set m7_straps [supply_straps M7]
set m8_straps [supply_straps M8]
set m9_straps [supply_straps M9]
set width [expr {round($m8_width * $dbu)}]
set m8_new [new_straps $m8_straps $width]
set m9_new [new_straps $m9_straps $width]

# Vias of the kinds that the grid already uses from M7 to M8 and from M8 to
# M9, with the offset of their origin from the middle of their shape
proc grid_via {layer_below} {
  global via_offset
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne $layer_below} continue
      lassign [$box getViaXY] x y
      set via_offset($via) [list [expr {$x - ([$box xMin] + [$box xMax]) / 2}] [expr {$y - ([$box yMin] + [$box yMax]) / 2}]]
      return $via
    }
  }
  error "grid_straps: the grid has no via from $layer_below"
}
set via78 [grid_via M7]
set via89 [grid_via M8]

set swires [dict create]
foreach net {VDD VSS} {
  dict set swires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set m8_layer [$tech findLayer M8]
set m9_layer [$tech findLayer M9]
foreach strap $m8_new {
  lassign $strap low high from to net
  odb::dbSBox_create [dict get $swires $net] $m8_layer $from $low $to $high STRIPE
}
foreach strap $m9_new {
  lassign $strap low high from to net
  odb::dbSBox_create [dict get $swires $net] $m9_layer $low $from $high $to STRIPE
}

# Cut a via at each crossing of a net's straps, where both run across it
set vias 0
proc cross {swire via vertical horizontal} {
  global via_offset
  lassign $vertical x0 x1 vy0 vy1
  lassign $horizontal y0 y1 hx0 hx1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x <= $hx0 || $x >= $hx1 || $y <= $vy0 || $y >= $vy1} {
    return 0
  }
  lassign $via_offset($via) dx dy
  odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
  return 1
}
foreach strap $m8_new {
  set net [lindex $strap 4]
  foreach m7 $m7_straps {
    if {[lindex $m7 4] eq $net} {
      incr vias [cross [dict get $swires $net] $via78 $m7 $strap]
    }
  }
  foreach m9 [concat $m9_straps $m9_new] {
    if {[lindex $m9 4] eq $net} {
      incr vias [cross [dict get $swires $net] $via89 $m9 $strap]
    }
  }
}
foreach strap $m9_new {
  set net [lindex $strap 4]
  foreach m8 $m8_straps {
    if {[lindex $m8 4] eq $net} {
      incr vias [cross [dict get $swires $net] $via89 $strap $m8]
    }
  }
}
puts "grid_straps: [llength $m8_new] M8 and [llength $m9_new] M9 straps added with $vias vias ([$via78 getName], [$via89 getName])"

check_grid

# Write the bump sources again, on the M9 straps whose middle lies under a
# pad. The added straps lie at the pads' edges, half outside them, and get
# no source points.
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
        set middle [expr {($x0 + $x1) / 2}]
        if {$middle > $x - $bump_pad / 2 && $middle < $x + $bump_pad / 2} {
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
set output [open $out_dir/reports/6_6_power_sources.toml w]
puts $output "# Bump sources of the top grid, written by flow/top_grid_straps.tcl"
foreach net {VDD VSS} {
  puts $output "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $output
puts "grid_straps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"

# The database holds the slice's master as the floorplan read it, and a
# master's pins cannot be changed once read. Write the design as DEF and read
# it back, in a session of its own, on the LEFs with the slice's current
# abstract, whose strap pins are written as pieces (flow/abstract_lef.tcl).
write_def $out_dir/6_6_grid.def
set relink $out_dir/6_6_relink.tcl
set output [open $relink w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs [list $slice_lef]] {
  puts $output [list read_lef $lef]
}
puts $output [list read_def $out_dir/6_6_grid.def]
puts $output [list write_db $out_dir/6_6_grid.odb]
close $output
file delete $out_dir/6_6_grid.odb
exec openroad -no_init -exit $relink >@ stdout 2>@ stderr
if {![file exists $out_dir/6_6_grid.odb]} {
  error "grid_straps: $out_dir/6_6_grid.odb was not written"
}
finish_checks $out_dir/reports/6_6_checks.txt
