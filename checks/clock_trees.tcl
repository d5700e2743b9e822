set mode $::env(CLOCK_MODE)
set check clock_trees_$mode
source [file join [file dirname [info script]] layout_views.tcl]
require_file $check $::env(FINAL_DEF)
require_file $check $::env(CLOCK_SDC)
set lib_dir $platform_dir/lib/NLDM

# slow and fast corners, LVT and SLVT
# The memories have a typical view only, which both corners take.
define_corners slow fast
foreach vt {LVT SLVT} {
  foreach {corner process} {slow SS fast FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}
foreach corner {slow fast} {
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

read_def $::env(FINAL_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics
set block [ord::get_db_block]
set spef $::env(CLOCK_SPEF)
if {$::env(CLOCK_PARASITICS) ni {placement extracted}} {
  puts "FAIL $check: parasitics are placement or extracted, not $::env(CLOCK_PARASITICS)"
  exit 1
}
if {$::env(CLOCK_PARASITICS) eq "placement"} {
  source $::env(KIT_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "clock_trees: parasitics estimated from placement, so the figures are estimates"
} else {
  if {$spef eq ""} {
    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {!$routed} {
      puts "FAIL $check: $::env(FINAL_DEF) has no routed wires to extract"
      exit 1
    }
    require_file $check $::env(CLOCK_RULES)
    file mkdir $::env(CHECKS_OUT)
    set spef $::env(CHECKS_OUT)/[file rootname [file tail $::env(FINAL_DEF)]].spef
    define_process_corner -ext_model_index 0 $::env(CLOCK_RULES)
    extract_parasitics -ext_model_file $::env(CLOCK_RULES)
    write_spef $spef
  }
  require_file $check $spef
  # One extraction serves both corners, so the corners differ in their cells only.
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "clock_trees: parasitics from $spef"
}

if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  puts "FAIL $check: the timer reports time in units of [sta::unit_scale time] s, not ps"
  exit 1
}

# register and memory clock pins of each clock, every one on clk or csr_clk
set reached {}
foreach clock_name {clk csr_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "FAIL $check: $::env(CLOCK_SDC) defines no clock $clock_name"
    exit 1
  }
  set sinks [all_registers -clock_pins -clock $clock]
  if {![llength $sinks]} {
    puts "FAIL $check: no register clock pin on $clock_name"
    exit 1
  }
  foreach pin $sinks {
    dict set reached [get_full_name $pin] $clock_name
  }
  puts "FIGURE clock_${mode}_${clock_name}_sinks [llength $sinks]"
  puts "PASS clock_${mode}_${clock_name}_sinks"
}
set unreached [lmap pin [all_registers -clock_pins] {
  expr {[dict exists $reached [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
}]
if {[llength $unreached]} {
  puts "FAIL $check: [llength $unreached] register clock pins on neither clock, such as [lindex $unreached 0]"
  exit 1
}

# insertion delay and skew at the register and memory clock pins
# The figures are those of the timer's latency report for rising edges: the largest late arrival, the smallest early
# arrival and their difference.
foreach clock_name {clk csr_clk} {
  set clock [get_clocks $clock_name]
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 1
    set report [sta::redirect_string_end]
    set section [lindex [split [regsub -all {\n\s*\n} $report "\f"] "\f"] 0]
    if {![regexp {rise -> rise} $section]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $section -> minimum maximum]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $section -> skew]} {
      puts "FAIL $check: unparsed latency report of $clock_name at the $corner corner:\n$report"
      exit 1
    }
    set prefix clock_${mode}_${corner}_${clock_name}
    foreach {name value} [list max_insertion_ps $maximum min_insertion_ps $minimum skew_ps $skew] {
      puts "FIGURE ${prefix}_$name $value"
      puts "PASS ${prefix}_$name"
    }
  }
}
