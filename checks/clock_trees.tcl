set mode $::env(CLOCK_MODE)
set check clock_trees_$mode
source [file join [file dirname [info script]] layout_views.tcl]
require_file $check $::env(FINAL_DEF)
require_file $check $::env(CLOCK_SDC)
set lib_dir $platform_dir/lib/NLDM
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
lassign [split $::env(CLOCK_MEMORY_OFFSET) :] offset_low offset_high

# slow and fast corners, LVT and SLVT
# The memories have a typical view only, which both corners take.
define_corners slow fast
foreach vt {LVT SLVT} {
  foreach {corner process} {slow SS fast FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}
foreach corner {slow fast} {
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

read_def $::env(FINAL_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics
set block [ord::get_db_block]
set spef $::env(CLOCK_SPEF)
if {$::env(CLOCK_PARASITICS) ni {placement extracted}} {
  puts "FAIL $check: parasitics are placement or extracted, not $::env(CLOCK_PARASITICS)"
  exit 1
}
if {$::env(CLOCK_PARASITICS) eq "placement"} {
  source $::env(KIT_DIR)/setRC.tcl
  # The kit's clock wire of 51 ohm/um puts the estimates far off the routed tree, which runs on M4 to M7.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_trees: parasitics estimated from placement, so the figures are estimates"
} else {
  if {$spef eq ""} {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      puts "FAIL $check: $::env(FINAL_DEF) has no routed wires to extract"
      exit 1
    }
    require_file $check $::env(CLOCK_RULES)
    file mkdir $::env(CHECKS_OUT)
    set spef $::env(CHECKS_OUT)/[file rootname [file tail $::env(FINAL_DEF)]].spef
    define_process_corner -ext_model_index 0 $::env(CLOCK_RULES)
    extract_parasitics -ext_model_file $::env(CLOCK_RULES)
    write_spef $spef
  }
  require_file $check $spef
  # One extraction serves both corners, so the corners differ in their cells only.
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "clock_trees: parasitics from $spef"
}

if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  puts "FAIL $check: the timer reports time in units of [sta::unit_scale time] s, not ps"
  exit 1
}

# flop and memory clock pins of each clock, every one on clk or csr_clk
set reached {}
foreach clock_name {clk csr_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "FAIL $check: $::env(CLOCK_SDC) defines no clock $clock_name"
    exit 1
  }
  set flops($clock_name) {}
  set memories($clock_name) {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set reached [get_full_name $pin] $clock_name
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend memories($clock_name) $pin
    } else {
      lappend flops($clock_name) $pin
    }
  }
  if {![llength $flops($clock_name)]} {
    puts "FAIL $check: no flop clock pin on $clock_name"
    exit 1
  }
  foreach {kind pins} [list flops $flops($clock_name) memories $memories($clock_name)] {
    puts "FIGURE clock_${mode}_${clock_name}_$kind [llength $pins]"
    puts "PASS clock_${mode}_${clock_name}_$kind"
  }
}
set unreached [lmap pin [all_registers -clock_pins] {
  expr {[dict exists $reached [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
}]
if {[llength $unreached]} {
  puts "FAIL $check: [llength $unreached] register clock pins on neither clock, such as [lindex $unreached 0]"
  exit 1
}

# late arrival of the rising edge at a clock pin, empty where the edge does not reach it
# Every figure takes the late arrival, so that the gap between early and late derates stays out of skew and offsets.
proc late_arrival {pin clock_name corner} {
  global check
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set report [sta::redirect_string_end]
  if {[regexp -line "^\\($clock_name \\^\\) r \[^:\]+:(-?\[0-9.\]+) " $report -> late]} {
    return $late
  }
  if {![regexp -line "^\\($clock_name \[v^\]\\) " $report]} {
    puts "FAIL $check: unparsed arrival of $clock_name at [get_full_name $pin], $corner corner:\n$report"
    exit 1
  }
  return ""
}

# clock gate on the way to a clock pin that the mode holds open
# The timer passes no rising edge through an ICG whose SE or ENA is held at 1, so the flops behind it have no arrival
# in the shift mode. Those are counted apart, and any other flop without one fails.
proc held_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      foreach enable {SE ENA} {
        if {[sta::pin_sim_logic_value [get_pins [$driver getName]/$enable]] eq "1"} {
          return [$driver getName]
        }
      }
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the clock gate nearest to a clock pin on its way from the port, inferred or instantiated, empty for a free flop
proc nearest_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flops that capture from a functional input port or launch to an output port through logic alone, scan ports
# included, found on the netlist of the layout
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in {clk csr_clk rst_n csr_rst_n scan_en scan_mode}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
          dict set found [$inst getName] $name
          continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DHL|DLL|TIE)} $master]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getSigType] eq "SIGNAL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc figure {name value {limit ""} {low ""} {high ""}} {
  global failed
  puts [format "FIGURE %s %.1f" $name $value]
  if {$limit ne ""} {
    puts "LIMIT $name $limit"
  }
  if {($low ne "" && $value < $low) || ($high ne "" && $value > $high)} {
    puts [format "FAIL %s: %.1f ps against a limit of %s ps" $name $value $limit]
    set failed 1
  } else {
    puts "PASS $name"
  }
}

