source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# Sizes follow from the static drop limit of 3 % (21 mV at 0.70 V) on each rail. The densest load is a 256x64 at
# 2.0 mW over 702 um2, about 4 uA/um2, against some 2.5 uA/um2 for the logic. The M1 and M2 rails carry one row pair
# each between M5 straps 5.4 um apart and drop 0.15 mV. Three M5 pairs cross each 256x64, reach its M4 stripes
# through about 160 cuts a rail (0.2 mV) and drop 0.3 mV between M6 straps. An M6 strap of 0.288 um (1.3 ohm/um)
# every 5.4 um collects 22 uA/um between M7 straps 10.8 um apart, 0.4 mV, and each M6 to M7 via array adds 0.2 mV
# at 0.24 mA. The drop inside the block thus stays under 1.5 mV, and the rest of the limit is left to the supply
# that the chip brings to the M7 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair stands 0.6 um in, so that the via stacks under it keep their M4 pads clear of the west pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays stand 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories take the M5 straps on their M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# share of the M6 and M7 tracks that the grid takes
# A track counts as taken where a wire of minimum width on it would come closer to a strap than the minimum spacing.
set tech [ord::get_db_tech]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend spans [list [expr {[$wire yMin] - $half}] [expr {[$wire yMax] + $half}]]
        } else {
          lappend spans [list [expr {[$wire xMin] - $half}] [expr {[$wire xMax] + $half}]]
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
  puts [format "pdn: %s grid takes %d of %d tracks, %.1f %%" $layer_name $taken [llength $tracks] $share]
  if {$share > 25} {
    error "pdn: the grid takes over 25 % of the $layer_name tracks"
  }
}

write_db $::env(RESULT_ODB)
write_def $::env(RESULT_DEF)
write_verilog $::env(RESULT_NETLIST)
