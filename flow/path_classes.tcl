# worst path of each class of the timing plan, against the mean clock arrival at the registers
# Sourced with the scenes and parasitics loaded. Writes a table to PATH_REPORT, one row a class and check.

set search u_allocator.u_slot_search
set walker u_allocator.u_walker
set memories [get_cells -filter "ref_name =~ fakeram*" *]

proc register_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property $cell is_sequential] || [string match ICG* [get_property $cell ref_name]]} {
        lappend pins $cell
      }
    }
  }
  if {![llength $pins]} {
    error "path_classes: no register matches $patterns"
  }
  return $pins
}

set search_caches [register_pins [list "$search.in_row*" "$search.out_row*"]]
set search_slots [register_pins [list "$search.slot\\\[*" "$search.slot_a*" "$search.slot_b*" "$search.priority_onehot*"]]
set vertices [register_pins [list "$walker.vertex_*"]]
set row_caches [register_pins [list "$walker.in_a*" "$walker.in_b*" "$walker.out_a*" "$walker.out_b*"]]
set gates [lmap cell [get_cells * -filter "ref_name =~ ICG*"] {get_pins [get_full_name $cell]/ENA}]
set memory_inputs {}
foreach cell $memories {
  foreach pin [get_pins -quiet [get_full_name $cell]/*] {
    if {[get_property $pin direction] eq "input" && ![string match clk [get_property $pin lib_pin_name]]} {
      lappend memory_inputs $pin
    }
  }
}

set classes [list \
  search_forward [list -from $search_caches -to $search_slots] \
  search_return [list -from $search_slots -to $search_caches] \
  search_cache_update [list -from $search_caches -to $search_caches] \
  gate_enables [list -to $gates] \
  hop_loop [list -from $vertices -to $vertices] \
  hop_to_row_caches [list -from $vertices -to $row_caches] \
  memory_read [list -from $memories] \
  memory_write [list -to $memory_inputs] \
  stream_in [list -from [get_ports {dmd_valid dmd_data[*]}]] \
  stream_ready [list -to [get_ports dmd_ready]] \
  strobe_in [list -from [get_ports {xbar_strobe xbar_slot[*]}]] \
  cfg_out [list -to [get_ports {xbar_cfg[*] xbar_cfg_valid}]] \
  reset_rst_n [list -from [get_ports rst_n]] \
  all [list] \
]

# latency of the rising edge at a clock pin, midway between early and late
proc clock_latency {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp -line {^\(clk \^\) r [^:]+:(-?[0-9.]+) [^:]+:(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  if {[regexp -line {^\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+) } $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc offset_text {scene pin mean} {
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    return "-"
  }
  set latency [clock_latency $scene $pin]
  if {$latency eq ""} {
    return "-"
  }
  return [format %.1f [expr {$latency - $mean}]]
}

proc clock_pin_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  foreach name {CLK clk} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$clock_pin ne ""} {
      return $clock_pin
    }
  }
  return ""
}

set channel [open $::env(PATH_REPORT) w]
puts $channel [format "%-18s %-6s %-10s %9s %8s %8s %9s  %s" class check scene slack launch capture data "startpoint -> endpoint"]
foreach {scene check} {slow max fast min} {
  set mean [mean_clock_arrival clk $scene]
  puts $channel [format "# %s: mean clk arrival at the registers %.1f ps" $scene $mean]
  foreach {name arguments} $classes {
    set paths [find_timing_paths {*}$arguments -path_delay $check -scenes $scene -sort_by_slack -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $channel [format "%-18s %-6s %-10s %9s" $name $check $scene "none"]
      continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [get_property $path points]
    set launch_arrival [get_property [lindex $points 0] arrival]
    set end_arrival [get_property [lindex $points end] arrival]
    set launch [offset_text $scene [clock_pin_of $start] $mean]
    set capture [offset_text $scene [clock_pin_of $end] $mean]
    puts $channel [format "%-18s %-6s %-10s %9.1f %8s %8s %9.1f  %s -> %s" $name $check $scene \
      [get_property $path slack] $launch $capture [expr {$end_arrival - $launch_arrival}] \
      [get_full_name $start] [get_full_name $end]]
  }
}

# hold buffers and threshold mix
set hold_buffers 0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *hold* [$inst getName]]} {
    incr hold_buffers
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts $channel [format "# cells %d, hold buffers %d, SLVT %.2f %%" $cells $hold_buffers [expr {100.0 * $slvt / $cells}]]
close $channel
