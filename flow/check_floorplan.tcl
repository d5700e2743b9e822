set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failed 0
set passed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass: $name"
  } else {
    incr ::failed
    puts "FAIL: $name: $detail"
  }
}

# constraints that match nothing are counted while the SDC is read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [format {
    set result [::unchecked_%1$s {*}$args]
    if {![llength $result]} {
      lappend ::unmatched [concat %1$s $args]
    }
    return $result
  } $command]
}

# layout and views
set lefs [list $::env(KIT_DIR)/tech_m7.lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_64x256.lef]
foreach lef $lefs {
  read_lef $lef
}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 INVBUF_%s_SS_nldm_220122.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# routing layers of the seven-layer set-up
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
check "technology stops at M7" [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers $routing"
set channel [open $::env(KIT_DIR)/routing_layers.tcl r]
set layer_settings [read $channel]
close $channel
set above [regexp -all -inline {M[89]|Pad} $layer_settings]
check "router layers stop at M7" [expr {![llength $above] && [string match "*-signal M2-M7*" $layer_settings]}] \
  "set-up names [string trim $layer_settings]"

# utilization over the L at the floorplan, before repair, in a database of its own
set floorplan_db [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $floorplan_db $lef
}
set block [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]
proc um2 {area} {
  expr {double($area) / ($::dbu * $::dbu)}
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
proc outline_points {block} {
  set vector [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}
set points [outline_points $block]
set count [llength $points]
set die_area 0.0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
  set die_area [expr {$die_area + double($x0) * $y1 - double($x1) * $y0}]
}
set die_area [expr {abs($die_area) / 2 / ($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $die_area}]
puts [format "floorplan: cells %.1f um2, taps %.1f um2, macros %.1f um2, L area %.1f um2, utilization %.2f %% (%.2f %% with taps)" \
  $cell_area $tap_area $macro_area $die_area $utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $die_area}]]
# The outline was fixed at the RTL freeze for 52 % utilization. The release sweep, added after the freeze, keeps that
# outline and raises the utilization by its cells, which the plan puts at about 4 points.
set frozen_outline [lsort {{0 0} {232740 0} {232740 88020} {139644 88020} {139644 146880} {0 146880}}]
set outline_nm [lsort [lmap point $points {lmap value $point {expr {round($value * 1000.0 / $dbu)}}}]]
check "outline as frozen, 232.74 x 146.88 um with the notch from (139.644, 88.020)" [expr {$outline_nm eq $frozen_outline}] \
  [join [lmap point $points {format "(%.3f, %.3f)" [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]}]]
check "utilization at the floorplan within 52 to 57 %" [expr {$utilization >= 52 && $utilization <= 57}] [format "%.2f %%" $utilization]

# the placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set points [outline_points $block]
set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set width [$die xMax]
set height [$die yMax]
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set planned_outline [list [list 0 0] [list $width 0] [list $width $notch_y] [list $notch_x $notch_y] [list $notch_x $height] [list 0 $height]]
check "outline is an L open to the northeast" [expr {[lsort $points] eq [lsort $planned_outline]}] "corners $points"
set notch [list $notch_x $notch_y $width $height]
check "notch is the northeast 0.4 W x 0.4 H" \
  [expr {abs(($width - $notch_x) - 0.4 * $width) < 0.01 * $width && abs(($height - $notch_y) - 0.4 * $height) < 0.01 * $height}] \
  "notch from ($notch_x, $notch_y) in $width x $height"

# boxes as lists {x0 y0 x1 y1}
proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# macros: legal, on grid, oriented with the pins towards the logic
set halo [expr {round($::env(MACRO_ROWS_HALO) * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
check "twelve macros" [expr {[llength $macros] == 12}] "[llength $macros] macros"
set m4_pitch [[$tech findLayer M4] getPitchY]
set m4_offset [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_first [lindex $m4_offset 0]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [box_of $inst] x0 y0 x1 y1
  set box [box_of $inst]
  set orient [$inst getOrient]
  set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $width && $y1 <= $height && ![overlaps $box $notch]}]
  check "$name inside the core" $inside "at ($x0, $y0)"
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of $other]]} {
      check "$name overlaps no macro" 0 "overlaps [$other getName]"
    }
  }
  set grid [$tech getManufacturingGrid]
  check "$name on the manufacturing grid" [expr {$x0 % $grid == 0 && $y0 % $grid == 0}] "at ($x0, $y0)"
  set pin [[$inst findITerm clk] getBBox]
  set on_track [expr {(([$pin yMin] + [$pin yMax]) / 2 - $m4_first) % $m4_pitch == 0}]
  check "$name pins on M4 tracks" $on_track "clk pin centre at [expr {([$pin yMin] + [$pin yMax]) / 2}]"
  # distance to each core edge that the macro sees with no other macro between
  set top [expr {$x0 >= $notch_x ? $notch_y : $height}]
  set right [expr {$y1 > $notch_y ? $notch_x : $width}]
  set strips [list [list 0 $y0 $x0 $y1] [list $x0 0 $x1 $y0] [list $x1 $y0 $right $y1] [list $x0 $y1 $x1 $top]]
  set to_edges [list $x0 $y0 [expr {$right - $x1}] [expr {$top - $y1}]]
  set close {}
  foreach strip $strips gap $to_edges {
    set blocked 0
    foreach other $macros {
      if {$other ne $inst && [overlaps $strip [box_of $other]]} {
        set blocked 1
      }
    }
    lappend close [expr {!$blocked && $gap > 0 && $gap < 30 * $dbu}]
  }
  check "$name flush with the core edge or 30 um from it" [expr {1 ni $close}] "gaps $to_edges"
  set planned [expr {[string match *in_view* $name] || [string match *live_0* $name] || $master eq "fakeram7_64x256" ? "MY" : "R0"}]
  check "$name in $planned" [expr {$orient eq $planned}] "placed $orient"
  # the pin edge is the left edge in R0 and the right edge in MY, and the 5 um beyond it must be open core
  if {$orient eq "MY"} {
    set face [list $x1 $y0 [expr {$x1 + 5 * $dbu}] $y1]
  } else {
    set face [list [expr {$x0 - 5 * $dbu}] $y0 $x0 $y1]
  }
  set open [expr {[lindex $face 0] >= 0 && [lindex $face 2] <= $width && ![overlaps $face $notch]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $face [box_of $other]]} {
      set open 0
    }
  }
  check "$name pins face the logic" $open "pin side blocked"
}

