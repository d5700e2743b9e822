source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)

# both modes at the slow and the fast corner, the memories' typical view in both
source $::env(FLOW_DIR)/scenes.tcl

source $::env(KIT_DIR)/setRC.tcl
source $::env(KIT_DIR)/routing_layers.tcl

# extraction rules without M8, M9 and the pad layer
# Tables of M1 to M7 that face a layer above M7 go, and so do the tables of those layers. M7 keeps its headers for
# wires under and between other layers, with empty width tables, as the kit writes them for its top layer.
set channel [open $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules r]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropping 0
foreach line $lines {
  if {[regexp {^Metal (\d+)(.*)$} $line -> layer rest]} {
    set others [regexp -all -inline {\d+} $rest]
    set dropping [expr {$layer > 7}]
    foreach other $others {
      if {$other > 7} {
        set dropping 1
      }
    }
    if {$layer == 7 && [string trim $rest] in {UNDER DIAGUNDER OVERUNDER}} {
      lappend kept $line "WIDTH Table 0 entries: " ""
      set dropping 1
      continue
    }
  } elseif {[string match "END DensityModel*" $line]} {
    set dropping 0
  }
  if {!$dropping} {
    lappend kept [regsub {^LayerCount \d+} $line "LayerCount 7"]
  }
}
set channel [open $::env(RCX_RULES) w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# global cells over their capacity, which the congestion report lists one by one
# The router writes the report only where a cell is over, so the old one goes before each route.
proc check_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report r]
    set overflow [regexp -all {violation type:} [read $channel]]
    close $channel
  }
  if {$overflow} {
    error "route: $overflow global cells over their capacity, listed in $report"
  }
  puts "route: no global cell over its capacity"
}

# signal keep-out along the south edge on M6
# Long nets between port buffers on the south edge took the two M6 tracks next to the edge, joined by V5 cuts too close
# to each other for the rule checker, and no later round mended them. A strip of 0.2 um keeps them one track in.
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$die xMin] [$die yMin] [$die xMax] \
  [expr {[$die yMin] + round(0.2 * [$block getDbUnitsPerMicron])}]

# global routing
# A quarter of each layer is held back, as the kit's own flow does, so that the pin faces of the memories, where the
# route is tightest, stay within what detailed routing can fill. M4, which carries every memory pin, and M6, which
# loses a strip along the south edge, keep 15 %, since a quarter left one cell on each over its capacity. The router
# gets 100 rounds against overflow and does not end early on a round that gains little.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
file delete $::env(REPORT_PREFIX)_congestion.rpt
global_route -congestion_report_file $::env(REPORT_PREFIX)_congestion.rpt -congestion_iterations 100 -verbose
check_overflow $::env(REPORT_PREFIX)_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
file delete $::env(REPORT_PREFIX)_congestion.rpt
global_route -congestion_report_file $::env(REPORT_PREFIX)_congestion.rpt -congestion_iterations 100 -verbose
check_overflow $::env(REPORT_PREFIX)_congestion.rpt

estimate_parasitics -global_routing
puts "route: timing on the global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set ::env(PATH_REPORT) $::env(REPORT_PREFIX)_classes.rpt
source $::env(FLOW_DIR)/path_classes.tcl

# A trial stops here, to be judged before detailed routing.
if {$::env(ROUTE_STOP) eq "global"} {
  write_db $::env(RESULT_ODB)
  write_def $::env(RESULT_DEF)
  exit
}

# fill
# Every gap in the rows is filled ahead of detailed routing, decaps first, so that every n-well reaches a tap and the
# router sees the final cells. Each threshold flavour takes fill of its own, so that the implants match the neighbours.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# detailed routing up to M7
# Release 1.0 routes from M1. A new layout starts at M2, so that no signal wire runs across a pin's bar on M1.
detailed_route -output_drc $::env(REPORT_PREFIX)_drc.rpt -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
  -top_routing_layer M7

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)

# timing on extracted wires
# Faults that the rule checker marks only warn here, since the ECO stage may still route them again.
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(RCX_RULES)
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORT_PREFIX)_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORT_PREFIX)_${scene}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_PREFIX)_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
