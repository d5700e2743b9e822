set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir $::env(KIT_DIR)
file mkdir $kit_dir

# layers above M7 and the vias that reach them
set removed_layers {V7 M8 V8 M9 V9 Pad}

proc read_lines {path} {
  set channel [open $path r]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
}

proc names_removed_layer {text} {
  foreach layer $::removed_layers {
    if {[regexp "(^|\\s)(LAYER|LAYERS)\\s+$layer\\s*;" $text]} {
      return 1
    }
  }
  return 0
}

# technology LEF
set tech_lines {}
set block {}
set block_name ""
foreach line [read_lines $platform_dir/lef/asap7_tech_1x_201209.lef] {
  if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
    set block_name $name
    set block_kind $kind
    set block [list $line]
    continue
  }
  if {$block_name ne ""} {
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*$" $line]} {
      set drop [expr {$block_kind eq "LAYER" && $block_name in $removed_layers}]
      if {$block_kind ne "LAYER" && [names_removed_layer [join $block "\n"]]} {
        set drop 1
      }
      if {$drop} {
        puts "layers: dropped $block_kind $block_name"
      } else {
        lappend tech_lines {*}$block
      }
      set block_name ""
    }
    continue
  }
  lappend tech_lines $line
}
write_lines $kit_dir/tech_m7.lef $tech_lines

# extraction values per layer and via
set rc_lines {}
foreach line [read_lines $platform_dir/setRC.tcl] {
  if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name]} {
    if {$name in $removed_layers} {
      continue
    }
  }
  lappend rc_lines $line
}
write_lines $kit_dir/setRC.tcl $rc_lines

# routing tracks
set track_lines {}
foreach line [read_lines $platform_dir/openRoad/make_tracks.tcl] {
  if {[regexp {make_tracks\s+(\S+)} $line -> name] && $name in $removed_layers} {
    continue
  }
  lappend track_lines $line
}
write_lines $kit_dir/tracks.tcl $track_lines

# router layer list
set channel [open $kit_dir/routing_layers.tcl w]
puts $channel "set_routing_layers -signal M2-M7 -clock M4-M7"
close $channel

# check the derived set-up
set channel [open $kit_dir/tech_m7.lef r]
set text [read $channel]
close $channel
set routing {}
foreach {all name} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n\s*TYPE ROUTING} $text] {
  lappend routing $name
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
  error "layers: routing layers of the derived LEF are $routing"
}
foreach layer $removed_layers {
  if {[regexp "\\m$layer\\s*;" $text]} {
    error "layers: $layer still named in the derived LEF"
  }
}
puts "layers: routing layers $routing written to $kit_dir"
