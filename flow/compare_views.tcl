# ports compared, by clock
set groups {
  {stream inputs}         clk      input  {dmd_valid dmd_data[*]}
  {strobe inputs}         clk      input  {xbar_strobe xbar_slot[*]}
  {register port inputs}  csr_clk  input  {csr_req csr_we csr_addr[*] csr_wdata[*]}
  {readout outputs}       clk      output {xbar_cfg[*] xbar_cfg_valid}
  {stream ready}          clk      output {dmd_ready}
  {register port outputs} csr_clk  output {csr_ack csr_err csr_rdata[*]}
}
set figures {input {setup hold} output {late early}}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# clocks, derates, case analysis and loads of the model's constraints, with every port delay at 0 against its clock
# The port budgets and clock uncertainty are left out, so that slack turns into setup and hold times at the port.
proc constrain {keep_cell_derates} {
  global groups
  foreach line [split [read_text $::env(VIEW_SDC)] "\n"] {
    # numeric settings, such as a period that the clocks below it take
    if {![regexp {^\s*(set_units|create_clock|set_timing_derate|set_case_analysis|set_load)\s} $line] &&
        ![regexp {^\s*set\s+\w+\s+[-0-9.]+\s*$} $line]} {
      continue
    }
    if {!$keep_cell_derates && [string match "*get_lib_cells*" $line]} {
      continue
    }
    eval $line
  }
  foreach {group clock direction ports} $groups {
    set_${direction}_delay 0 -clock $clock [get_ports $ports]
  }
}

# nominal voltage and temperature of a library file, which a chip's timer checks against its own corner
proc operating_point {path} {
  set channel [open $path rb]
  if {[string match "*.gz" $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set point {}
  foreach figure {voltage temperature} {
    if {![regexp "nom_$figure\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      error "compare_views: $path gives no nom_$figure"
    }
    lappend point $figure $value
  }
  return $point
}

# worst of each figure over the bits of each group
proc measure {library} {
  global groups
  set rows {}
  foreach {figure value} [operating_point $library] {
    lappend rows [format "%s\t%s\t%.2f\t%s" "operating point" $figure $value [file tail $library]]
  }
  foreach {group clock direction ports} $groups {
    set period [get_property [get_clocks $clock] period]
    set worst {}
    foreach port [get_ports $ports] {
      if {$direction eq "input"} {
        set values [list setup [expr {$period - [get_property $port slack_max]}] hold [expr {-[get_property $port slack_min]}]]
      } else {
        set values [list late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}] \
          early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]]
      }
      foreach {figure value} $values {
        # ports without a timed path show an infinite slack or arrival
        if {abs($value) > 1e6} {
          continue
        }
        set larger [expr {$figure ne "early"}]
        if {![dict exists $worst $figure] \
          || ($larger ? $value > [lindex [dict get $worst $figure] 0] : $value < [lindex [dict get $worst $figure] 0])} {
          dict set worst $figure [list $value [get_full_name $port]]
        }
      }
    }
    foreach figure [dict get $::figures $direction] {
      if {![dict exists $worst $figure]} {
        error "compare_views: no timed path gives the $figure figure of the $group"
      }
      lassign [dict get $worst $figure] value port
      lappend rows [format "%s\t%s\t%.2f\t%s" $group $figure $value $port]
    }
  }
  write_text $::env(RESULT_TSV) "[join $rows "\n"]\n"
}

if {$::env(COMPARE_STEP) eq "block"} {
  source $::env(FLOW_DIR)/kit.tcl
  read_db $::env(INPUT_ODB)
  if {$::env(CORNER) eq "fast"} {
    foreach lib $::env(FAST_LIBS) {
      read_liberty $lib
    }
  }
  set cells [get_libs [expr {$::env(CORNER) eq "fast" ? "*_FF_*" : "*_SS_*"}]]
  set libraries [lmap lib [concat [get_libs fakeram*] $cells] {get_name $lib}]
  constrain 1
  define_scene $::env(CORNER) -liberty $libraries
  set_propagated_clock [all_clocks]
  read_spef $::env(INPUT_SPEF)
  measure [get_property [lindex $cells 0] filename]
}

if {$::env(COMPARE_STEP) eq "model"} {
  read_liberty $::env(INPUT_LIB)
  set cells [get_lib_cells */*]
  if {[llength $cells] != 1} {
    error "compare_views: $::env(INPUT_LIB) holds [llength $cells] cells, not one"
  }
  set cell [lindex $cells 0]

  # wrapper with the model's ports, buses whole
  set ports {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend ports [list $bus $direction] $bit
    } elseif {$direction in {input output}} {
      dict set ports [list $name $direction] {}
    }
  }
  set declarations {}
  set connections {}
  dict for {key bits} $ports {
    lassign $key name direction
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set module [get_name $cell]_wrapper
  write_text $::env(WRAPPER) [join [list "module $module ([join [lmap key [dict keys $ports] {lindex $key 0}] {, }]);" \
    {*}$declarations "  [get_name $cell] u_block ([join $connections {, }]);" "endmodule" ""] "\n"]
  read_verilog $::env(WRAPPER)
  link_design $module

  # The model's delay arcs take the chip's derate as any cell does, and its checks already hold the block's own.
  constrain 0
  set_propagated_clock [all_clocks]
  measure $::env(INPUT_LIB)
}

if {$::env(COMPARE_STEP) eq "table"} {
  set tolerance $::env(VIEW_TOLERANCE)
  set lines [list [format "%-7s %-23s %-11s %9s %9s %7s  %s" corner ports figure block model diff "worst bit (block / model)"]]
  set failures 0
  foreach corner $::env(VIEW_CORNERS) {
    foreach side {block model} {
      set path $::env(VIEW_CHECK)/${side}_$corner.tsv
      if {![file exists $path]} {
        error "compare_views: $path is missing"
      }
      set values($side) {}
      foreach row [split [string trim [read_text $path]] "\n"] {
        lassign [split $row "\t"] group figure value port
        dict set values($side) [list $group $figure] [list $value $port]
      }
    }
    if {[lsort [dict keys $values(block)]] ne [lsort [dict keys $values(model)]]} {
      error "compare_views: the block and the model of the $corner corner give different figures"
    }
    dict for {key block} $values(block) {
      lassign $key group figure
      lassign $block block_value block_port
      lassign [dict get $values(model) $key] model_value model_port
      set difference [expr {$model_value - $block_value}]
      set limit [expr {$group eq "operating point" ? 0 : $tolerance}]
      set verdict ""
      if {abs($difference) > $limit} {
        set verdict "  FAIL"
        incr failures
      }
      lappend lines [format "%-7s %-23s %-11s %9.2f %9.2f %7.2f  %s / %s%s" $corner $group $figure $block_value $model_value \
        $difference $block_port $model_port $verdict]
    }
  }
  set count [expr {[llength $lines] - 1}]
  lappend lines [expr {$failures ? "compare_views: FAIL, $failures of $count figures off by more than $tolerance ps or in the operating point" \
    : "compare_views: all $count figures within $tolerance ps, operating points equal"}]
  write_text $::env(RESULT_REPORT) "[join $lines "\n"]\n"
  puts [join $lines "\n"]
  exit [expr {$failures > 0}]
}
