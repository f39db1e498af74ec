# Feedthrough link guides

# Give each feedthrough link that the global router sent round through the
# east margin or the column a guide of its own: a column of M7 five gcells
# wide at its station register, down to the channel of its repeater, along
# that channel on M4 to M6, and up and down at both pins. The global router
# counts only about two free M7 tracks in each gcell over the slices, where
# the detailed router finds seven, so it took 426 of the seventh pass's 1,086
# link nets off M7 (runs/top_seventh_pass.rst). Over the margin their wires
# broke the slew limit, and beside the slices' east edge they shorted to the
# slices' supply pins. Each column is moved to the nearest place clear of the
# M7 supply straps, since columns laid over a strap pair left 143 M7 shorts
# and spacing markers in the seventh pass. Columns also count the M7 tracks
# that earlier links take: moved only clear of the straps, up to 44 links
# of the ninth pass shared one 2.85 um column at the band's ends, where its
# router left two links on one track over whole slices. The channel run
# keeps to the gcell rows that lie wholly in the channel, since the slices
# block M1 to M6 up to their edges.
proc link_guide_box {net layer via_layer x0 y0 x1 y1 {term 0}} {
  set tech [[ord::get_db] getTech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
    [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

proc link_guide_stack {net top x0 y0 x1 y1} {
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set top_index [lsearch $layers $top]
  for {set index 0} {$index <= $top_index} {incr index} {
    set layer [lindex $layers $index]
    link_guide_box $net $layer $layer $x0 $y0 $x1 $y1 [expr {$index == 0}]
    if {$index < $top_index} {
      link_guide_box $net $layer [lindex $layers [expr {$index + 1}]] $x0 $y0 $x1 $y1 [expr {$index == 0}]
    }
  }
}

# M7 load of the links, in tracks, over gcell columns and bins of eight gcell
# rows. A column five gcells wide adds a fifth of a track to each.
proc link_load_add {x0 x1 y0 y1 gcell} {
  global link_load
  set width [expr {max(1, ($x1 - $x0) / $gcell)}]
  for {set column [expr {$x0 / $gcell}]} {$column < $x1 / $gcell} {incr column} {
    for {set bin [expr {$y0 / (8 * $gcell)}]} {$bin <= ($y1 - 1) / (8 * $gcell)} {incr bin} {
      set key $column,$bin
      if {![info exists link_load($key)]} {
        set link_load($key) 0.0
      }
      set link_load($key) [expr {$link_load($key) + 1.0 / $width}]
    }
  }
}

proc link_load_max {x0 x1 y0 y1 gcell} {
  global link_load
  set most 0.0
  for {set column [expr {$x0 / $gcell}]} {$column < $x1 / $gcell} {incr column} {
    for {set bin [expr {$y0 / (8 * $gcell)}]} {$bin <= ($y1 - 1) / (8 * $gcell)} {incr bin} {
      if {[info exists link_load($column,$bin)]} {
        set most [expr {max($most, $link_load($column,$bin))}]
      }
    }
  }
  return $most
}

# With no argument, rewrite the guides of every link that the global router
# sent round outside the slices' span. With a list of net names (a repair of
# a routed database), rewrite those nets' guides alone, and count the M7
# guides of every other link as load.
proc straighten_link_guides {{only {}}} {
  global link_load
  array unset link_load
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set die [$block getDieArea]
  set die_x [$die xMax]
  set die_y [$die yMax]

  # Slice edges and channels
  set slice_west $die_x
  set slice_east 0
  set channels {}
  set slice_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "aau_slice"} continue
    set box [$inst getBBox]
    set slice_west [expr {min($slice_west, [$box xMin])}]
    set slice_east [expr {max($slice_east, [$box xMax])}]
    lappend slice_boxes [list [$box yMin] [$box yMax]]
  }
  set slice_boxes [lsort -integer -index 0 $slice_boxes]

  # M7 supply straps, widened by one track pitch on each side
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set keep_out [$m7 getPitch]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m7 || [$sbox getDY] <= [$sbox getDX]} continue
        lappend straps [list [expr {[$sbox xMin] - $keep_out}] [expr {[$sbox xMax] + $keep_out}]]
      }
    }
  }
  set straps [lsort -unique $straps]
  puts "link_guides: [llength $straps] M7 straps kept clear"
  set moved 0
  for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
    lappend channels [list [lindex $slice_boxes [expr {$index - 1}] 1] [lindex $slice_boxes $index 0]]
  }

  # A column is taken where the links leave at most this many tracks of a
  # gcell column's seven in use, up to 32 gcells (18 um) from the station
  set load_limit 5.0
  set only_names [dict create]
  foreach name $only {
    dict set only_names $name 1
  }
  if {[llength $only]} {
    foreach inst [$block getInsts] {
      if {![string match ft_link_repeater* [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [dict exists $only_names [$net getName]]} continue
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          if {[[$guide getLayer] getName] eq "M7" && [$box dy] > 8 * $gcell} {
            link_load_add [$box xMin] [$box xMax] [$box yMin] [$box yMax] $gcell
          }
        }
      }
    }
  }

  # Find the links that leave M7 over the slices
  set rewritten 0
  set kept 0
  set crowded 0
  foreach inst [$block getInsts] {
    if {![string match ft_link_repeater* [$inst getName]]} continue
    lassign [$inst getLocation] repeater_x repeater_y
    set channel {}
    foreach span $channels {
      if {$repeater_y >= [lindex $span 0] && $repeater_y < [lindex $span 1]} {
        set channel $span
      }
    }
    if {$channel eq ""} {
      error "link_guides: [$inst getName] lies in no channel"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set detour 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $slice_west || [$box xMax] > $slice_east} {
          set detour 1
        }
      }
      if {[llength $only]} {
        set detour [dict exists $only_names [$net getName]]
      }
      if {!$detour} {
        incr kept
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend others $other
        }
      }
      if {[llength $others] != 1 || [llength [$net getBTerms]] != 0} {
        error "link_guides: [$net getName] is not a two-pin link"
      }
      lassign [[lindex $others 0] getAvgXY] found station_x station_y
      lassign [$iterm getAvgXY] found pin_x pin_y

      # Gcell boxes of both pins, of the M7 column and of the channel. Try the
      # column at the station first, then one gcell further out on either
      # side at a time, and take the nearest that is clear of the straps and
      # under the load limit over the column's length, else the least loaded.
      set station_x0 [expr {($station_x / $gcell) * $gcell}]
      set station_y0 [expr {($station_y / $gcell) * $gcell}]
      set channel_y0 [expr {(([lindex $channel 0] + $gcell - 1) / $gcell) * $gcell}]
      set channel_y1 [expr {([lindex $channel 1] / $gcell) * $gcell}]
      set column_y0 [expr {min($station_y0, $channel_y0)}]
      set column_y1 [expr {max($station_y0 + $gcell, $channel_y1)}]
      set centered [expr {$station_x0 - 2 * $gcell}]
      set column_x0 $centered
      set best ""
      for {set step 0} {$step <= 32} {incr step} {
        foreach side [expr {$step ? {1 -1} : {1}}] {
          set trial [expr {$centered + $side * $step * $gcell}]
          set clear 1
          foreach strap $straps {
            if {[lindex $strap 0] < $trial + 5 * $gcell && [lindex $strap 1] > $trial} {
              set clear 0
              break
            }
          }
          if {!$clear} continue
          set load [link_load_max $trial [expr {$trial + 5 * $gcell}] $column_y0 $column_y1 $gcell]
          if {$best eq "" || $load < [lindex $best 1]} {
            set best [list $trial $load]
          }
          if {$load + 0.2 <= $load_limit} break
        }
        if {$best ne "" && [lindex $best 1] + 0.2 <= $load_limit} break
      }
      if {$best ne ""} {
        set column_x0 [lindex $best 0]
        if {[lindex $best 1] + 0.2 > $load_limit} {
          incr crowded
        }
      }
      if {$column_x0 != $centered} {
        incr moved
      }
      link_load_add $column_x0 [expr {$column_x0 + 5 * $gcell}] $column_y0 $column_y1 $gcell
      set column_x1 [expr {$column_x0 + 5 * $gcell}]
      set stack_x0 [expr {min($column_x0, $station_x0)}]
      set stack_x1 [expr {max($column_x1, $station_x0 + $gcell)}]
      set pin_x0 [expr {(($pin_x / $gcell) - 1) * $gcell}]
      set pin_x1 [expr {$pin_x0 + 3 * $gcell}]
      set pin_y0 [expr {($pin_y / $gcell) * $gcell}]
      set run_x0 [expr {min($column_x0, $pin_x0)}]
      set run_x1 [expr {max($column_x1, $pin_x1)}]

      # Replace the guides
      $net clearGuides
      link_guide_stack $net M7 $stack_x0 $station_y0 $stack_x1 [expr {$station_y0 + $gcell}]
      link_guide_box $net M7 M7 $column_x0 $column_y0 $column_x1 $column_y1
      link_guide_box $net M6 M7 $column_x0 $channel_y0 $column_x1 $channel_y1
      foreach layer {M4 M5 M6} next {M5 M6 M7} {
        link_guide_box $net $layer $layer $run_x0 $channel_y0 $run_x1 $channel_y1
        if {$next ne "M7"} {
          link_guide_box $net $layer $next $run_x0 $channel_y0 $run_x1 $channel_y1
        }
      }
      link_guide_stack $net M4 $pin_x0 $pin_y0 $pin_x1 [expr {$pin_y0 + $gcell}]
      incr rewritten
    }
  }
  puts "link_guides: $rewritten link nets given an M7 column of their own, $moved of them moved from the station, $crowded over the load limit, $kept left as they were"
}