# keep-outs: no standard cell in the notch or in a macro halo
set in_notch 0
set in_halo 0
foreach inst $cells {
  set box [box_of $inst]
  if {[overlaps $box $notch]} {
    incr in_notch
  }
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {[overlaps $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      incr in_halo
    }
  }
}
check "no cell in the notch" [expr {$in_notch == 0}] "$in_notch cells"
check "no cell in a macro halo" [expr {$in_halo == 0}] "$in_halo cells"

# pin sides
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
set misplaced {}
set cfg_order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $place layer x0 y0 x1 y1
  if {[regexp {^(dmd_|clk$|rst_n$)} $name]} {
    set ok [expr {$layer eq "M4" && $x0 == 0}]
  } elseif {[regexp {^(csr_|scan_)} $name]} {
    set ok [expr {$layer eq "M5" && $y0 == 0}]
  } elseif {[regexp {^xbar_} $name]} {
    set vertical [expr {$layer eq "M4" && $x1 == $notch_x && $y0 >= $notch_y}]
    set horizontal [expr {$layer eq "M5" && $y1 == $notch_y && $x0 >= $notch_x}]
    set ok [expr {$vertical || $horizontal}]
    if {[regexp {^xbar_cfg\[([0-9]+)\]$} $name -> bit]} {
      lappend cfg_order [list $bit [expr {$vertical ? $height - $y0 : $height + $x0}]]
    }
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name ($layer at $x0 $y0)"
  }
}
check "each port on its edge and layer" [expr {![llength $misplaced]}] [join [lrange $misplaced 0 9] ", "]
set by_bit [lmap entry [lsort -integer -index 0 $cfg_order] {lindex $entry 1}]
check "xbar_cfg in output order along the notch" [expr {[llength $by_bit] && $by_bit eq [lsort -integer $by_bit]}] \
  "order broken"

