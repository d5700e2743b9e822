set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name csr_clk -period 8000 [get_ports csr_clk]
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

# crossbar readout
set_input_delay {*}$core_outside -max 470 [get_ports {xbar_strobe xbar_slot[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {xbar_strobe xbar_slot[*]}]
set_output_delay {*}$core_outside -max 430 [get_ports {xbar_cfg[*] xbar_cfg_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {xbar_cfg[*] xbar_cfg_valid}]

# demand stream
set_input_delay {*}$core_outside -max 590 [get_ports {dmd_valid dmd_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {dmd_valid dmd_data[*]}]
set_output_delay {*}$core_outside -max 590 [get_ports dmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports dmd_ready]

# register port
set_input_delay {*}$csr_outside -max 3600 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$csr_outside -max 3600 [get_ports {csr_ack csr_err csr_rdata[*]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {csr_ack csr_err csr_rdata[*]}]

# scan ports, half a period of the clock of their chain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 588 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 588 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$csr_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$csr_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[15]}]

# crossings between clk and csr_clk
# The request and acknowledge levels pass through two-stage synchronisers, and address, write data and read data are
# held registers that are read only once the synchronised level says they are stable. One core period bounds the skew
# between the bits of a crossing, and hold does not apply across the asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# held data and the request level from the register port into the core, as above
set_max_delay 1176 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
# no hold relation between the asynchronous clocks, the other way
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n clears its synchroniser and gates dmd_ready at once, so that no word is taken at the edge after the reset is
# asserted. The bound holds the output budget of dmd_ready (590 ps) and leaves 410 ps for the reset to reach the port.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# the reset input is asynchronous, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]
# csr_rst_n clears its synchroniser and gates csr_ack in the same way, within the output budget of csr_ack (3600 ps)
# and 400 ps more
set_max_delay 4000 -ignore_clock_latency -from [get_ports csr_rst_n]
# the reset input is asynchronous, so it has no hold relation
set_false_path -hold -from [get_ports csr_rst_n]