# insertion and skew at the flops, gated ones included, and memory offsets from the flops' mean
set failed 0
set port_limit $::env(CLOCK_PORT_OFFSET)
set port_flops [expr {$mode eq "func" ? [port_registers] : {}}]
puts "clock_trees: [dict size $port_flops] port registers"
foreach clock_name {clk csr_clk} {
  foreach corner {slow fast} {
    set prefix clock_${mode}_${corner}_${clock_name}
    set arrivals {}
    set held 0
    foreach pin $flops($clock_name) {
      set arrival [late_arrival $pin $clock_name $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      } elseif {[held_gate $pin] ne ""} {
        incr held
      } else {
        puts "FAIL $check: no rising edge of $clock_name reaches [get_full_name $pin] at the $corner corner"
        exit 1
      }
    }
    puts "FIGURE ${prefix}_flops_behind_held_gates $held"
    puts "PASS ${prefix}_flops_behind_held_gates"
    if {![llength $arrivals]} {
      puts "FAIL $check: no flop of $clock_name has an arrival at the $corner corner"
      exit 1
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set flop_mean [mean $arrivals]
    figure ${prefix}_insertion_min_ps $earliest
    figure ${prefix}_insertion_mean_ps $flop_mean
    figure ${prefix}_insertion_max_ps $latest
    figure ${prefix}_flop_skew_ps [expr {$latest - $earliest}] "<=$skew_limit" "" $skew_limit

    # flops behind each clock gate against the free ones, by the mean of each gate's flops
    set free {}
    set by_gate [dict create]
    foreach pin $flops($clock_name) {
      set arrival [late_arrival $pin $clock_name $corner]
      if {$arrival eq ""} {
        continue
      }
      set gate [nearest_gate $pin]
      if {$gate eq ""} {
        lappend free $arrival
      } else {
        dict lappend by_gate $gate $arrival
      }
    }
    puts "FIGURE ${prefix}_gates [dict size $by_gate]"
    puts "PASS ${prefix}_gates"
    puts "FIGURE ${prefix}_free_flops [llength $free]"
    puts "PASS ${prefix}_free_flops"
    if {[dict size $by_gate] && [llength $free]} {
      set free_mean [mean $free]
      set gate_offsets {}
      dict for {gate arrivals} $by_gate {
        lappend gate_offsets [list [expr {[mean $arrivals] - $free_mean}] $gate]
      }
      set gate_offsets [lsort -real -index 0 $gate_offsets]
      figure ${prefix}_free_mean_ps $free_mean
      foreach {end entry} [list min [lindex $gate_offsets 0] max [lindex $gate_offsets end]] {
        lassign $entry offset gate
        puts [format "clock_trees: %s gate offset at the %s corner %.1f ps, %s" $end $corner $offset $gate]
        figure ${prefix}_gate_offset_${end}_ps $offset "-${skew_limit}..$skew_limit" -$skew_limit $skew_limit
      }
    }

    # port registers against the mean of all flops, in the functional mode
    if {$mode eq "func"} {
      set offsets {}
      set by_instance [dict create]
      foreach pin $flops($clock_name) {
        dict set by_instance [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
      }
      dict for {name port} $port_flops {
        if {![dict exists $by_instance $name]} {
          continue
        }
        set pin [dict get $by_instance $name]
        set arrival [late_arrival $pin $clock_name $corner]
        if {$arrival eq ""} {
          puts "FAIL $check: no rising edge of $clock_name reaches the port register $name at the $corner corner"
          exit 1
        }
        lappend offsets [list [expr {$arrival - $flop_mean}] $name $port]
      }
      if {[llength $offsets]} {
        set offsets [lsort -real -index 0 $offsets]
        puts "FIGURE ${prefix}_port_registers [llength $offsets]"
        puts "PASS ${prefix}_port_registers"
        foreach {end entry} [list min [lindex $offsets 0] max [lindex $offsets end]] {
          lassign $entry offset name port
          puts [format "clock_trees: %s port register offset at the %s corner %.1f ps, %s (%s)" $end $corner $offset \
            $name $port]
          if {$port_limit eq ""} {
            figure ${prefix}_port_offset_${end}_ps $offset
          } else {
            figure ${prefix}_port_offset_${end}_ps $offset "-${port_limit}..$port_limit" -$port_limit $port_limit
          }
        }
      }
    }
    if {![llength $memories($clock_name)]} {
      continue
    }
    set offsets {}
    foreach pin $memories($clock_name) {
      set arrival [late_arrival $pin $clock_name $corner]
      if {$arrival eq ""} {
        puts "FAIL $check: no rising edge of $clock_name reaches [get_full_name $pin] at the $corner corner"
        exit 1
      }
      lappend offsets [expr {$arrival - $flop_mean}]
      puts [format "clock_trees: memory %s at the %s corner %.1f ps from the flops' mean" \
        [[[sta::sta_to_db_pin $pin] getInst] getName] $corner [lindex $offsets end]]
    }
    set window $offset_low..$offset_high
    figure ${prefix}_memory_offset_min_ps [tcl::mathfunc::min {*}$offsets] $window $offset_low $offset_high
    figure ${prefix}_memory_offset_mean_ps [mean $offsets]
    figure ${prefix}_memory_offset_max_ps [tcl::mathfunc::max {*}$offsets] $window $offset_low $offset_high
  }
}

# clock tree pins, traced from each clock port through every cell with a combinational arc from the clock pin
# The trace follows the cells' arcs and not the timer's, so it also takes the branches behind gates held open.
foreach clock_name {clk csr_clk} {
  set pending {}
  foreach source [get_property [get_clocks $clock_name] sources] {
    lappend pending [[$source term] net] ""
  }
  set traced {}
  set tree {}
  set cells 0
  set outside {}
  while {[llength $pending]} {
    set pending [lassign $pending net gate]
    if {$net eq "NULL" || [dict exists $traced [get_full_name $net]]} {
      continue
    }
    dict set traced [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {![$pin is_load]} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $reached $name]} {
        dict set tree $name [list $pin $gate]
        continue
      }
      set port [$pin liberty_port]
      if {$port eq "NULL"} {
        puts "FAIL $check: $name on the $clock_name tree has no liberty view"
        exit 1
      }
      set outputs {}
      foreach arcs [[[$pin instance] liberty_cell] timing_arc_sets] {
        if {[$arcs role] eq "combinational" && [[$arcs from] name] eq [$port name]} {
          lappend outputs [[$arcs to] name]
        }
      }
      if {![llength $outputs]} {
        lappend outside $name
        continue
      }
      incr cells
      dict set tree $name [list $pin $gate]
      foreach output [lsort -unique $outputs] {
        set output_pin [[$pin instance] find_pin $output]
        set output_gate [expr {$gate eq "" ? [held_gate $output_pin] : $gate}]
        dict set tree [get_full_name $output_pin] [list $output_pin $output_gate]
        lappend pending [$output_pin net] $output_gate
      }
    }
  }
  set missing [lmap pin [concat $flops($clock_name) $memories($clock_name)] {
    expr {[dict exists $tree [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
  }]
  if {[llength $missing]} {
    puts "FAIL $check: tracing $clock_name from its port misses [llength $missing] register and memory clock pins,\
      such as [lindex $missing 0]"
    exit 1
  }
  set clock_pins [expr {[llength $flops($clock_name)] + [llength $memories($clock_name)]}]
  puts "clock_trees: $clock_name tree traced through $cells cells, [dict size $tree] pins with $clock_pins register\
    and memory clock pins"
  if {[llength $outside]} {
    puts "clock_trees: $clock_name also reaches [llength $outside] inputs outside the tree, such as [lindex $outside 0]"
  }
  set tree_pins($clock_name) $tree
}

# worst late slew on each tree, rise or fall
# The slews come from delay calculation, which needs no arrival, so the pins behind gates held open are read as well.
foreach clock_name {clk csr_clk} {
  foreach corner {slow fast} {
    set prefix clock_${mode}_${corner}_${clock_name}
    set scene [sta::find_scene $corner]
    set worst ""
    set unread {}
    set held 0
    dict for {name entry} $tree_pins($clock_name) {
      lassign $entry pin gate
      if {$gate ne ""} {
        incr held
      }
      set vertices [$pin vertices]
      if {![llength $vertices]} {
        lappend unread "$name, no timing vertex"
      }
      foreach vertex $vertices {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
          if {![string is double -strict $slew] || $slew <= 0} {
            lappend unread "$name, $edge '$slew'"
          } elseif {$worst eq "" || $slew > $worst} {
            set worst $slew
            set worst_at "$name, $edge"
          }
        }
      }
    }
    if {[llength $unread]} {
      puts "FAIL $check: [llength $unread] slews of $clock_name not read at the $corner corner, such as [lindex $unread 0]"
      exit 1
    }
    puts "FIGURE ${prefix}_tree_slew_pins [dict size $tree_pins($clock_name)]"
    puts "PASS ${prefix}_tree_slew_pins"
    puts "FIGURE ${prefix}_tree_slew_pins_behind_held_gates $held"
    puts "PASS ${prefix}_tree_slew_pins_behind_held_gates"
    puts [format "clock_trees: worst slew of %s at the %s corner, %.1f ps at %s" $clock_name $corner $worst $worst_at]
    if {$slew_limit eq ""} {
      figure ${prefix}_tree_slew_max_ps $worst
    } else {
      figure ${prefix}_tree_slew_max_ps $worst "<=$slew_limit" "" $slew_limit
    }
  }
}
exit $failed
