# Flat timing of aau_top and its slices

source flow/kit.tcl
suppress_msg 1212
fconfigure stdout -buffering line

# Stop the session with a failing exit status
proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

# Name the level of a pin or instance: a slice instance or the top
proc level_of {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> instance]} {
    return $instance
  }
  return top
}

# Check the inputs
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file [dict get {func flow/aau_top.sdc shift flow/aau_top.shift.sdc} $mode]
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set report_file $::env(REPORT_FILE)
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc_file] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
puts "flat: $mode mode at $corner"

# Check that the SDC carries the uncertainty and the OCV derates
set input [open $sdc_file]
set sdc_text [read $input]
close $input
set register_files {[get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]}
foreach setting [list \
  {set_clock_uncertainty -setup 30 [get_clocks core_clk]} \
  {set_clock_uncertainty -hold 10 [get_clocks core_clk]} \
  {set_timing_derate -early -cell_delay 0.95} \
  {set_timing_derate -late -cell_delay 1.05} \
  {set_timing_derate -early -net_delay 0.95} \
  {set_timing_derate -late -net_delay 1.05} \
  "set_timing_derate -early -cell_delay 0.90 $register_files" \
  "set_timing_derate -late -cell_delay 1.10 $register_files"] {
  if {[string first $setting $sdc_text] < 0} {
    fail "$sdc_file lacks '$setting'"
  }
}

# Read the corner's cells, then the register files' typical view
set start_time [clock seconds]
foreach lib [concat [kit_liberty $corner] $macro_liberty] {
  read_liberty $lib
}

# Link both netlists
read_verilog $top_netlist
read_verilog $slice_netlist
link_design aau_top
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the aau_slice netlist"
  }
}

# Check that only taps, fillers and decaps lack a timing view. The linker
# turns any other unknown cell into an empty box with a warning, which would
# drop its paths without a trace.
set physical_only {^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(L|R|SL)$}
set unknown {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  set reference [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp $physical_only $reference]} {
    dict incr unknown $reference
  }
}
if {[dict size $unknown]} {
  fail "cells without a timing view: $unknown"
}
puts "flat: linked $leaf_count cells in [expr {[clock seconds] - $start_time}] s"

# Read the top's parasitics, then the slice's once for each instance
read_spef $top_spef
foreach instance $slices {
  read_spef -path $instance $slice_spef
}

# Fail on any net that has loads but no parasitics. A driver without loads,
# such as a tree's dummy load or an unused macro output, has no wire to
# annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    lappend unannotated "$name (partial)"
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver] || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets without parasitics, first [lrange $unannotated 0 9]"
}
puts "flat: parasitics on every loaded net, [expr {[clock seconds] - $start_time}] s"

# Propagate the clocks before the SDC sets the port budgets, which it counts
# from the mean clock arrival only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "flat: constraints read, [expr {[clock seconds] - $start_time}] s"

# Summarize setup and hold. A path search frees the paths of the one before,
# so each list is read out before the next search.
set boundary_pins [get_pins [lmap instance $slices {string cat $instance /*}]]
set results {}
set path_tables {}
set path_reports {}
foreach kind {setup hold} {
  set side [dict get {setup max hold min} $kind]

  # List the worst paths with the levels they pass
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no constrained $kind path"
  }
  set ends [lrange $ends 0 4]
  dict set results $kind wns [get_property [lindex $ends 0] slack]
  set rows {}
  foreach end $ends {
    set levels {}
    foreach point [get_property $end points] {
      set level [level_of [get_full_name [get_property $point pin]]]
      if {$level ne [lindex $levels end]} {
        lappend levels $level
      }
    }
    lappend rows [list [format %.1f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [join $levels " > "] [expr {[llength [lsort -unique $levels]] > 1 ? "yes" : "no"}]]
  }
  dict set path_tables $kind $rows
  sta::redirect_string_begin
  sta::report_path_ends $ends
  dict set path_reports $kind [sta::redirect_string_end]
  dict set results $kind tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]

  # Count failing endpoints
  set failing {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      dict set failing [get_full_name [get_property $end endpoint]] 1
    }
  }
  dict set results $kind failing [dict size $failing]

  # Find the worst path through a slice boundary
  set crossing [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 1 -sort_by_slack]
  dict set results $kind crossing [expr {[llength $crossing] ? [format %.1f [get_property [lindex $crossing 0] slack]] : "none"}]
  puts [format "flat: %s wns %.1f ps, tns %.1f ps, %d failing endpoints, worst through a slice boundary %s ps" \
    $kind [dict get $results $kind wns] [dict get $results $kind tns] [dict get $results $kind failing] \
    [dict get $results $kind crossing]]
}

# Find unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained_text [sta::redirect_string_end]
set unconstrained 0
if {[string trim $unconstrained_text] ne "" &&
    ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $unconstrained_text -> unconstrained]} {
  fail "check_setup report not read: [lindex [split [string trim $unconstrained_text] "\n"] 0]"
}
puts "flat: $unconstrained unconstrained endpoints"

# Judge every slack and every endpoint at this corner
set verdict PASS
foreach kind {setup hold} {
  if {[dict get $results $kind wns] < 0} {
    set verdict FAIL
    puts "flat: FAIL on $kind slack of [format %.1f [dict get $results $kind wns]] ps"
  }
}
if {$unconstrained} {
  set verdict FAIL
  puts "flat: FAIL on $unconstrained unconstrained endpoints"
}

# Write the report
set output [open $report_file w]
puts $output "Flat timing of aau_top, $mode mode, $corner corner"
puts $output ""
puts $output "top netlist     $top_netlist"
puts $output "top parasitics  $top_spef"
puts $output "slice netlist   $slice_netlist"
puts $output "slice parasitics $slice_spef (read for [join $slices {, }])"
puts $output "constraints     $sdc_file"
puts $output "cells           $leaf_count"
puts $output ""
puts $output [format "%-6s %10s %12s %8s %14s" check "wns (ps)" "tns (ps)" failing "boundary (ps)"]
foreach kind {setup hold} {
  puts $output [format "%-6s %10.1f %12.1f %8d %14s" $kind [dict get $results $kind wns] \
    [dict get $results $kind tns] [dict get $results $kind failing] [dict get $results $kind crossing]]
}
puts $output ""
puts $output "unconstrained endpoints $unconstrained"
puts $output "unannotated loaded nets 0"
puts $output "verdict $verdict"
foreach kind {setup hold} {
  puts $output ""
  puts $output "Worst $kind paths (slack ps, start, end, levels, crosses a boundary)"
  foreach row [dict get $path_tables $kind] {
    puts $output "  [join $row {  }]"
  }
}
puts $output ""
puts $output "summary $mode $corner [format %.1f [dict get $results setup wns]] [format %.1f [dict get $results setup tns]]\
  [dict get $results setup failing] [format %.1f [dict get $results hold wns]] [format %.1f [dict get $results hold tns]]\
  [dict get $results hold failing] $unconstrained $verdict"
puts $output ""
if {$unconstrained} {
  puts $output [string trim $unconstrained_text]
  puts $output ""
}
close $output

# Append the worst paths in full
set output [open $report_file a]
foreach kind {setup hold} {
  puts $output [dict get $path_reports $kind]
}
close $output

# Report the clock arrivals of both levels from the functional mode
if {[info exists ::env(CLOCK_FILE)]} {
  source flow/flat_clocks.tcl
}

puts "flat: $mode $corner $verdict, report in $report_file, [expr {[clock seconds] - $start_time}] s"
