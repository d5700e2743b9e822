source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT_ODB)

# both modes at the slow and the fast corner, on extracted parasitics
source $::env(FLOW_DIR)/scenes.tcl
read_spef $::env(INPUT_SPEF)

foreach scene {slow fast shift_slow shift_fast} {
  puts [format "timing: %-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORT_PREFIX)_${scene}_setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > $::env(REPORT_PREFIX)_${scene}_hold.rpt
}

set ::env(PATH_REPORT) $::env(REPORT_PREFIX)_classes.rpt
source $::env(FLOW_DIR)/path_classes.tcl
