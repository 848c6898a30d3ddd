# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# SCORES
set_input_delay {*}$core -max 450 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core -max 450 [get_ports score_ready]
set_output_delay {*}$core -min 0 [get_ports score_ready]

# ACTIVATIONS
set_input_delay {*}$core -max 450 [get_ports {act_req_ready act_valid act_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {act_req_ready act_valid act_data[*]}]
set_output_delay {*}$core -max 450 [get_ports {act_req_valid act_req_slot[*] act_req_chunk[*] act_ready}]
set_output_delay {*}$core -min 0 [get_ports {act_req_valid act_req_slot[*] act_req_chunk[*] act_ready}]

# RESULTS
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_addr[*] res_data[*] res_strb[*] res_final res_last}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_addr[*] res_data[*] res_strb[*] res_final res_last}]

# READ-BACK
set_input_delay {*}$core -max 500 [get_ports {rb_req_ready rb_valid rb_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rb_req_ready rb_valid rb_data[*]}]
set_output_delay {*}$core -max 500 [get_ports {rb_req_valid rb_req_addr[*] rb_ready}]
set_output_delay {*}$core -min 0 [get_ports {rb_req_valid rb_req_addr[*] rb_ready}]

# WEIGHT STREAMS
set_input_delay {*}$core -max 400 [get_ports {wgt_req_ready[*] wgt_valid[*] wgt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {wgt_req_ready[*] wgt_valid[*] wgt_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {wgt_req_valid[*] wgt_req_expert[*] wgt_req_chunks[*] wgt_req_passes[*] wgt_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {wgt_req_valid[*] wgt_req_expert[*] wgt_req_chunks[*] wgt_req_passes[*] wgt_ready[*]}]

# REGISTER PORT
set_input_delay {*}$config -max 1600 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$config -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$config -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$config -min 0 [get_ports {reg_ack reg_rdata[*]}]

# RESETS
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max 1600 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# SCAN
# Chain 9 runs through the cfg_clk flops, so its ports belong to cfg_clk.
# Chains 0 to 7 run through the tiles and end on a clk flop beside their
# scan_out port, which the layout stitches in; scan_out keeps 300 ps outside.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$config -max 500 [get_ports {scan_in[9]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$config -max 300 [get_ports {scan_out[9]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[9]}]

# The tester changes scan_en 1.0 to 1.5 ns after a clk edge, and it must
# settle at every SE and clock gate test pin by the next edge.
set_input_delay {*}$core -max 1500 [get_ports scan_en]
set_input_delay {*}$core -min 1000 [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# No scan chain crosses between the clocks, which stay asynchronous. Every
# crossing ends on a moe_sync first stage, or on held data that is copied
# only after its toggle has passed a synchronizer, so its wires keep the
# functional bound of one clk period and carry no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The same bound for the configuration, its toggle and the reset level.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# In shift mode the tester drives cfg_clk in phase with clk, so the cfg_clk
# flops take scan_en by the next edge, one shift period after the clk edge
# that it follows, in place of the crossing bound above. scan_en reaches
# those flops only once the floorplan has swapped them for scan flops.
set config_scan_enables [get_pins -quiet -of_objects [all_registers -clock cfg_clk] -filter "name == SE"]
if {[llength $config_scan_enables]} {
  # One shift period to the cfg_clk flops
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to $config_scan_enables
}
# The first stage resolves the capture edge, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# The same for the crossings into clk.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
