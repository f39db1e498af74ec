# Stage summary

# Write cell counts, utilization and slow-corner slack of the loaded design
proc write_summary {report_file stage} {
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set macros 0
  set taps 0
  array set by_vt {L 0 R 0 SL 0}
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      incr by_vt($vt)
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set output [open $report_file w]
  puts $output "stage $stage"
  puts $output "cells $cells (without $taps taps and $macros macros)"
  puts $output "flops $flops"
  foreach vt {L R SL} name {lvt rvt slvt} {
    puts $output [format "%s %d (%.1f%%)" $name $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
  }
  puts $output [format "core %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $output [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $output "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  puts $output "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  puts $output "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  close $output
  puts [string trim [read [set input [open $report_file]]]]
  close $input
}
