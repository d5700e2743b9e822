source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)
source $::env(KIT_DIR)/routing_layers.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "repair: the database has [$block getDbUnitsPerMicron] units a micron, and the cut table is in nanometres"
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# V0 cuts of each cell master
set cell_cuts [dict create]
foreach line [split [read_text $::env(CELL_CUTS)] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] master x0 y0 x1 y1
  dict lappend cell_cuts $master [list $x0 $y0 $x1 $y1]
}

proc inside {x y rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

proc covered {x y rects} {
  foreach rect $rects {
    if {[inside $x $y $rect]} {
      return 1
    }
  }
  return 0
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# M1 over each side of a cut, sampled half a unit outside it at both ends and the middle of the side
proc enclosed_on_four_sides {cut rects} {
  lassign $cut x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  set sides [list \
    [list [expr {$x0 - 0.5}] [expr {$y0 + 0.5}] [expr {$x0 - 0.5}] $ym [expr {$x0 - 0.5}] [expr {$y1 - 0.5}]] \
    [list [expr {$x1 + 0.5}] [expr {$y0 + 0.5}] [expr {$x1 + 0.5}] $ym [expr {$x1 + 0.5}] [expr {$y1 - 0.5}]] \
    [list [expr {$x0 + 0.5}] [expr {$y0 - 0.5}] $xm [expr {$y0 - 0.5}] [expr {$x1 - 0.5}] [expr {$y0 - 0.5}]] \
    [list [expr {$x0 + 0.5}] [expr {$y1 + 0.5}] $xm [expr {$y1 + 0.5}] [expr {$x1 - 0.5}] [expr {$y1 + 0.5}]]]
  foreach side $sides {
    foreach {x y} $side {
      if {![covered $x $y $rects]} {
        return 0
      }
    }
  }
  return 1
}

proc rect_of {box xform} {
  set rect [$box getBox]
  $xform apply $rect
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# M1 of a placed cell, pins and obstructions, and its V0 cuts
proc cell_m1 {inst} {
  set xform [$inst getTransform]
  set rects {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          lappend rects [rect_of $box $xform]
        }
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
      lappend rects [rect_of $box $xform]
    }
  }
  return $rects
}

proc cell_v0 {inst} {
  global cell_cuts
  set xform [$inst getTransform]
  set cuts {}
  if {![dict exists $cell_cuts [[$inst getMaster] getName]]} {
    error "repair: no V0 cuts listed for [[$inst getMaster] getName]"
  }
  foreach cut [dict get $cell_cuts [[$inst getMaster] getName]] {
    set rect [odb::Rect {*}$cut]
    $xform apply $rect
    lappend cuts [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $cuts
}

proc pin_m1 {iterm} {
  set xform [[$iterm getInst] getTransform]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M1"} {
        lappend rects [rect_of $box $xform]
      }
    }
  }
  return $rects
}

