# Top: route again the nets that the repair stage's router left in violation

# The nets that the router's report names lose their wires. Links among them
# get new guides from flow/top_link_guides.tcl, which spreads their M7
# columns by the tracks that the other links already take; the other nets
# keep the guides that the database holds. Every other wire stays.
source flow/top_open.tcl
source flow/checks.tcl
source flow/top_link_guides.tcl
read_db $out_dir/6_4_eco.odb
set block [ord::get_db_block]

# Signal nets named in the router's report
set report_file $out_dir/reports/6_4_route_drc.rpt
if {![file exists $report_file]} {
  error "reroute: no router report $report_file"
}
set names [dict create]
foreach {match name} [regexp -all -inline -line {net:(\S+)} [exec cat $report_file]] {
  dict set names $name 1
}
set nets {}
set links {}
dict for {name value} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {[string match ft_link_repeater* [[$iterm getInst] getName]]} {
      lappend links $name
      break
    }
  }
}
set links [lsort -unique $links]
puts "reroute: [llength $nets] signal nets in the report, [llength $links] of them links"

# New guides for the links, then no wires for any of the nets
straighten_link_guides $links
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route in detail on the routing stage's layers. A pin whose access point a
# neighbour's new wire takes stops the router (DRT-1231): that net loses its
# wires too, and the router runs again. ECO_END_ITER bounds the passes.
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report $out_dir/reports/6_5_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
  puts "reroute: at most $::env(DROUTE_END_ITER) passes"
}
for {set attempt 1} {1} {incr attempt} {
  file delete $drc_report
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || ![llength $blocked]} {
    error $message
  }
  foreach {line pin_name} $blocked {
    set net [[$block findITerm $pin_name] getNet]
    puts "reroute: $pin_name has no access point, routing [$net getName] again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^violation type} [exec cat $drc_report]]
}
puts "reroute: $violations routing violations left"
write_db $out_dir/6_5_reroute.odb

set antenna_nets [check_antennas -report_file $out_dir/reports/6_5_antennas.txt]
if {$antenna_nets} {
  lappend flow_failures "$antenna_nets nets break an antenna rule"
}
finish_checks $out_dir/reports/6_5_checks.txt
