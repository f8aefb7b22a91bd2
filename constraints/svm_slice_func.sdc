source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ctrl_clk -period 1882 [get_ports ctrl_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ctrl_clk}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may differ by 30 ps at the block's pins, so paths
# between the clocks carry that skew on top of the usual uncertainty.
set_clock_uncertainty -setup 58 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 58 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 38 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# CLK: INGEST, WEST EDGE
set core [at_mean_arrival clk]

set ingest_in [get_ports {in_valid in_antenna[*] in_quad[*] in_data[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {in_valid in_antenna[*] in_quad[*] in_data[*]}]
set_load 4 [get_ports in_ready]

set_input_delay {*}$core -max 380 $ingest_in
set_input_delay {*}$core -min 0 $ingest_in
set_output_delay {*}$core -max 380 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# CLK: READ REQUEST AND RESPONSE, EAST EDGE
set request_in [get_ports {rd_req_valid rd_req_column rd_req_index[*] rd_req_quad[*] rd_req_user_mask[*]}]
set response_out [get_ports {rd_rsp_valid rd_rsp_data[*] rd_rsp_exponent[*] rd_rsp_commit}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rd_req_valid rd_req_column rd_req_index[*] rd_req_quad[*] rd_req_user_mask[*]}]
set_load 4 [get_ports rd_req_ready]
set_load 4 [get_ports {rd_rsp_valid rd_rsp_data[*] rd_rsp_exponent[*] rd_rsp_commit}]

set_input_delay {*}$core -max 380 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 380 [get_ports rd_req_ready]
set_output_delay {*}$core -min 0 [get_ports rd_req_ready]
set_output_delay {*}$core -max 420 $response_out
set_output_delay {*}$core -min 0 $response_out

# CLK: SLOT STROBE, SOUTH EDGE
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports slot_strobe]

set_input_delay {*}$core -max 470 [get_ports slot_strobe]
set_input_delay {*}$core -min 0 [get_ports slot_strobe]

# CLK: SCAN CHAINS 1 TO 15
# Scan ports only shift in mode shift, so here they get half a period each way.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# All 16 chains and scan_en
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in[*]}]
set_load 8 [get_ports scan_out[*]]

set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# CTRL_CLK: AXI4-LITE, SOUTH EDGE
set control [at_mean_arrival ctrl_clk]

set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_load 8 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

set_input_delay {*}$control -max 850 $axi_in
set_input_delay {*}$control -min 0 $axi_in
set_output_delay {*}$control -max 850 $axi_out
set_output_delay {*}$control -min 0 $axi_out

# CTRL_CLK: SCAN CHAIN 0
set_input_delay {*}$control -max 850 [get_ports scan_in[0]]
set_input_delay {*}$control -min 0 [get_ports scan_in[0]]
set_output_delay {*}$control -max 850 [get_ports scan_out[0]]
set_output_delay {*}$control -min 0 [get_ports scan_out[0]]

# RESETS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n ctrl_rst_n}]

# rst_n asserts asynchronously into the clear pins of its synchroniser. From
# there it reaches only the ready and valid outputs and the D pin of the
# synchroniser's third flop, the one flop that samples it. No other flop or
# clock-gate enable sees it. One clk period bounds those paths, and removal
# needs no check because the release is synchronised.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941
set_false_path -hold -from [get_ports rst_n]

# ctrl_rst_n does the same in the ctrl_clk domain, bounded by one ctrl_clk period.
set_max_delay -ignore_clock_latency -from [get_ports ctrl_rst_n] 1882
set_false_path -hold -from [get_ports ctrl_rst_n]
