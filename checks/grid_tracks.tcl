source [file join [file dirname [info script]] layout_views.tcl]

require_file grid_tracks $::env(FINAL_DEF)
read_def $::env(FINAL_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(GRID_TRACK_LIMIT)
set missed 0

# tracks taken by the power straps
# A strap of width w takes every track of its layer on which a wire of minimum width would come closer to it than
# the spacing that the layer asks next to a wire of width w. Those are the tracks less than w/2 + s(w) + w_min/2
# from the centre line of the strap. A track counts once, however many straps take it and over whatever length.
foreach layer_name {M6 M7} {
  set figure grid_tracks_[string tolower $layer_name]_pct
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$layer eq "NULL" || $grid eq "NULL"} {
    puts "FAIL $figure: no $layer_name tracks in $::env(FINAL_DEF)"
    exit 1
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set minimum_width [$layer getWidth]

  set spans {}
  set straps 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          set low [$wire yMin]
          set high [$wire yMax]
          set length [expr {[$wire xMax] - [$wire xMin]}]
        } else {
          set low [$wire xMin]
          set high [$wire xMax]
          set length [expr {[$wire yMax] - [$wire yMin]}]
        }
        set width [expr {$high - $low}]
        set reach [expr {$width / 2.0 + [$layer getSpacing $width $length] + $minimum_width / 2.0}]
        set centre [expr {($low + $high) / 2.0}]
        lappend spans [list [expr {$centre - $reach}] [expr {$centre + $reach}]]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    puts "FAIL $figure: no power strap on $layer_name in $::env(FINAL_DEF)"
    exit 1
  }

  set spans [lsort -real -index 0 [lsort -unique $spans]]
  set taken 0
  foreach track $tracks {
    foreach span $spans {
      if {[lindex $span 0] >= $track} {
        break
      }
      if {$track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {100.0 * $taken / [llength $tracks]}]
  puts [format "grid: %s has %d strap shapes, which take %d of its %d tracks" $layer_name $straps $taken [llength $tracks]]
  puts [format "FIGURE %s %.2f" $figure $share]
  puts "LIMIT $figure <=$limit"
  if {$share > $limit} {
    puts [format "FAIL %s: the grid takes %.2f %% of the %s tracks, over %s %%" $figure $share $layer_name $limit]
    set missed 1
  } else {
    puts "PASS $figure"
  }
}

exit $missed