# V1 cuts with their M1 enclosures, and all M1 of a routed net
proc net_wiring {net} {
  set cuts {}
  set metal {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $cuts $metal]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          set enclosure [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          lappend cuts [list $x $y $enclosure]
          lappend metal $enclosure
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "M1"} {
      lappend metal [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [list $cuts $metal]
}

# places where one net lands two V1 cuts on one M1 pin and its own M1 between them closes a V0 of the cell on all
# four sides
# The deck wants M1 flush with a V0 on two opposite sides. A router wire that joins two cuts across a bar of the pin
# over a gate contact surrounds that V0. A cut counts as landed on the pin where its M1 enclosure touches a pin shape.
set pair_distance 40
proc find_places {} {
  global block pair_distance
  set places {}
  set pairs 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [net_wiring $net] cuts metal
    if {[llength $cuts] < 2} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set rects [pin_m1 $iterm]
      if {[llength $rects]} {
        lappend pins $iterm $rects
      }
    }
    for {set i 0} {$i < [llength $cuts]} {incr i} {
      lassign [lindex $cuts $i] xa ya landing_a
      for {set j [expr {$i + 1}]} {$j < [llength $cuts]} {incr j} {
        lassign [lindex $cuts $j] xb yb landing_b
        if {abs($xa - $xb) > $pair_distance || abs($ya - $yb) > $pair_distance} {
          continue
        }
        foreach {iterm rects} $pins {
          set on_a 0
          set on_b 0
          foreach rect $rects {
            set on_a [expr {$on_a || [overlaps $landing_a $rect]}]
            set on_b [expr {$on_b || [overlaps $landing_b $rect]}]
          }
          if {!$on_a || !$on_b} {
            continue
          }
          incr pairs
          set inst [$iterm getInst]
          set own [cell_m1 $inst]
          set span [list [expr {min($xa, $xb) - 20}] [expr {min($ya, $yb) - 20}] \
            [expr {max($xa, $xb) + 20}] [expr {max($ya, $yb) + 20}]]
          foreach cut [cell_v0 $inst] {
            if {![overlaps $cut $span]} {
              continue
            }
            set crossing 0
            foreach rect $metal {
              if {[overlaps $rect $cut]} {
                set crossing 1
              }
            }
            if {$crossing && [enclosed_on_four_sides $cut [concat $own $metal]] &&
                ![enclosed_on_four_sides $cut $own]} {
              lassign $cut x0 y0 x1 y1
              lappend places [dict create net [$net getName] inst [$inst getName] \
                master [[$inst getMaster] getName] pin [[$iterm getMTerm] getName] \
                x [format %.3f [expr {($x0 + $x1) / 2000.0}]] y [format %.3f [expr {($y0 + $y1) / 2000.0}]]]
            }
          }
        }
      }
    }
  }
  return [list $places $pairs]
}

proc report_places {label places pairs} {
  global pair_distance
  puts "repair: $label: $pairs pairs of V1 cuts on one M1 pin, $pair_distance nm apart or less, and [llength $places] V0 cuts closed on four sides"
  foreach place $places {
    puts [format "repair: %s: net %s, %s %s pin %s, V0 at (%s, %s) um" $label [dict get $place net] \
      [dict get $place inst] [dict get $place master] [dict get $place pin] [dict get $place x] [dict get $place y]]
  }
}

# wiring of every net, to name the nets that routing changes
proc wiring_digests {} {
  global block
  set digests [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set digests [$net getName] ""
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set items {}
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lappend items [list via [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}] {*}[$shape getViaXY]]
      } else {
        lappend items [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set digests [$net getName] [lsort $items]
  }
  return $digests
}

# metal shapes and vias of a digest, and the layers on which two digests differ
# A via counts on its cut layer and on the metal that it encloses on either side.
proc shape_items {items} {
  set shapes {}
  foreach item $items {
    if {[lindex $item 0] eq "wire"} {
      lappend shapes {*}[lrange $item 1 end]
    }
  }
  return $shapes
}

proc via_items {items} {
  set vias {}
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lappend vias {*}[lrange $item 1 end]
    }
  }
  return $vias
}

proc layer_digest {items} {
  global tech
  set digest [dict create]
  foreach {layer x0 y0 x1 y1} [shape_items $items] {
    dict lappend digest $layer [list $x0 $y0 $x1 $y1]
  }
  foreach {name x y} [via_items $items] {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      error "repair: via $name is not a via of the technology"
    }
    foreach box [$via getBoxes] {
      dict lappend digest [[$box getTechLayer] getName] [list $name $x $y]
    }
  }
  return $digest
}

proc layers_differing {items_before items_after} {
  set before [layer_digest $items_before]
  set after [layer_digest $items_after]
  set layers {}
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [lsort [dict get $before $layer]] : {}}]
    set new [expr {[dict exists $after $layer] ? [lsort [dict get $after $layer]] : {}}]
    if {$old ne $new} {
      lappend layers $layer
    }
  }
  return $layers
}

# places on the database as given
lassign [find_places] places pairs
report_places found $places $pairs
set repair_nets [lsort -unique [lmap place $places {dict get $place net}]]
puts "repair: [llength $repair_nets] nets to route again: [join $repair_nets {, }]"

# markers of the rule checker, without those against the outside of the die
# The checker takes the outside of the die for an obstruction, so each pin on the notch edges and each rail that ends
# at the notch gives a marker that no wire can mend. Sign-off's checker sees a plain rectangle and finds none.
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lappend edges [concat $start $end]
}

