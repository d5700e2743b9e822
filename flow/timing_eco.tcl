source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)

# both modes at the slow and the fast corner, on extracted wires
source $::env(FLOW_DIR)/scenes.tcl
source $::env(KIT_DIR)/setRC.tcl
source $::env(KIT_DIR)/routing_layers.tcl
set scenes {slow fast shift_slow shift_fast}

proc report_scenes {label} {
  global scenes
  set missed 0
  foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "eco: %-7s %-10s setup %7.1f ps  hold %7.1f ps" $label $scene $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr missed
    }
  }
  return $missed
}

extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(RCX_RULES)
set missed [report_scenes before]
foreach scene $scenes {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX)_${scene}_hold_before.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX)_${scene}_setup_before.rpt
}

if {$missed} {
  set block [ord::get_db_block]

  # cells as routed
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair on the extracted wires, with the fill taken out to make room
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  # Only new and resized cells are legalised. Every other cell is locked in place, so that their wires stay.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [llength $changed] cells added or resized"

  # nets of the changed cells routed again
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental

  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::env(REPORT_PREFIX)_drc.rpt -bottom_routing_layer $::env(ROUTE_BOTTOM_LAYER) \
    -top_routing_layer M7
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)

if {$missed} {
  extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $::env(RCX_RULES)
  if {[report_scenes after]} {
    puts "eco: violations remain after the repair"
  }
  foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX)_${scene}_hold.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX)_${scene}_setup.rpt
  }
}
