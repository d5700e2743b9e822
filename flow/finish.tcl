source $::env(FLOW_DIR)/kit.tcl

if {$::env(FINISH_STEP) eq "final"} {
  read_db $::env(INPUT_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The DEF goes first, since extraction drops the router's patches from the database.
  write_db $::env(RESULT_ODB)
  write_def $::env(RESULT_DEF)
  write_verilog $::env(RESULT_NETLIST)

  # block abstract, with the pitch of the M7 straps that carry the supply
  write_abstract_lef -bloat_occupied_layers $::env(RESULT_LEF)
  foreach net_name {VDD VSS} {
    set positions {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend positions [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set width [expr {double([$wire xMax] - [$wire xMin]) / $dbu}]
        }
      }
    }
    set positions [lsort -integer -unique $positions]
    set pitch [expr {double([lindex $positions 1] - [lindex $positions 0]) / $dbu}]
    lappend strap_notes [format "# %s enters on %d M7 straps %.3f um wide at a pitch of %.2f um, the first at x = %.3f um" \
      $net_name [llength $positions] $width $pitch [expr {double([lindex $positions 0]) / $dbu}]]
  }
  set channel [open $::env(RESULT_LEF) r]
  set text [read $channel]
  close $channel
  set channel [open $::env(RESULT_LEF) w]
  puts $channel [join $strap_notes "\n"]
  puts -nonewline $channel $text
  close $channel

  # constraints as built, with the port budgets from the tree
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $::env(RESULT_SDC)

  # parasitics
  # The kit has one set of extraction rules, so the SPEF of the slow and the fast corner hold the same values.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow fast} {
    write_spef [format $::env(RESULT_SPEF) $corner]
  }
}

if {$::env(FINISH_STEP) eq "views"} {
  set corner $::env(CORNER)
  read_db $::env(INPUT_ODB)

  # The fast view is written in a session whose one scene has the fast libraries alone, so that no slow arc leaks in.
  if {$corner eq "fast"} {
    foreach lib $::env(FAST_LIBS) {
      read_liberty $lib
    }
    define_scene fast -liberty [lmap lib [get_libs {*_FF_* fakeram*}] {get_name $lib}]
  }

  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef [format $::env(RESULT_SPEF) $corner]
  write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) [format $::env(RESULT_LIB) $corner]
}
