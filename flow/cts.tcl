source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
source $::env(KIT_DIR)/routing_layers.tcl

set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 to M7. M5 at 19 ohm/um is nearer.
set_wire_rc -clock -layer M5

# memories off the tree
# The tree builder would put the memories on a tree of their own and clock them well before the registers. Their
# clock pins are taken off here and hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend memory_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

# tree
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L {*}$::env(CTS_TREE_OPTIONS)

# clocks that the builder left without a tree
foreach clock {clk csr_clk} {
  set net [[$block findBTerm $clock] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    puts "cts: $clock drives $registers registers straight from the port, which get a buffer"
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name ${clock}_root
  }
}

# long wires of the register-port tree
# The root buffer of csr_clk sits at its pin on the south edge, some 160 um from the register-port logic that the placer
# puts beside the core, and that one wire left 76 ps of slew at SS against the tree's 70 ps target. A buffer halfway
# splits each such wire. The core tree is left as built, because a buffer added on one of its nets moved half of its
# registers 20 ps from the others.
if {$::env(CTS_MAX_WIRE) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(CTS_MAX_WIRE) * $dbu}]
  set nets [list [[$block findBTerm csr_clk] getNet]]
  set long {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getLocation]
      }
    }
    if {![llength $source]} {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
      set source [list $x $y]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])}]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
      if {$distance > $limit} {
        lappend long [list [$net getName] [expr {($x + [lindex $source 0]) / 2.0 / $dbu}] \
          [expr {($y + [lindex $source 1]) / 2.0 / $dbu}]]
      }
    }
  }
  foreach entry $long {
    lassign $entry name x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $name] -location [list $x $y] \
      -buffer_name ${name}_split -net_name ${name}_split
    puts [format "cts: %s split by a buffer at (%.1f, %.1f) um" $name $x $y]
  }
}

# leaf nets of the tree below a net, through buffers and inverters but not through clock gates
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[string match *DF* $master]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_location {net} {
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    return [[$iterm getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  error "cts: [$net getName] has no driver"
}

# hook net of each memory, two levels above its nearest leaf
set dbu [$block getDbUnitsPerMicron]
set hooks {}
foreach entry $memory_clocks {
  lassign $entry inst net
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf of the tree below [$net getName] for [$inst getName]"
  }
  set branch $best
  for {set level 0} {$level < 2} {incr level} {
    set iterm [driver $branch]
    if {$iterm eq "NULL" || [[$iterm getInst] findITerm A] eq "NULL"} {
      error "cts: the tree above [$best getName] for [$inst getName] ends at [$branch getName]"
    }
    set branch [[[$iterm getInst] findITerm A] getNet]
  }
  dict lappend hooks [$branch getName] $inst
  puts [format "cts: %s %.1f um from its nearest leaf %s" [$inst getName] [expr {double($best_distance) / $dbu}] \
    [$best getName]]
}

# memories onto the register tree
# A memory is clocked a stage ahead of the registers on its nearest leaf, so that its 50 ps of hold are met by the tree.
# Its own buffer, beside its clock pin, hangs on a copy of the buffer that drives the hook net, placed beside that
# buffer and fed from the same net. Hung on the hook net itself, the long branches to up to five memories loaded a net
# of the balanced tree, and the registers below it came some 10 ps after those below a lighter one.
# Where CTS_MEMORY_MAX_WIRE is set, a memory's own buffer that would stand farther than that from the copy goes halfway
# between them instead, so that the long wire is cut in two without a further stage.
dict for {hook_name insts} $hooks {
  set hook_driver [[driver [$block findNet $hook_name]] getInst]
  set feed [[$hook_driver findITerm A] getNet]
  lassign [$hook_driver getLocation] hook_x hook_y
  set buffer_pins {}
  foreach inst $insts {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    $pin connect $feed
    set name [string map {. _} [$inst getName]]
    set distance [expr {abs($x - $hook_x) + abs($y - $hook_y)}]
    if {$::env(CTS_MEMORY_MAX_WIRE) ne "" && $distance > $::env(CTS_MEMORY_MAX_WIRE) * $dbu} {
      puts [format "cts: the clock buffer of %s halfway along its %.1f um from the copy" [$inst getName] \
        [expr {double($distance) / $dbu}]]
      set x [expr {($x + $hook_x) / 2}]
      set y [expr {($y + $hook_y) / 2}]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_clock -net_name ${name}_clock
    lappend buffer_pins [get_pins [[[driver [$pin getNet]] getInst] getName]/A]
  }
  lassign [$hook_driver getLocation] x y
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $buffer_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [$hook_driver getName]_memories -net_name ${hook_name}_memories
  puts "cts: [join [lmap inst $insts {$inst getName}] {, }] on a copy of [$hook_driver getName], fed from [$feed getName]"
}

detailed_placement

# both modes at the slow and the fast corner, the memories' typical view in both
# Port budgets count from the mean arrival of the built tree, so the constraints are read afresh. The first named mode
# takes the place of the one read before the tree.
source $::env(FLOW_DIR)/scenes.tcl
estimate_parasitics -placement

puts "cts: before repair"
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold in both modes and at both corners with a margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# timing in both modes at both corners
estimate_parasitics -placement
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

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
