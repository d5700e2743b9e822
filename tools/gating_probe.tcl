# Reduced case of the registers that synthesis did not gate in release 1.6 (tests/cases/gating_reset), built with
# the release's gating settings and the bypass of the reset written by kit cells or as an assignment.
# Usage: gatesyn tools/gating_probe.tcl KIT_CELLS (1 or 0); the note SEQ-011 tells the gates inferred.
set kit_cells [lindex $argv 0]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib {SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz SEQ_LVT_SS_nldm_220123.lib
    AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$lib
}
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_register_policy keep
set_keep_registers
read_rtl -top gating_reset -parameter KIT_CELLS=$kit_cells tests/cases/gating_reset/gating_reset.sv
read_sdc tests/cases/gating_reset/gating_reset.sdc
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 32
synthesize
