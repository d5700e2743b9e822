set_units -time ps -capacitance fF

# clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name csr_clk -period $shift_period [get_ports csr_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have typical views only, so their arcs carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# test pins in shift
# scan_mode is held high throughout test, which bypasses the reset synchronisers and disables the memories
set_case_analysis 1 [get_ports scan_mode]
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival csr_clk]

# scan chains 0 to 14 are on clk and chain 15 on csr_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# core side ports
set core_inputs [get_ports {rst_n xbar_strobe xbar_slot[*] dmd_valid dmd_data[*]}]
set core_outputs [get_ports {xbar_cfg[*] xbar_cfg_valid dmd_ready}]
set_input_delay {*}$core_outside -max [expr {0.3 * $shift_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max [expr {0.3 * $shift_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.3 * $shift_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max [expr {0.3 * $shift_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# register port side ports
set csr_inputs [get_ports {csr_rst_n csr_req csr_we csr_addr[*] csr_wdata[*] scan_in[15]}]
set csr_outputs [get_ports {csr_ack csr_err csr_rdata[*] scan_out[15]}]
set_input_delay {*}$csr_outside -max [expr {0.3 * $shift_period}] $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max [expr {0.3 * $shift_period}] $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# crossings between clk and csr_clk
# Both clocks run at the shift period but are not related, and no chain mixes them. The functional crossings
# still end at two-stage synchronisers or held registers, so they keep the functional core period as their bound.
set core_period 1000
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# held data and the request level from the register port into the core, as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# no hold relation between the unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
# no hold relation between the unrelated clocks, the other way
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
