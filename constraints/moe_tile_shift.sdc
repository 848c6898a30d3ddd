# CLOCK
set period       10000
set setup_margin 30
set hold_margin  8

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CHAIN AND DRAIN EDGES
set channel_wire 10
set edge_share   [expr {($period - $setup_margin - $channel_wire) / 2}]
set edge_delay   [expr {$period - $setup_margin - $edge_share}]

set edge_inputs  [get_ports {act_in_valid act_in_data[*] act_in_tag[*] drain_in_valid drain_in_data[*] drain_in_tag[*]}]
set edge_outputs [get_ports {act_out_valid act_out_data[*] act_out_tag[*] drain_out_valid drain_out_data[*] drain_out_tag[*]}]

set_input_delay {*}$outside -max $edge_delay $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max $edge_delay $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# READY ACROSS THE EDGES
set ready_share  250
set ready_output [expr {$period - $setup_margin - $ready_share}]
set ready_input  [expr {$ready_share + $channel_wire}]

set ready_inputs  [get_ports {act_out_ready drain_out_ready}]
set ready_outputs [get_ports {act_in_ready drain_in_ready}]

set_input_delay {*}$outside -max $ready_input $ready_inputs
set_input_delay {*}$outside -min 0 $ready_inputs
set_output_delay {*}$outside -max $ready_output $ready_outputs
set_output_delay {*}$outside -min 0 $ready_outputs

# WEIGHT STREAM AND REQUESTS
set bank_budget  400
set strip_delay  50
set weight_delay [expr {$bank_budget + $strip_delay}]

set weight_inputs  [get_ports {wgt_valid wgt_data[*] wgt_req_ready}]
set weight_outputs [get_ports {wgt_ready wgt_req_valid wgt_req_expert[*] wgt_req_chunks[*] wgt_req_passes[*]}]

set_input_delay {*}$outside -max $weight_delay $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_output_delay {*}$outside -max $weight_delay $weight_outputs
set_output_delay {*}$outside -min 0 $weight_outputs

# RESET, TEST AND TILE INDEX
set south_share 400
set south_delay [expr {$period - $setup_margin - $south_share}]

set south_inputs  [get_ports {rst_n scan_in[*] tile_id[*]}]
set south_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$outside -max $south_delay $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_delay $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# SCAN ENABLE
# The tester changes scan_en 1.0 to 1.5 ns after a clk edge, and the top
# passes it on within 5.47 ns. The tile keeps 3 ns for its SE net, a buffer
# chain of about 2.1 ns at SS, so a change reaches every SE and clock gate
# test pin by the next edge.
set scan_enable_share 3000
set scan_enable_min   1000
set scan_enable_delay [expr {$period - $setup_margin - $scan_enable_share}]

set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min $scan_enable_min [get_ports scan_en]
