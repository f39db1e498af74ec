# Top clock trees

set corners {slow fast}
source flow/top_corners.tcl
source flow/checks.tcl
source flow/summary.tcl
source flow/top_regions.tcl
read_db $out_dir/5_place_detail.odb
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M6

# Detach the register files' and the slices' clock pins. A register file
# hangs on the register tree after it is built, and a slice gets a branch of
# its own, because its registers sit behind its own tree.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set macro_clock_pins {}
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net ni $clock_nets} continue
    if {[[$inst getMaster] getName] eq "aau_slice"} {
      lappend slice_clock_pins $iterm
    } else {
      lappend macro_clock_pins $iterm
    }
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] register-file and [llength $slice_clock_pins] slice clock pins detached"

# Build the trees of both clocks from BUFx12 class buffers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# Find the leaf nets of the ungated tree, below buffers alone
set leaves {}
set queue $clock_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    } elseif {[string match *DF* $name]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}

# Place a clock buffer beside a macro's clock pin, fed from the given net
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc hang_clock_pin {iterm parent prefix} {
  global block buffer_master dbu
  lassign [$iterm getAvgXY] found x y
  set macro [$iterm getInst]
  set name [string map {. _ / _} "[$macro getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_${prefix}_$name]
  set net [odb::dbNet_create $block clknet_${prefix}_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -2 : 1}]
  $buffer setLocation [expr {$x + $side * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName]/[[$iterm getMTerm] getName] clocked by [$buffer getName] from [$parent getName]"
}

# Find the net that feeds the leaf buffer nearest to a pin
proc nearest_leaf_parent {iterm} {
  global leaves
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  return [[$best findITerm A] getNet]
}

# Give each register-file clock pin a buffer of its own, fed from the parent
# of the nearest leaf of the ungated tree, so that the macro sees the
# registers' clock edge
foreach iterm $macro_clock_pins {
  hang_clock_pin $iterm [nearest_leaf_parent $iterm] macro
}

# Choose where each slice's clock pin is fed. It must see the edge earlier
# than the top's registers by the slice's own insertion delay at SS, so that
# the registers of both levels see it together. The pin gets a buffer of its
# own beside the tree net whose arrival comes nearest to that. The timer's
# graph is built by now, so the edits wait for a fresh session.
set clock_file [open $slice_dir/aau_slice_slow_clock.txt]
regexp {insertion_delay_ps ([0-9.]+)} [read $clock_file] -> slice_insertion
close $clock_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_clock [get_clocks core_clk]
set core_net [[$block findBTerm [get_full_name [lindex [get_property $core_clock sources] 0]]] getNet]

# Find the mean clock arrival at the top's own registers
set latency_sum 0.0
set register_count 0
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  set latency_sum [expr {$latency_sum + [get_property $pin arrival_max_rise]}]
  incr register_count
}
set register_latency [expr {$latency_sum / $register_count}]
set slice_target [expr {$register_latency - $slice_insertion}]
puts [format "cts: top registers at %.1f ps, slice insertion %.1f ps, slice pins wanted at %.1f ps" \
  $register_latency $slice_insertion $slice_target]

# List the ungated tree's nets with the arrival at their driver
set tree_nets [list [list $core_net 0.0 {*}[lrange [[$block findBTerm [$core_net getName]] getFirstPinLocation] 1 2]]]
set queue [list $core_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$output getMTerm] getName]] arrival_max_rise]
    lassign [$output getAvgXY] found x y
    lappend tree_nets [list [$output getNet] $arrival $x $y]
    lappend queue [$output getNet]
  }
}

