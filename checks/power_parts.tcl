# Power of a signed-off layout by part, for the chip's power budget and for the bounds of power recovery.
#
# Reads a sign-off run's folder (SIGNOFF_DIR): the database that it exported, the parasitics that it extracted, its
# port loads, its copies of the memories' Liberty and the workload's activity, so that each instance's power is the
# one in the sign-off's own table. Writes one row an instance (RESULT_TSV) with its part of the block, and prints the
# block's power after three trial changes, each undone before the next:
#   downsize  every data-path cell off the port paths takes the smallest allowed cell of its family
#   rvt       every such cell, hold buffers included, takes the RVT cell of the same name
#   flop_rvt  every flop takes the RVT cell of the same name (for comparison only: flops are left out of the recovery)
# With CORNER=SS it reads the slow Liberty (0.63 V, 100 C) instead and writes only each instance's leakage.
#
# Parts: macro, clock_tree (buffers and inverters from the clock ports to the clock gates, flops and memories),
# clock_gate, flop, hold (buffers that hold repair inserted), logic (every other cell). A cell is on a port path when
# a chain of combinational cells joins it to an input port other than a clock, or to an output port.

set signoff_dir $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set clock_ports $::env(CLOCK_PORTS)
set supply $::env(SUPPLY_V)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [list $signoff_dir/layout/final.odb $signoff_dir/parasitics/TT.spef $signoff_dir/power/ports.sdc \
    $signoff_dir/activity/activity.tcl $signoff_dir/power/macro0.lib $signoff_dir/power/macro1.lib] {
  if {![file exists $file]} {
    puts "FAIL power_parts: $file is missing"
    exit 1
  }
}

# the kit's cells in all three thresholds, since the trials swap to RVT
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${vt}_${corner}_nldm_*.lib.gz]] {
    read_liberty $file
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# the memories have a typical view only
read_liberty $signoff_dir/power/macro0.lib
read_liberty $signoff_dir/power/macro1.lib
read_db $signoff_dir/layout/final.odb
# the RVT cells' abstracts, so that the trials can swap to them, unless the database holds them already
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

set block [ord::get_db_block]

# names as the sign-off's table prints them, without escapes
proc key {name} { return [string map {\\ {}} $name] }

# leakage alone at the slow corner, which needs no activity
if {$corner ne "TT"} {
  set table [open $::env(RESULT_TSV) w]
  puts $table "instance\tcell\tleakage_w"
  foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [key [get_full_name $inst]] [get_property $inst ref_name] \
      [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]] \t]
  }
  close $table
  puts "PASS power_parts $corner leakage"
  exit 0
}

# --- parts ------------------------------------------------------------------------------------------------------

proc master_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} { return macro }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* $name]} { return physical }
  if {[regexp {^(SDF|DFF)} $name]} { return flop }
  if {[regexp {^ICG} $name]} { return clock_gate }
  return logic
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

array set part {}
foreach inst [$block getInsts] {
  set kind [master_kind $inst]
  if {$kind eq "logic" && [string match hold* [$inst getName]]} { set kind hold }
  set part([key [$inst getName]]) $kind
}

# the clock network: forward from the clock ports through every cell that is not a flop or a memory
set queue {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "FAIL power_parts: no clock port $name"
    exit 1
  }
  lappend queue [$bterm getNet]
}
array set seen_net {}
set strange 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists seen_net([$net getName])]} continue
  set seen_net([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [key [$inst getName]]
    switch $part($name) {
      flop - macro { continue }
      clock_gate { }
      logic - hold {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          puts "clock network: [$inst getName] ([[$inst getMaster] getName]) is neither a buffer nor an inverter"
          incr strange
        }
        set part($name) clock_tree
      }
    }
    foreach out [output_nets $inst] { lappend queue $out }
  }
}
if {$strange} {
  puts "FAIL power_parts: $strange cells of the clock network are neither buffers nor inverters"
  exit 1
}

# port paths: forward from the other input ports and backward from the output ports, through combinational cells
array set on_port_path {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  if {[$bterm getNet] ne "NULL"} { lappend queue [list [$bterm getIoType] [$bterm getNet]] }
}
array unset seen_net
array set seen_net {}
while {[llength $queue]} {
  lassign [lindex $queue 0] direction net
  set queue [lrange $queue 1 end]
  if {[info exists seen_net($direction,[$net getName])]} continue
  set seen_net($direction,[$net getName]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [key [$inst getName]]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      set next [output_nets $inst]
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      set next [input_nets $inst]
    } else {
      continue
    }
    if {$part($name) ni {logic hold}} continue
    set on_port_path($name) 1
    foreach out $next { lappend queue [list $direction $out] }
  }
}

# --- power ------------------------------------------------------------------------------------------------------

read_spef $signoff_dir/parasitics/TT.spef
# the sign-off writes its port loads in pF
set_cmd_units -time ns -capacitance pF
source $signoff_dir/power/ports.sdc
# the workload's activity of every pin, as the sign-off set it; sourced again to undo a change
namespace eval ::so {}
proc annotate {} { uplevel #0 [list source $::signoff_dir/activity/activity.tcl] }
annotate

set scene [sta::cmd_scene]

proc block_power {} {
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    set total [expr {$total + [lindex [sta::instance_power $inst $::scene] 3]}]
  }
  return $total
}

