# Slice abstract

source flow/kit.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
read_db $::env(ABSTRACT_ODB)

# Write the abstract, with the M6 supply straps as pins and every layer that
# the slice draws on, M1 to M6, blocked over its whole area
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# Write each supply strap pin as abutting pieces one M5 strap pitch (5.4 um)
# long, with the same metal in all. An IR analysis of the top feeds a
# block's current at the middle of each of its pin shapes; one shape the
# slice's whole width long would put each strap's current into the top's
# grid at the slice's centre, while the slice draws it along the strap,
# from the M5 straps that cross it every 5.4 um.
set piece 5.4
set lef [open $out_dir/$design.lef]
set text [read $lef]
close $lef
set pieces 0
foreach net {VDD VSS} {
  if {![regexp -indices "PIN $net\\s.*?END $net\\s" $text span]} {
    error "abstract: no pin $net"
  }
  set pin [string range $text {*}$span]
  set split {}
  foreach line [split $pin "\n"] {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] && $x1 - $x0 > $piece} {
      for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {$x + $piece}]} {
        set end [expr {min($x + $piece, $x1)}]
        lappend split [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y0 $end $y1]
        incr pieces
      }
    } else {
      lappend split $line
    }
  }
  set text [string replace $text {*}$span [join $split "\n"]]
}
set lef [open $out_dir/$design.lef w]
puts -nonewline $lef $text
close $lef
puts "abstract: supply strap pins written as $pieces pieces"

# Check the pins and blocked layers that the top relies on
foreach net {VDD VSS} {
  if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER M6 ;" $text]} {
    error "abstract: no M6 supply pin $net"
  }
}
regexp {OBS(.*?)END} $text -> obstructions
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![regexp "LAYER $layer ;" $obstructions]} {
    error "abstract: $layer is not blocked"
  }
}
if {[regexp {LAYER M[7-9] ;} $obstructions]} {
  error "abstract: a layer above M6 is blocked"
}
puts "abstract: $out_dir/$design.lef with M6 supply pins and M1 to M6 blocked"
