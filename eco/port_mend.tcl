source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)
source $::env(KIT_DIR)/routing_layers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc register {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "mend: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "mend: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# The flops hold their register's value and drive its complement on QN. The database keeps the brackets of
# a bit's name escaped.
set request [register u_csr_cdc.request_level]
set state_0 [register {u_csr_cdc.port_state\[0\]}]
set state_1 [register {u_csr_cdc.port_state\[1\]}]
set ready [register {u_csr_cdc.u_port_sync.q\[0\]}]
set state_0_n [pin_net $state_0 QN]
set state_1_n [pin_net $state_1 QN]
set ready_n [pin_net $ready QN]
set next_old [pin_net $request D]

# csr_req after its input buffer
set port_net [[$block findBTerm csr_req] getNet]
set sinks [$port_net getITerms]
if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
  error "mend: csr_req drives [llength $sinks] pins, and one input buffer was expected"
}
set req [pin_net [[lindex $sinks 0] getInst] Y]
puts "mend: request level [$request getName], next state on [$next_old getName], request on [$req getName]"

# fill and decap beside a cell make room for new gates
proc make_room {anchor} {
  global block dbu
  set box [$anchor getBBox]
  set room_x [expr {round(4.0 * $dbu)}]
  set room_y [expr {round(0.6 * $dbu)}]
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      set other [$inst getBBox]
      if {[$other xMax] > [$box xMin] - $room_x && [$other xMin] < [$box xMax] + $room_x &&
          [$other yMax] > [$box yMin] - $room_y && [$other yMin] < [$box yMax] + $room_y} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  puts "mend: $removed fill and decap cells taken out beside [$anchor getName]"
}

# The driver of a net and the number of inversions, back through buffers and inverters
proc source_of {net} {
  set inversions 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
}

# the gate that drives an output port, through its output buffer
proc port_gate {port} {
  global block
  set driver [lindex [source_of [[$block findBTerm $port] getNet]] 0]
  if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
    error "mend: no gate drives $port"
  }
  return [$driver getInst]
}

make_room $request
global_route -start_incremental

# The request level is held low outside PORT_BUSY: next = old next AND (busy OR accept), where busy is state 2
# and accept is state 1 with csr_req and the synchronised ready level high.
proc gate {name master connections {anchor ""}} {
  global block request
  if {$anchor eq ""} {
    set anchor $request
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "mend: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [[$anchor getBBox] xMin] [[$anchor getBBox] yMin]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

set state_0_true [new_net mend_state_0]
set state_1_true [new_net mend_state_1]
set ready_true [new_net mend_ready]
set idle_ready [new_net mend_idle_ready]
set keep [new_net mend_keep]
set next_new [new_net mend_next]

set cells {}
lappend cells [gate mend_state_0_inv INVx1_ASAP7_75t_L [list A $state_0_n Y $state_0_true]]
lappend cells [gate mend_state_1_inv INVx1_ASAP7_75t_L [list A $state_1_n Y $state_1_true]]
lappend cells [gate mend_ready_inv INVx1_ASAP7_75t_L [list A $ready_n Y $ready_true]]
lappend cells [gate mend_accept AND3x1_ASAP7_75t_L [list A $state_0_true B $req C $ready_true Y $idle_ready]]
lappend cells [gate mend_hold AO22x1_ASAP7_75t_L [list A1 $state_1_true A2 $state_0_n B1 $state_1_n B2 $idle_ready Y $keep]]
[$request findITerm D] disconnect
lappend cells [gate mend_next_gate AND2x2_ASAP7_75t_L [list A $next_old B $keep Y $next_new]]
[$request findITerm D] connect $next_new

set moved_nets {}

# Each reset port's gate takes its synchroniser's output from a copy of the bypass of its own, beside the gate. The
# copy drives nothing else, so the path from the reset pin through the clear arc no longer waits on the reset tree.
foreach {port synchroniser} {dmd_ready u_core_reset_sync csr_ack u_csr_reset_sync} {
  set bypass [$block findInst $synchroniser.u_bypass]
  if {$bypass eq "NULL"} {
    error "mend: no $synchroniser.u_bypass"
  }
  set port_gate [port_gate $port]
  set taken {}
  foreach iterm [$port_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$iterm getNet]] driver inversions
    if {$driver ne "NULL" && [$driver getInst] eq $bypass} {
      if {$inversions % 2} {
        error "mend: [$port_gate getName] takes $synchroniser's output inverted"
      }
      lappend taken $iterm
    }
  }
  if {[llength $taken] != 1} {
    error "mend: [$port_gate getName] takes $synchroniser's output on [llength $taken] pins"
  }
  make_room $port_gate
  set output [new_net mend_${port}_reset]
  set connections {}
  foreach pin {A1 A2 B1 B2} {
    lappend connections $pin [pin_net $bypass $pin]
  }
  lappend connections Y $output
  set copy [gate mend_${port}_bypass [[$bypass getMaster] getName] $connections $port_gate]
  lappend cells $copy
  set iterm [lindex $taken 0]
  set old_net [$iterm getNet]
  lappend moved_nets $old_net
  $iterm disconnect
  $iterm connect $output
  puts "mend: [$port_gate getName]/[[$iterm getMTerm] getName] of $port from [$old_net getName] to a copy of $synchroniser.u_bypass"
}

# only the new gates move
foreach inst [$block getInsts] {
  if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $cells {
  lassign [$inst getLocation] x y
  puts [format "mend: %-18s %-20s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# every net on a new gate, and every net that lost a pin to one, is routed again
set nets [dict create]
foreach net $moved_nets {
  dict set nets [$net getName] $net
}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "mend: [dict size $nets] nets routed again: [lsort [dict keys $nets]]"
global_route -end_incremental

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -output_drc $::env(REPORT_PREFIX)_drc.rpt -bottom_routing_layer $::env(MEND_BOTTOM_LAYER) \
  -top_routing_layer M7

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