# smallest allowed cell of the same family and threshold; the flow leaves out the x1p and xp cells
array set smallest_of {}
proc smallest_cell {master} {
  if {[info exists ::smallest_of($master)]} { return $::smallest_of($master) }
  set ::smallest_of($master) [find_smallest_cell $master]
  return $::smallest_of($master)
}

proc find_smallest_cell {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive vt]} { return "" }
  set best $master
  set best_area [get_property [get_lib_cells */$master] area]
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[string match *x1p* $name] || [string match *xp* $name]} continue
    if {![regexp "^${family}x(p?\[0-9\]+(?:p\[0-9\]+)?f?)_ASAP7_75t_$vt\$" $name]} continue
    set area [get_property $cell area]
    if {$area < $best_area && [sta::equiv_cells [get_lib_cells */$master] $cell]} {
      set best $name
      set best_area $area
    }
  }
  return $best
}

set table [open $::env(RESULT_TSV) w]

# each eligible cell's input pins: the switching power that their capacitance costs on the nets that drive them
proc input_switching {inst} {
  set sum 0.0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} continue
    set port [$pin liberty_port]
    if {$port eq "NULL"} continue
    set density [lindex [get_property $pin activity] 0]
    set cap [expr {[get_property $port capacitance] * 1e-12}]
    set sum [expr {$sum + 0.5 * $cap * $::supply * $::supply * $density}]
  }
  return $sum
}

# the flops' clock pins: their internal power with every other pin still. All activities are read before the first
# is set, since each change makes the next reading propagate them again, and the workload's are set again after.
set saved {}
foreach inst [sta::network_leaf_instances] {
  if {$part([key [get_full_name $inst]]) ne "flop"} continue
  foreach pin [get_pins -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || [get_property $port is_register_clock]} continue
    lassign [get_property $pin activity] density duty
    lappend saved $pin $density $duty
  }
}
foreach {pin density duty} $saved {
  sta::set_power_pin_activity $pin 0 [expr {$duty >= 0.5 ? 1 : 0}]
}
array set clock_pin {}
foreach inst [sta::network_leaf_instances] {
  set name [key [get_full_name $inst]]
  if {$part($name) eq "flop"} {
    set clock_pin($name) [lindex [sta::instance_power $inst $scene] 0]
  }
}
annotate

set base [block_power]
set eligible {}
puts $table "instance\tcell\tpart\tport_path\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tinput_switching_w\tsmallest"
foreach inst [sta::network_leaf_instances] {
  set name [key [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set port_path [info exists on_port_path($name)]
  set smallest ""
  if {$part($name) in {logic hold} && !$port_path} {
    lappend eligible $inst
    set smallest [smallest_cell $cell]
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set clock [expr {[info exists clock_pin($name)] ? $clock_pin($name) : 0.0}]
  puts $table [join [list $name $cell $part($name) $port_path $internal $switching $leakage $clock \
    [input_switching $inst] $smallest] \t]
}
close $table
puts [format "FIGURE power_base_w %.9g" $base]

# trial: downsizing of the eligible logic cells (hold buffers stay, as the next means takes them out)
set changed {}
foreach inst $eligible {
  set name [key [get_full_name $inst]]
  if {$part($name) ne "logic"} continue
  set cell [get_property $inst ref_name]
  set small [smallest_cell $cell]
  if {$small ne "" && $small ne $cell} {
    replace_cell $inst [get_lib_cells */$small]
    lappend changed $inst $cell
  }
}
puts [format "FIGURE power_downsize_w %.9g cells %d" [block_power] [expr {[llength $changed] / 2}]]
foreach {inst cell} $changed { replace_cell $inst [get_lib_cells */$cell] }

# trial: RVT for the eligible cells, hold buffers included
set changed {}
foreach inst $eligible {
  set cell [get_property $inst ref_name]
  set rvt [regsub {_ASAP7_75t_(L|SL)$} $cell _ASAP7_75t_R]
  if {$rvt ne $cell} {
    replace_cell $inst [get_lib_cells */$rvt]
    lappend changed $inst $cell
  }
}
puts [format "FIGURE power_rvt_w %.9g cells %d" [block_power] [expr {[llength $changed] / 2}]]
foreach {inst cell} $changed { replace_cell $inst [get_lib_cells */$cell] }

# comparison: RVT for every flop
set changed {}
foreach inst [sta::network_leaf_instances] {
  if {$part([key [get_full_name $inst]]) ne "flop"} continue
  set cell [get_property $inst ref_name]
  set rvt [regsub {_ASAP7_75t_(L|SL)$} $cell _ASAP7_75t_R]
  if {$rvt ne $cell} {
    replace_cell $inst [get_lib_cells */$rvt]
    lappend changed $inst $cell
  }
}
puts [format "FIGURE power_flop_rvt_w %.9g cells %d" [block_power] [expr {[llength $changed] / 2}]]
foreach {inst cell} $changed { replace_cell $inst [get_lib_cells */$cell] }

set again [block_power]
if {abs($again - $base) > 1e-12 * max(1.0, $base)} {
  puts [format "FAIL power_parts: the trials were not undone (%.9g W against %.9g W)" $again $base]
  exit 1
}
puts "PASS power_parts TT"