# supply pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "every supply pin connected" [expr {![llength $loose]}] "[llength $loose] loose, such as [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  check "$net grid reaches every pin" $ok $message
}

# grid: no shape above M7, at most a quarter of the M6 and M7 tracks
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        incr high_shapes
      }
    }
  }
}
check "no supply shape above M7" [expr {$high_shapes == 0}] "$high_shapes shapes"
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          lappend spans [expr {$horizontal ? [list [expr {[$wire yMin] - $half}] [expr {[$wire yMax] + $half}]] : [list [expr {[$wire xMin] - $half}] [expr {[$wire xMax] + $half}]]}]
        }
      }
    }
  }
  set spans [lsort -unique $spans]
  set taken 0
  foreach track $tracks {
    foreach span $spans {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {100.0 * $taken / [llength $tracks]}]
  puts [format "grid: %s takes %.1f %% of the tracks" $layer_name $share]
  check "$layer_name grid share at most 25 %" [expr {$share > 0 && $share <= 25}] [format "%.1f %%" $share]
}
set notch_grid 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] $notch]} {
        incr notch_grid
      }
    }
  }
}
check "grid stays out of the notch" [expr {$notch_grid == 0}] "$notch_grid shapes"

# scan chains, traced from scan_in to scan_out
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          if {[$driver findITerm $input] ne "NULL"} {
            set next [[$driver findITerm $input] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] [clock_of $inst]
  }
}
set chained {}
set chains 0
set problems {}
set lengths {}
# loads of a net and the ports that it reaches, through the buffers that repair puts in
proc reached {net} {
  set loads {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [reached [$output getNet]] more_loads more_ports
      lappend loads {*}$more_loads
      lappend ports {*}$more_ports
    } else {
      lappend loads $iterm
    }
  }
  list $loads $ports
}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  incr chains
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  while {1} {
    lassign [reached $net] loads ports
    set next [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : [continue]}}]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    lappend chained [$inst getName]
    lappend clocks [dict get $scan_flops [$inst getName]]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set ends [expr {"scan_out\[$chain\]" in $ports}]
  if {!$ends} {
    lappend problems "chain $chain does not end at scan_out\[$chain\]"
  }
  set unique [lsort -unique $clocks]
  if {[llength $unique] != 1} {
    lappend problems "chain $chain mixes clocks $unique"
  }
  if {$chain == 15 && $unique ne "csr_clk"} {
    lappend problems "chain 15 is on $unique"
  }
  if {$chain < 15} {
    lappend lengths $length
  }
}
check "sixteen chains" [expr {$chains == 16}] "$chains chains"
check "chains end at their scan_out and keep to one clock" [expr {![llength $problems]}] [join $problems ", "]
set all_chained [expr {[llength [lsort -unique $chained]] == [dict size $scan_flops] && [llength $chained] == [dict size $scan_flops]}]
check "every scan flop in exactly one chain" $all_chained "[llength $chained] links for [dict size $scan_flops] scan flops"
set csr_flops [llength [lsearch -all [dict values $scan_flops] csr_clk]]
check "chain 15 holds every csr_clk flop" [expr {$chains == 16 && $csr_flops == [llength [lsearch -all $clocks csr_clk]]}] \
  "$csr_flops csr_clk flops"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check "chains 0 to 14 balanced" [expr {$spread <= 1}] "lengths $lengths"
}

# constraints: every name matches, every endpoint is constrained
read_sdc $::env(SDC_FILE)
check "every constraint matches an object" [expr {![llength $unmatched]}] [join [lrange $unmatched 0 4] "; "]
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set text [string trim $text]
check "no unconstrained endpoint, unclocked register or loop" [expr {$text eq ""}] [string range $text 0 400]

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
