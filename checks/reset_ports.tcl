set check reset_ports
source [file join [file dirname [info script]] layout_views.tcl]
require_file $check $::env(FINAL_DEF)
require_file $check $::env(RESET_SDC)
require_file $check $::env(RESET_SPEF)
set lib_dir $platform_dir/lib/NLDM

# slow corner, LVT and SLVT
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_def $::env(FINAL_DEF)
read_spef $::env(RESET_SPEF)

# drivers without parasitics, those of nets without loads aside
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL $check: unparsed parasitic annotation of $::env(RESET_SPEF):\n$annotation"
  exit 1
}
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
if {[llength $listed] != 2 * ($unannotated + $partial)} {
  puts "FAIL $check: unparsed parasitic annotation of $::env(RESET_SPEF):\n$annotation"
  exit 1
}
set missing {}
foreach {line pin_name} $listed {
  set driver [sta::find_pin $pin_name]
  if {$driver eq "NULL" || [$driver net] eq "NULL"} {
    lappend missing $pin_name
    continue
  }
  set loads [llength [get_ports -quiet -of_objects [$driver net]]]
  foreach pin [get_pins -of_objects [$driver net]] {
    if {[$pin is_load]} {
      incr loads
    }
  }
  if {$loads} {
    lappend missing $pin_name
  }
}
if {[llength $missing]} {
  puts "FAIL $check: [llength $missing] drivers of $::env(FINAL_DEF) lack parasitics in $::env(RESET_SPEF), such as\
    [lindex $missing 0]"
  exit 1
}
puts "reset_ports: [expr {$unannotated + $partial}] drivers without parasitics, every one on a net without loads"

# The port budgets count from the register nearest the mean clock arrival, as in the flow after the clock trees.
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
set_propagated_clock [all_clocks]

if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  puts "FAIL $check: the timer reports time in units of [sta::unit_scale time] s, not ps"
  exit 1
}

# OpenSTA times no path through a preset or clear arc unless this is set. Both resets reach their ports only through
# the RESETN to QN arc of their synchroniser's flops.
set sta_preset_clear_arcs_enabled 1

file mkdir $::env(CHECKS_OUT)
set report_file $::env(CHECKS_OUT)/reset_ports.rpt
set report [open $report_file w]
set failed 0
foreach {port endpoint synchroniser} {rst_n dmd_ready u_core_reset_sync csr_rst_n csr_ack u_csr_reset_sync} {
  set name reset_${port}_${endpoint}_arrival_ps

  # A report deletes the path ends that an earlier search returned, so the report comes first.
  sta::redirect_string_begin
  report_checks -from [get_ports $port] -to [get_ports $endpoint] -path_delay max -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1
  set text [sta::redirect_string_end]
  puts $report $text
  set ends [find_timing_paths -from [get_ports $port] -to [get_ports $endpoint] -path_delay max]
  if {![llength $ends]} {
    puts "FAIL $name: no path from $port to $endpoint"
    set failed 1
    continue
  }
  set path_end [lindex $ends 0]

  # the synchroniser's clear arc
  set clear_arc ""
  set previous NULL
  foreach pin [lreverse [[$path_end path] pins]] {
    if {$previous ne "NULL" && [$previous liberty_port] ne "NULL" && [$pin liberty_port] ne "NULL"
        && [$previous instance] eq [$pin instance]} {
      set instance [$pin instance]
      foreach arcs [[$instance liberty_cell] timing_arc_sets] {
        if {[$arcs role] eq "Reg Set/Clr" && [[$arcs from] name] eq [[$previous liberty_port] name]
            && [[$arcs to] name] eq [[$pin liberty_port] name]
            && [string first $synchroniser. [get_full_name $instance]] == 0} {
          set clear_arc "[get_full_name $previous] to [[$pin liberty_port] name]"
        }
      }
    }
    set previous $pin
  }
  if {$clear_arc eq ""} {
    puts "FAIL $name: the path from $port to $endpoint does not pass through a clear arc of $synchroniser"
    set failed 1
    continue
  }

  # bound from the max delay and the port's output delay
  if {![$path_end is_path_delay]} {
    puts "FAIL $name: the path from $port to $endpoint ends on no max delay"
    set failed 1
    continue
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay$} $text -> max_delay]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay$} $text -> output_delay]} {
    puts "FAIL $name: unparsed max delay or output delay in the report of $port to $endpoint"
    set failed 1
    continue
  }
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set bound [expr {[$path_end data_required_time] * 1e12}]
  if {abs($max_delay + $output_delay - $bound) > 0.1} {
    puts [format "FAIL %s: required time %.1f ps is not the max delay %s ps less the output delay %s ps" $name \
      $bound $max_delay [expr {-$output_delay}]]
    set failed 1
    continue
  }
  set slack [expr {$bound - $arrival}]
  puts [format "reset_ports: %s to %s through %s, arrival %.1f ps, bound %.1f ps (max delay %s less output delay %s),\
    slack %.1f ps" $port $endpoint $clear_arc $arrival $bound $max_delay [expr {-$output_delay}] $slack]
  puts [format "FIGURE %s %.1f" $name $arrival]
  puts [format "LIMIT %s <=%.1f" $name $bound]
  if {$slack < 0} {
    puts [format "FAIL %s: %.1f ps against a bound of %.1f ps, slack %.1f ps" $name $arrival $bound $slack]
    set failed 1
  } else {
    puts "PASS $name"
  }
}
close $report
puts "reset_ports: paths in $report_file"
exit $failed
