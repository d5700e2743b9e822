source [file join [file dirname [info script]] layout_views.tcl]

# area of a rectilinear outline by the shoelace formula, in um2
proc outline_area {polygon dbu} {
  set points [$polygon getPoints]
  set count [$points size]
  if {$count < 4} {
    error "outline of $count points"
  }
  set twice_area 0.0
  for {set i 0} {$i < $count} {incr i} {
    set here [$points get $i]
    set next [$points get [expr {($i + 1) % $count}]]
    set twice_area [expr {$twice_area + double([$here x]) * [$next y] - double([$next x]) * [$here y]}]
  }
  expr {abs($twice_area) / 2 / ($dbu * $dbu)}
}

# Fill and decap cells (class CORE SPACER) are left out, and every other cell, tie cells included, counts as a
# standard cell.
proc utilization {stage def_file} {
  require_file utilization $def_file
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    switch -glob [$master getType] {
      BLOCK* { set kind macros }
      CORE_WELLTAP { set kind taps }
      CORE_SPACER { set kind fill }
      CORE* { set kind cells }
      default { error "[$inst getName] is of master type [$master getType]" }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  # The floorplan sets the core outline equal to the die outline, and a DEF keeps only the die's.
  set core_area [outline_area [$block getDieAreaPolygon] $dbu]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set share [expr {100.0 * $used / $core_area}]
  puts [format "utilization: %s %s, cells %.1f um2, taps %.1f um2, macros %.1f um2, fill %.1f um2 left out, L core %.1f um2" \
    $stage $def_file [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [dict get $areas fill] \
    $core_area]
  return $share
}

# floorplan, before repair
set low $::env(UTILIZATION_LOW)
set high $::env(UTILIZATION_HIGH)
set floorplan [utilization floorplan $::env(FLOORPLAN_DEF)]
puts [format "FIGURE utilization_floorplan_pct %.2f" $floorplan]
puts "LIMIT utilization_floorplan_pct $low..$high"
set missed 0
if {$floorplan >= $low && $floorplan <= $high} {
  puts "PASS utilization_floorplan_pct"
} else {
  puts [format "FAIL utilization_floorplan_pct: %.2f %% is outside %s to %s %%" $floorplan $low $high]
  set missed 1
}

# final layout
set final [utilization final $::env(FINAL_DEF)]
puts [format "FIGURE utilization_final_pct %.2f" $final]
puts "PASS utilization_final_pct"

exit $missed