# Take the nearest net among those within 20 ps of the best arrival. A
# buffer and its repeated wire to the slice count as 50 ps.
set feed_file [open $out_dir/reports/6_1_slice_feed.txt w]
foreach iterm $slice_clock_pins {
  set best_error ""
  foreach entry $tree_nets {
    set error [expr {abs([lindex $entry 1] + 50.0 - $slice_target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach entry $tree_nets {
    lassign $entry net arrival x y
    if {abs($arrival + 50.0 - $slice_target) > $best_error + 20.0} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  lassign $best parent arrival x y
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts $feed_file "$pin [$parent getName] $x $y"
  puts [format "cts: %s to be fed from %s (%.1f ps), %.1f um away" $pin [$parent getName] $arrival \
    [expr {$best_distance / double($dbu)}]]
}
close $feed_file

# Feed the input-port registers' branches earlier. Input delays count from
# the mean clock arrival of the registers, with no minimum delay outside, so
# a register that takes an input port over a short path must see the edge no
# later than that mean. The tree ends far from the ports, and their
# registers come last. A branch is a clock gate with the tree below it, or a
# leaf buffer of the ungated tree. A branch whose registers mostly miss hold
# on a path from a data input is fed from the nearest tree net that brings
# its edge earlier by the worst miss and 15 ps more, counting the delay of
# the repeated wire to it. As with the slices, the edits wait for a fresh
# session.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || $name in {core_rst_n fab_rst_n}} continue
  lappend data_inputs $port
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
set port_misses [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  # Key the register by its database name, which keeps the escapes that the
  # timer's names drop
  if {[catch {sta::sta_to_db_pin [get_property $path endpoint]} iterm] || $iterm eq "NULL"} continue
  set name [[$iterm getInst] getName]
  set slack [get_property $path slack]
  if {![dict exists $port_misses $name] || $slack < [dict get $port_misses $name]} {
    dict set port_misses $name $slack
  }
}
puts "cts: [dict size $port_misses] registers miss hold from a data input"

# The ungated tree's nets
set ungated [dict create]
foreach entry $tree_nets {
  dict set ungated [[lindex $entry 0] getName] [lindex $entry 1]
}

# The branch of a register: walk up its clock net through buffers to a
# clock gate, or to a buffer whose input is on the ungated tree. Returns the
# clock input pin of the branch.
proc branch_of {inst} {
  global ungated
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver findITerm CLK]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set input [$driver findITerm A]
    if {[dict exists $ungated [[$input getNet] getName]]} {
      return $input
    }
    set net [$input getNet]
  }
  return ""
}

# The registers below a branch's clock input
proc branch_registers {input} {
  set registers {}
  set queue [list [[$input getInst] getFirstOutput]]
  while {[llength $queue]} {
    set output [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        lappend queue [$inst getFirstOutput]
      } elseif {[string match *DF* $master]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# Group the missing registers by branch
set branches [dict create]
dict for {name slack} $port_misses {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set input [branch_of $inst]
  if {$input eq ""} continue
  dict lappend branches [list [[$input getInst] getName] [[$input getMTerm] getName]] $slack
}

# A repeated clock wire on M5 costs about 0.4 ps a micron at SS (a BUFx12f
# every 50 um or so), which counts into the arrival of a distant net
set wire_ps_per_um 0.4
set port_feed_file [open $out_dir/reports/6_1_port_feed.txt w]
set moved 0
set unmoved 0
set mixed 0
set mixed_misses 0
dict for {key slacks} $branches {
  lassign $key inst_name pin_name
  set input [[$block findInst $inst_name] findITerm $pin_name]
  set registers [llength [branch_registers $input]]
  set missing [llength $slacks]
  set worst [tcl::mathfunc::min {*}$slacks]
  if {2 * $missing < $registers} {
    incr mixed
    incr mixed_misses $missing
    continue
  }
  set input_net [$input getNet]
  set input_arrival [dict get $ungated [$input_net getName]]
  set wanted [expr {$input_arrival + $worst - 15.0}]
  lassign [$input getAvgXY] found input_x input_y
  set best ""
  foreach entry $tree_nets {
    lassign $entry candidate arrival x y
    if {$candidate eq $input_net} continue
    set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
    set arrival [expr {$arrival + $wire_ps_per_um * $distance / double($dbu)}]
    if {$arrival < $wanted - 25.0 || $arrival > $wanted} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    incr unmoved
    puts [format "cts: branch %s (%d of %d registers, worst %.1f ps) has no tree net near %.1f ps" \
      [join $key /] $missing $registers $worst $wanted]
    continue
  }
  lassign $best parent arrival
  puts $port_feed_file [list $inst_name $pin_name [$parent getName]]
  puts [format "cts: branch %s (%d of %d registers, worst %.1f ps) to be fed from %s (%.1f ps for %.1f ps), %.1f um away" \
    [join $key /] $missing $registers $worst [$parent getName] $arrival $input_arrival \
    [expr {$best_distance / double($dbu)}]]
  incr moved
}
close $port_feed_file
puts "cts: $moved port-register branches to be fed earlier, $unmoved without a nearer net"
puts "cts: $mixed branches left alone, where $mixed_misses registers miss among more that do not"

write_db $out_dir/6_1_tree.odb
