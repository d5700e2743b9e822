set_thread_count $::env(THREADS)

# libraries, the memories last since the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
source $::env(KIT_DIR)/setRC.tcl

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and the x1p and xp cells crowd the pins
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers stay as written, with their polarity, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# synchronisers stay modules of their own, so that scan can leave their flops out of the chains
set_keep_hierarchy $::env(SYNCHRONISERS)

read_rtl -top $::env(DESIGN) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates inferred from register enables, only where a layout asks for them
# The kit's gate takes the enables of words of CLOCK_GATE_MIN_BITS bits or more, with at most CLOCK_GATE_MAX_BITS
# bits behind one gate. Registers behind the RTL's own gates get none, and the registers of the list stay ungated.
set gating [expr {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING) ne ""}]
if {$gating} {
  set channel [open $::env(CLOCK_GATE_EXCEPT) r]
  set except [split [string trim [read $channel]] "\n"]
  close $channel
  # Synthesis keeps the multiplexer of every enable that reads an untimed input or lies on a path with an exception,
  # and the synchronous resets read the reset ports, which carry exceptions, and scan_mode, which has no delay, through
  # the scan bypass of the reset synchronisers. In functional operation scan_mode is held low and the resets reach the
  # enables only through the last stage of their synchronisers, a path timed to the clock. For synthesis alone these
  # ports lose their exceptions and arrive with the edge of the clock named beside each, so that the enables of the
  # registers with a synchronous reset can become gates; layout and sign-off time the constraints as written.
  foreach {port clock} $::env(CLOCK_GATE_STATIC_INPUTS) {
    unset_path_exceptions -from [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(CLOCK_GATE_MAX_BITS) -not_behind_gates -except $except
}

# the inner stages guide the equivalence check of the netlist against the RTL
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
if {$gating} {
  # hints for the check, which prove the gates as enables, and the gate before each register
  write_hints $::env(SYNTH_HINTS)
  write_register_record -flat $::env(SYNTH_REPORTS)/registers.tsv
}

report_results
report_design_area > $::env(SYNTH_REPORTS)/area.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/paths.rpt
write_netlist $::env(SYNTH_REPORTS)/hierarchy.v
write_netlist -flat $::env(SYNTH_NETLIST)

# instances of the synchroniser modules, as named in the flat netlist
set channel [open $::env(SYNTH_REPORTS)/hierarchy.v r]
set text [read $channel]
close $channel
# A parameterised module can be written in variants, whose names add a suffix to the module's.
set pattern [format {\n\s*(%s)((?:__|\$)\S*)?\s+\\?(\S+)\s*\(} [join $::env(SYNCHRONISERS) |]]
set channel [open $::env(SYNTH_SYNCHRONISERS) w]
foreach {all module variant name} [regexp -all -inline $pattern $text] {
  puts $channel $name
}
close $channel
