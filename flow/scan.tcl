source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# flops of the synchronisers, which stay out of the chains
set channel [open $::env(SYNTH_SYNCHRONISERS) r]
set synchronisers [split [string trim [read $channel]] "\n"]
close $channel

proc in_synchroniser {name} {
  foreach prefix $::synchronisers {
    if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
      return 1
    }
  }
  return 0
}

proc term_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

if {$::env(SCAN_STEP) eq "swap"} {
  # plain flops become scan flops with the same drive and threshold
  # The scan flop has more pins than the plain one, so each flop is rebuilt under its own name with its nets.
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      continue
    }
    set name [$inst getName]
    if {[in_synchroniser $name]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets [dict create CLK [term_net $inst CLK] D [term_net $inst D] QN [term_net $inst QN]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept synchroniser flops kept"

  # test enables of the clock gates that synthesis inferred, which it ties low, taken to scan_en as the RTL's own
  # gates have theirs, so that every flop shifts in scan mode
  set tied 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net eq $scan_en} {
      continue
    }
    set driver NULL
    if {$net ne "NULL"} {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
    }
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
      error "scan: the test enable of [$inst getName] is neither scan_en nor tied low"
    }
    $iterm disconnect
    $iterm connect $scan_en
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr tied
  }
  if {$tied} {
    puts "scan: $tied inferred clock gates take their test enable from scan_en"
  }
}

if {$::env(SCAN_STEP) eq "stitch"} {
  # clock of each scan flop, traced back through buffers, inverters and clock gates to its port
  proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set next NULL
      foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
      if {$next eq "NULL"} {
        return ""
      }
      set net $next
    }
    return ""
  }

  set core_flops {}
  set csr_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [term_net $inst CLK]]
    lassign [$inst getLocation] x y
    switch $clock {
      clk { lappend core_flops [list $inst $x $y] }
      csr_clk { lappend csr_flops [list $inst $x $y] }
      default { error "scan: [$inst getName] has no clock from a port" }
    }
  }

  # order by location
  # Flops are taken in horizontal bands of ten rows, west to east and east to west in turn, so that a run of the
  # order stays in one area of the die.
  set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  proc band_order {flops band} {
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    return [lmap entry $sorted {lindex $entry 3}]
  }

  # fifteen balanced chains on clk, chain 15 on csr_clk
  set core_order [band_order $core_flops $band]
  set core_chains 15
  set chains {}
  set count [llength $core_order]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
  }
  lappend chains [band_order $csr_flops $band]

  # chain ends outside every clock gate, where a layout asks for it
  # The first flop of a chain captures from scan_in and the last launches to scan_out, so both are port registers,
  # which keep the arrival of the ungated tree. The nearest ungated flop in the order takes each end's place.
  proc behind_gate {inst} {
    set net [term_net $inst CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return 0
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        error "scan: the clock of [$inst getName] has no driver"
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return 1
      }
      set net [term_net $driver A]
      if {$net eq "NULL"} {
        error "scan: the clock of [$inst getName] passes [$driver getName], which has no input A"
      }
    }
    error "scan: the clock of [$inst getName] was not traced to its port"
  }
  if {$::env(SCAN_UNGATED_ENDS) ne ""} {
    # ends in chain order, each a chain, its first or last place and the place's flop
    set ends {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      lappend ends [list $chain 0] [list $chain end]
    }
    set taken [dict create]
    foreach entry $ends {
      lassign $entry chain place
      dict set taken [[lindex $chains $chain $place] getName] 1
    }
    set moved 0
    foreach entry $ends {
      lassign $entry chain place
      set flop [lindex $chains $chain $place]
      if {![behind_gate $flop]} {
        continue
      }
      # the ungated flop nearest to the gated end, from any chain of the same clock, that is no end itself
      lassign [$flop getLocation] x y
      set best ""
      set best_distance 0
      set pool [expr {$chain == 15 ? {15} : [lsearch -all -inline -not [lsearch -all $chains *] 15]}]
      foreach other $pool {
        set members [lindex $chains $other]
        for {set index 0} {$index < [llength $members]} {incr index} {
          set candidate [lindex $members $index]
          if {[dict exists $taken [$candidate getName]] || [behind_gate $candidate]} {
            continue
          }
          lassign [$candidate getLocation] cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $other $index]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        error "scan: no flop outside the clock gates is left for an end of chain $chain"
      }
      lassign $best other index
      set candidate [lindex $chains $other $index]
      lset chains $other [lreplace [lindex $chains $other] $index $index]
      set members [lindex $chains $chain]
      if {$place eq "end"} {
        lappend members $candidate
      } else {
        set members [linsert $members 0 $candidate]
      }
      lset chains $chain $members
      dict set taken [$candidate getName] 1
      incr moved
    }
    puts "scan: $moved chain ends taken from the nearest flop outside the clock gates"
  }

  # stitch from scan_in to scan_out
  # The RTL ties each scan_out low, so the tie cell is taken off and a buffer drives the port from the last flop.
  set order_file [open $::env(SCAN_CHAINS) w]
  puts $order_file "chain\tposition\tinstance\tclock"
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} {
      error "scan: chain $chain is empty"
    }
    set clock [expr {$chain == 15 ? "csr_clk" : "clk"}]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $previous
    }
    set position 0
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [term_net $inst QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        [$inst findITerm QN] connect $previous
      }
      puts $order_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$clock"
      incr position
    }
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set connected 0
        foreach term [$tie getITerms] {
          if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
            incr connected
          }
        }
        if {!$connected} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $flops] flops on $clock"
  }
  close $order_file

  # buffer tree for scan_en
  # Placement may already have buffered the net. Those buffers go, and groups of nearby pins get a buffer each, with
  # the group buffers under a second level of buffers below the port, so that no net of the tree drives over 32 pins.
  proc scan_enable_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        error "scan: scan_en passes [$inst getName] ($master), which the tree cannot take apart"
      }
      lappend sinks $iterm
    }
    return $sinks
  }
  proc remove_buffers {net} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      remove_buffers $output
      set loads {}
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      odb::dbInst_destroy $inst
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $output
    }
  }
  $scan_en setDoNotTouch 0
  remove_buffers $scan_en
  set tree_master [$db findMaster BUFx4_ASAP7_75t_L]
  set loads {}
  foreach iterm [scan_enable_sinks $scan_en] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  # pins are grouped in order along bands of 5.4 um, one M5 strap pitch
  proc build_level {loads master prefix group block} {
    set keyed {}
    foreach load $loads {
      lassign $load iterm x y
      set row [expr {$y / 5400}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $iterm $x $y]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set drivers {}
    for {set first 0} {$first < [llength $sorted]} {incr first $group} {
      set members [lrange $sorted $first [expr {$first + $group - 1}]]
      set index [llength $drivers]
      set net [odb::dbNet_create $block "${prefix}_$index"]
      set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member row key iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    return $drivers
  }
  set leaves [build_level $loads $tree_master scan_en_leaf 32 $block]
  set branches [build_level $leaves $tree_master scan_en_branch 16 $block]
  foreach branch $branches {
    [lindex $branch 0] connect $scan_en
  }
  puts "scan: scan_en drives [llength $branches] branch buffers over [llength $leaves] leaf buffers"
  global_connect
}

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
