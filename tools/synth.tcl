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

# the inner stages guide the equivalence check of the netlist against the RTL
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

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
