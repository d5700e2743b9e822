set_units -time ps -capacitance fF

# clocks
set core_period 1000
set csr_period 8000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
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

# test pins in functional operation
# scan_mode is tied low in functional operation
set_case_analysis 0 [get_ports scan_mode]
# scan_en is tied low in functional operation
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival csr_clk]

# crossbar readout, the neighbour's shares of the core period
set strobe_budget [expr {0.400 * $core_period}]
set cfg_budget [expr {0.366 * $core_period}]
set_input_delay {*}$core_outside -max $strobe_budget [get_ports {xbar_strobe xbar_slot[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {xbar_strobe xbar_slot[*]}]
set_output_delay {*}$core_outside -max $cfg_budget [get_ports {xbar_cfg[*] xbar_cfg_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {xbar_cfg[*] xbar_cfg_valid}]

# demand stream, the queue manager's share of the core period each way
set stream_budget [expr {0.502 * $core_period}]
set_input_delay {*}$core_outside -max $stream_budget [get_ports {dmd_valid dmd_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {dmd_valid dmd_data[*]}]
set_output_delay {*}$core_outside -max $stream_budget [get_ports dmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports dmd_ready]

# register port
set csr_budget 3600
set_input_delay {*}$csr_outside -max $csr_budget [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$csr_outside -max $csr_budget [get_ports {csr_ack csr_err csr_rdata[*]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {csr_ack csr_err csr_rdata[*]}]

# scan ports, half a period of the clock of their chain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$csr_outside -max [expr {$csr_period / 2}] [get_ports {scan_in[15]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$csr_outside -max [expr {$csr_period / 2}] [get_ports {scan_out[15]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[15]}]

# crossings between clk and csr_clk
# The request and acknowledge levels pass through two-stage synchronisers, and address, write data and read data are
# held registers that are read only once the synchronised level says they are stable. One core period bounds the skew
# between the bits of a crossing, and hold does not apply across the asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# held data and the request level from the register port into the core, as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
# no hold relation between the asynchronous clocks, the other way
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# asynchronous resets
# A reset is asserted within the first 15 % of a cycle of its clock, and within the first half of a csr_clk cycle for
# csr_rst_n. The rest of the cycle bounds the path from the reset pin through the port's gate and the port's budget.
set rst_window [expr {0.15 * $core_period}]
set csr_rst_window [expr {0.50 * $csr_period}]
# rst_n clears its synchroniser and gates dmd_ready at once, so that no word is taken at the edge after the reset is
# asserted
set_max_delay [expr {$core_period - $rst_window}] -ignore_clock_latency -from [get_ports rst_n]
# the reset input is asynchronous, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]
# csr_rst_n clears its synchroniser and gates csr_ack in the same way
set_max_delay [expr {$csr_period - $csr_rst_window}] -ignore_clock_latency -from [get_ports csr_rst_n]
# the reset input is asynchronous, so it has no hold relation
set_false_path -hold -from [get_ports csr_rst_n]