proc router_markers {report} {
  global edges outside_markers
  set outside_markers 0
  drt::check_drc -output_file $report
  set markers {}
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
      [read_text $report]] {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}] left bottom right top
    set outside 0
    foreach edge $edges {
      lassign $edge edge_x0 edge_y0 edge_x1 edge_y1
      if {$edge_x0 == $edge_x1 && $left <= $edge_x0 && $right >= $edge_x0 && $right - $left <= 2 &&
          $top >= min($edge_y0, $edge_y1) && $bottom <= max($edge_y0, $edge_y1)} {
        set outside 1
      }
      if {$edge_y0 == $edge_y1 && $bottom <= $edge_y0 && $top >= $edge_y0 && $top - $bottom <= 2 &&
          $right >= min($edge_x0, $edge_x1) && $left <= max($edge_x0, $edge_x1)} {
        set outside 1
      }
    }
    if {$outside && [regexp {^net:\S+ obstruction:$} [string trim $sources]]} {
      incr outside_markers
    } else {
      lappend markers "$type on $layer at ($x0, $y0) of [string trim $sources]"
    }
  }
  return $markers
}

set markers [router_markers $::env(REPORT_PREFIX)_before.rpt]
puts "repair: [llength $markers] router markers before the repair, and $outside_markers against the outside of the die"

if {[llength $repair_nets]} {
  set before [wiring_digests]

  # guides for the nets to route again
  # The incremental global route keeps every other net's routes as they are and gives the freed nets new guides, with
  # the capacities of the route stage.
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M4 0.15
  set_global_routing_layer_adjustment M6 0.15
  global_route -start_incremental
  foreach name $repair_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental

  # detailed routing of the freed nets from M2 up
  # With M1 closed to routing, the router reaches the M1 pins by V1 cuts alone and draws no M1 across them.
  detailed_route -output_drc $::env(REPORT_PREFIX)_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

  set after [wiring_digests]
  set changed {}
  dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
      lappend changed $name
    }
  }
  puts "repair: [llength $changed] nets with changed wiring: [join $changed {, }]"

  # wire length and cuts of each rerouted net by layer, and the layers whose shapes changed
  set changed_layers {}
  foreach name $changed {
    foreach {label items} [list before [dict get $before $name] after [dict get $after $name]] {
      set lengths [dict create]
      foreach {layer x0 y0 x1 y1} [shape_items $items] {
        dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
      }
      foreach {via x y} [via_items $items] {
        dict incr lengths $via 1
      }
      set figures {}
      foreach key [lsort [dict keys $lengths]] {
        set value [dict get $lengths $key]
        lappend figures [expr {[string match VIA* $key] ? "$key $value" : [format "%s %.3f um" $key [expr {$value / 1000.0}]]}]
      }
      puts "repair: net $name $label: [join $figures {, }]"
    }
    foreach layer [layers_differing [dict get $before $name] [dict get $after $name]] {
      lappend changed_layers $layer
    }
  }
  set changed_layers [lsort -unique $changed_layers]
  set kept_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $changed_layers} {
      lappend kept_layers [$layer getName]
    }
  }
  puts "repair: layers changed: [join $changed_layers {, }]"
  puts "repair: layers kept: [join $kept_layers {, }]"
  set others [lmap name $changed {expr {$name in $repair_nets ? [continue] : $name}}]
  if {[llength $others]} {
    error "repair: routing changed [llength $others] nets beside those found, first [lindex $others 0]"
  }
  foreach name $repair_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "repair: net $name has no wires after routing"
    }
  }
}

set markers [router_markers $::env(REPORT_PREFIX)_after.rpt]
puts "repair: [llength $markers] router markers after the repair, and $outside_markers against the outside of the die"
foreach marker $markers {
  puts "repair: $marker"
}
if {[llength $markers]} {
  error "repair: router markers remain, all in $::env(REPORT_PREFIX)_after.rpt"
}

lassign [find_places] places pairs
report_places left $places $pairs
if {[llength $places]} {
  error "repair: [llength $places] V0 cuts are still closed on four sides"
}

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
