source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
source $::env(KIT_DIR)/routing_layers.tcl

if {$::env(PLACE_STEP) eq "global"} {
  # scan_en gets its own tree once the chains are stitched, so the placer's repair leaves it alone
  set scan_en [[[ord::get_db_block] findBTerm scan_en] getNet]
  $scan_en setDoNotTouch 1

  # pin channels of the memory row
  # Logic that the placer spreads into the narrow channels between facing 256x64 competes with the pin access of
  # both macros. Soft blockages keep global placement out of them, while repair and legalisation may still put
  # the buffers of the memory inputs there.
  set block [ord::get_db_block]
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set box [$inst getBBox]
      lappend row [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set row [lsort -integer -index 0 $row]
  set channel_limit [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 0 && $gap < $channel_limit} {
      set blockage [odb::dbBlockage_create $block [lindex $left 1] [[$block getCoreArea] yMin] [lindex $right 0] \
        [expr {min([lindex $left 2], [lindex $right 2])}]]
      $blockage setSoft
    }
  }

  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
}

if {$::env(PLACE_STEP) eq "detail"} {
  # every port that switches gets a buffer of its own, which the later repairs keep
  buffer_ports
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  estimate_parasitics -placement
  repair_design
  detailed_placement
  optimize_mirroring
  check_placement -verbose
}

# slow corner timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORT_PREFIX)_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_PREFIX)_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_PREFIX)_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# cell count and threshold mix, taps and macros aside
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, %.1f um2, SLVT %.1f %%" $cells $area [expr {100.0 * $slvt / $cells}]]

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
