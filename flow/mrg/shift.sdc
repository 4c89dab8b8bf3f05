# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built once the tree is built and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]

# CLK PORTS
# scan_en has no case analysis here, so its own transition from the port to every scan enable and
# clock gate test pin is timed against this clock, as are the shift and functional paths.
set core_inputs [get_ports {rst_n scan_en scan_in[0:14] shp_valid shp_data* mw_valid mw_data* src_valid src_data* col_valid col_data* ref_req_credit* ref_rsp_valid* ref_rsp_data* res_ready}]
set core_outputs [get_ports {scan_out[0:14] shp_ready mw_ready src_ready col_ready ref_req_valid* ref_req_data* res_valid res_data*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CSR_CLK PORTS
set register_port_inputs [get_ports {csr_rst_n csr_req csr_write csr_addr* csr_wdata* scan_in[15]}]
set register_port_outputs [get_ports {csr_ack csr_rdata* scan_out[15]}]
set_input_delay {*}$register_port -max 4000 $register_port_inputs
set_input_delay {*}$register_port -min 0 $register_port_inputs
set_output_delay {*}$register_port -max 4000 $register_port_outputs
set_output_delay {*}$register_port -min 0 $register_port_outputs

# CROSSINGS
set request [get_cells {csr.request_level_q_reg csr.request_write_q_reg csr.request_addr_q* csr.request_wdata_q*}]
set reply [get_cells {csr.ack_level_q_reg csr.read_hold_q*}]

# The request level reaches clk through two synchroniser flops, and the held request is used only after
# that. A bound of one functional clk period is shorter than the synchroniser's delay, so it covers both.
set_max_delay 943 -ignore_clock_latency -from $request -to [get_clocks clk]
# The handshake relies on no phase between the clocks, so the crossing has no hold check.
set_false_path -hold -from $request -to [get_clocks clk]

# The acknowledge level and the held read data cross back to csr_clk in the same way.
set_max_delay 943 -ignore_clock_latency -from $reply -to [get_clocks csr_clk]
# The handshake relies on no phase between the clocks, so the crossing has no hold check.
set_false_path -hold -from $reply -to [get_clocks csr_clk]
