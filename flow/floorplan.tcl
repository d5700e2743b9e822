source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# cell and macro area, plain flops counted at the area of their scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# macros by master, in data-flow order
set table_master [$db findMaster fakeram7_64x256]
set view_master [$db findMaster fakeram_256x64]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]
set view_width [expr {double([$view_master getWidth]) / $dbu}]
set view_height [expr {double([$view_master getHeight]) / $dbu}]
set tables {}
set views {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $table_master} {
    lappend tables $inst
  } elseif {[$inst getMaster] eq $view_master} {
    lappend views $inst
  }
}
if {[llength $tables] != 3 || [llength $views] != 9} {
  error "floorplan: expected 3 fakeram7_64x256 and 9 fakeram_256x64, found [llength $tables] and [llength $views]"
}

proc find_macro {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro matches $pattern"
}

# outline
# The row of nine 256x64 with five pin channels sets the width east of the 64x256 column. The height was set at
# the RTL freeze for 52% utilization over the L, which has 1 - 0.4 * 0.4 of the bounding box, and is kept since.
set notch_share 0.4
set view_channel $::env(VIEW_CHANNEL)
set column_channel $::env(COLUMN_CHANNEL)
set site_width 0.054
set row_height 0.270
set row_length [expr {9 * $view_width + 5 * $view_channel}]
set width [snap_up [expr {$table_width + $column_channel + $row_length}] $site_width]
# The height is a whole number of rows and of M4 tracks, so that the top 64x256 sits flush with its pins on track.
set height_step 2.16
set height $::env(DIE_HEIGHT)
if {abs($height / $height_step - round($height / $height_step)) > 1e-6} {
  error "floorplan: a height of $height um is not a multiple of $height_step um"
}
set notch_x [snap_down [expr {(1 - $notch_share) * $width}] $site_width]
set notch_y [snap_down [expr {(1 - $notch_share) * $height}] $row_height]
set core_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: W %.3f um, H %.3f um, notch from (%.3f, %.3f)" $width $height $notch_x $notch_y]
puts [format "floorplan: L core area %.1f um2, utilization %.2f %%" $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

set column_gap [expr {$height - 3 * $table_height}]
set band [expr {$notch_y - $view_height}]
if {$column_gap < 0} {
  error "floorplan: the 64x256 column does not fit the height"
}
if {$band < 30} {
  error "floorplan: only [format %.1f $band] um between the memory row and the notch"
}
puts [format "floorplan: column gap %.2f um, logic band under the notch %.2f um" $column_gap $band]

set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(KIT_DIR)/tracks.tcl

# The grid gets no rail along the horizontal notch edge, so the row under that edge ends at the notch.
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set notch_x_dbu [expr {round($notch_x * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y_dbu || [$box xMax] <= $notch_x_dbu} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr {($notch_x_dbu - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# 64x256 column along the west edge, mirrored so that the pins face east
# The busy maps, which the search reads together, abut at the south edge, and the request memory sits flush with the
# north edge, since a gap of under 30 um to an edge would leave rows that cannot be reached for taps. The one gap
# between them takes the west pins. Pins on M4 stay on M4 tracks with the origin on a 48 nm step.
set m4_step 0.048
# The busy maps stand two M4 steps apart. Abutted, the lowest pin of the upper one came 48 nm from the lower one's
# obstruction, against 72 nm, and one step apart the two obstructions broke the same rule.
set column_y [list 0 [expr {$table_height + 2 * $m4_step}] [snap_down [expr {$height - $table_height}] $m4_step]]
foreach pattern {*busy_out* *busy_in* *req_mem*} y $column_y {
  set inst [find_macro $tables $pattern]
  place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY -exact
}

# 256x64 row along the south edge, as mirrored and plain pairs that face a shared channel
# The two live-table pairs stand under the notch next to the last out-view, and the last live table sits flush with
# the east edge, facing the channel behind its neighbour.
set x [expr {$table_width + $column_channel}]
set row_plan {
  *in_view_0* MY *out_view_0* R0
  *in_view_1* MY *out_view_1* R0
  *in_view_2* MY *out_view_2* R0
  *live_0* MY *live_1* R0
}
foreach {left left_orient right right_orient} $row_plan {
  place_macro -macro_name [[find_macro $views $left] getName] -location [list $x 0] -orientation $left_orient -exact
  set x [expr {$x + $view_width + $view_channel}]
  place_macro -macro_name [[find_macro $views $right] getName] -location [list $x 0] -orientation $right_orient -exact
  set x [expr {$x + $view_width}]
}
set x [expr {$width - $view_width}]
place_macro -macro_name [[find_macro $views *live_2*] getName] -location [list $x 0] -orientation R0 -exact
foreach inst [concat $tables $views] {
  $inst setPlacementStatus FIRM
}

# rows around the macros, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)

# pins
# Each pin is a short stub on the edge, centred on a track of its layer, four tracks from the next one.
set pin_length 0.240
set pin_step 0.192
set m5_step 0.048

proc place_edge_pins {names edge layer start direction {step ""}} {
  global pin_length pin_step notch_x notch_y
  if {$step eq ""} {
    set step $pin_step
  }
  set half [expr {$pin_length / 2}]
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list $half $position] }
      south { set location [list $position $half] }
      notch_vertical { set location [list [expr {$notch_x - $half}] $position] }
      notch_horizontal { set location [list $position [expr {$notch_y - $half}]] }
    }
    if {$layer eq "M4"} {
      set size [list $pin_length 0.024]
    } else {
      set size [list 0.024 $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $direction * $step}]
  }
}

# the bits of a port in index order, by query
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp [format {^%s\[([0-9]+)\]$} $name] [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc on_track {value step} {
  expr {[snap_down $value $step] + $step / 4}
}

# demand stream, core clock and reset in the gap of the column, the stream next to the request memory
set names [concat clk rst_n dmd_ready dmd_valid [port_bits dmd_data]]
set pin_clearance 0.5
set gap_bottom [expr {2 * $table_height + $pin_clearance}]
set gap_top [expr {[lindex $column_y 2] - $pin_clearance}]
set step [expr {min($pin_step, $m4_step * floor(($gap_top - $gap_bottom) / ([llength $names] - 1) / $m4_step))}]
if {$step < 2 * $m4_step} {
  error "floorplan: the column gap is too short for the west pins"
}
set start [on_track [expr {($gap_bottom + $gap_top) / 2 - ([llength $names] - 1) * $step / 2}] $m4_step]
place_edge_pins $names west M4 $start 1 $step

# register port on the south edge between the column and the memory row
set names [concat csr_clk csr_rst_n csr_req csr_we csr_ack csr_err [port_bits csr_addr] [port_bits csr_wdata] [port_bits csr_rdata]]
set channel_left [expr {$table_width + $::env(MACRO_ROWS_HALO)}]
set channel_right [expr {$table_width + $column_channel - $::env(MACRO_ROWS_HALO)}]
set step [expr {min($pin_step, $m5_step * floor(($channel_right - $channel_left) / ([llength $names] - 1) / $m5_step))}]
if {$step < 2 * $m5_step} {
  error "floorplan: the south edge between the column and the row is too short for the register port"
}
set span [expr {([llength $names] - 1) * $step}]
set start [on_track [expr {($channel_left + $channel_right - $span) / 2}] $m5_step]
place_edge_pins $names south M5 $start 1 $step

# test pins on the south edge, spread over the channels of the memory row
set test_names [concat scan_en scan_mode]
foreach input [port_bits scan_in] output [port_bits scan_out] {
  lappend test_names $input $output
}
set channels {}
set x [expr {$table_width + $column_channel}]
foreach {left left_orient right right_orient} $row_plan {
  lappend channels [expr {$x + $view_width}]
  set x [expr {$x + 2 * $view_width + $view_channel}]
}
lappend channels $x
set per_channel [expr {int(ceil([llength $test_names] / double([llength $channels])))}]
foreach channel $channels {
  set names [lrange $test_names 0 [expr {$per_channel - 1}]]
  set test_names [lrange $test_names $per_channel end]
  set span [expr {([llength $names] - 1) * $pin_step}]
  set start [on_track [expr {$channel + ($view_channel - $span) / 2}] $m5_step]
  place_edge_pins $names south M5 $start 1
}

# crossbar on the notch edges
# xbar_cfg runs in output order down the vertical notch edge to the inner corner and on along the horizontal one, so
# that the readout band meets it at the corner. Valid, strobe and slot continue up the vertical edge.
set cfg_bits [port_bits xbar_cfg]
set half_bits [expr {[llength $cfg_bits] / 2}]
set vertical_names [concat [port_bits xbar_slot] xbar_strobe xbar_cfg_valid [lrange $cfg_bits 0 [expr {$half_bits - 1}]]]
set horizontal_names [lrange $cfg_bits $half_bits end]
# The crossbar pins keep 3 um from the inner corner of the notch, where the corner cuts the routing capacity.
set corner_space 3.0
set start [on_track [expr {$notch_y + $corner_space + ([llength $vertical_names] - 1) * $pin_step}] $m4_step]
if {$start + $pin_step > $height} {
  error "floorplan: the vertical notch edge is too short for the crossbar pins"
}
place_edge_pins $vertical_names notch_vertical M4 $start -1
set start [on_track [expr {$notch_x + $corner_space}] $m5_step]
place_edge_pins $horizontal_names notch_horizontal M5 $start 1

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
