# Flow checks

set flow_failures {}

# Read an SDC and note every object query that matches nothing. The queries
# are wrapped for the read, because a filter that leaves nothing draws no
# warning from the timer.
proc read_constraints {sdc_file} {
  global flow_failures
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::flow_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::flow_COMMAND {*}$args]
      if {![llength $result]} {
        lappend ::sdc_misses "COMMAND $args"
      }
      return $result
    }]
  }
  set status [catch {tee -variable sdc_log -quiet [list read_sdc $sdc_file]} message]
  foreach command $queries {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$status} {
    error $message
  }
  foreach line [split $sdc_log "\n"] {
    if {[string match "*WARNING*" $line] || [string match "*ERROR*" $line]} {
      lappend ::sdc_misses $line
    }
  }
  foreach miss $::sdc_misses {
    lappend flow_failures "constraint matches nothing: $miss"
  }
  puts "checks: [llength $::sdc_misses] empty queries or warnings in $sdc_file"
}

# Note unconstrained endpoints, unclocked registers and loops
proc check_constraints {report_file} {
  global flow_failures
  tee -variable setup_log -quiet {check_setup -verbose}
  set output [open $report_file w]
  puts $output $setup_log
  close $output
  foreach line [split $setup_log "\n"] {
    if {[string match "Warning*" $line]} {
      lappend flow_failures "check_setup: [string trim $line]"
    }
  }
  puts "checks: check_setup [expr {[string trim $setup_log] eq "" ? "is clean" : "has findings"}]"
}

# Note macros that are unplaced, outside the core, off the site grid, in an
# orientation whose pins face no lane, or on top of each other
proc check_macros {} {
  global flow_failures
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend flow_failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend flow_failures "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      lappend flow_failures "macro $name is off the site grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend flow_failures "macro $name is in orientation [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other getName] > $name &&
          [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend flow_failures "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "checks: [llength $macros] macros checked"
}

# Note supply pins left off their nets
proc check_supply_pins {} {
  global flow_failures
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 20} {
          lappend flow_failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$loose > 20} {
    lappend flow_failures "... and [expr {$loose - 20}] more supply pins off their nets"
  }
  puts "checks: $loose supply pins off their nets"
}

# Note grid shapes and placed instances that the grid does not reach. Cells
# off their rows count too, so run this on legal placements only.
proc check_grid {} {
  global flow_failures
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend flow_failures "check_power_grid $net: $message"
    }
  }
}

# Stop with every finding listed
proc finish_checks {report_file} {
  global flow_failures
  set output [open $report_file w]
  foreach failure $flow_failures {
    puts $output $failure
  }
  close $output
  if {[llength $flow_failures]} {
    foreach failure [lrange $flow_failures 0 29] {
      puts "checks: FAIL $failure"
    }
    puts "checks: [llength $flow_failures] findings, see $report_file"
    exit 1
  }
  puts "checks: all pass"
}
