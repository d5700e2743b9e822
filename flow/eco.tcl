source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)
source $::env(KIT_DIR)/routing_layers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# edges of the L
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lappend edges [concat $start $end]
}

# markers of the rule checker, without those against the outside of the die
# The checker takes the outside of the die for an obstruction, so each pin on the notch edges and each rail that ends
# at the notch gives a marker that no wire can mend. Sign-off's checker sees a plain rectangle and finds none.
proc router_markers {report} {
  global dbu edges outside_markers
  set outside_markers 0
  drt::check_drc -output_file $report
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] left bottom right top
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

# routing again from another start
# The one such marker seen, a pair of cuts on a long net at the die's edge, went when the whole design was routed
# again with another seed, while destroying the wires of that net alone left a pin of its load without access.
set markers [router_markers $::env(REPORT_PREFIX)_before.rpt]
puts "eco: [llength $markers] markers on the routed design, and $outside_markers against the outside of the die"
foreach marker $markers {
  puts "eco: $marker"
}
if {[llength $markers]} {
  detailed_route -output_drc $::env(REPORT_PREFIX)_drc.rpt -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer M7 \
    -or_seed $::env(ECO_SEED)
  set markers [router_markers $::env(REPORT_PREFIX)_after.rpt]
  puts "eco: [llength $markers] markers after routing again, and $outside_markers against the outside of the die"
}
if {[llength $markers]} {
  error "eco: markers remain, first [lindex $markers 0]; all in $::env(REPORT_PREFIX)_after.rpt"
}

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
