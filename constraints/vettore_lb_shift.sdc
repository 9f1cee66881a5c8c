# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# MODE
# Scan shift runs with the scan enable high and each reset taken straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/vettore_lb_common.sdc

set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# CORE_CLK PORTS
set core_inputs [get_ports {fill_valid fill_mask[*] fill_uop[*] fill_pc[*] fill_kind[*] replay_ready pred_valid pred_pc[*] pred_bwd_valid pred_bwd_taken pred_bwd_pc[*] pred_target[*] pred_bwd_next_pc[*] pred_ctr[*] pred_inval_valid res_valid res_pc[*] res_taken res_mispredict scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {fill_ready replay_valid replay_mask[*] replay_uop[*] pred_ready pred_hold pred_redirect pred_redirect_pc[*] pred_inval_ready res_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# RESETS
# In test mode each reset pin drives its domain's reset logic directly and is asynchronous to both clocks. The path is bounded to 40% of the shift period, as a port budget would be, and hold is not checked.
set_max_delay -ignore_clock_latency 4000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
# A reset pin also reaches the ready outputs, which are held low in reset. The bound is 80% of the shift period, of which the output delay takes 40%, so the path inside the block gets the same 4 ns as the other reset paths.
set_max_delay -ignore_clock_latency 8000 -from [get_ports {core_rst_n cfg_rst_n}] -to [all_outputs]

# REGISTER PORT CROSSING
# Only the register port crosses between the clocks, which stay asynchronous in shift. Each direction is bounded to 40% of the shift period, and hold is not checked across the clocks.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge level and the read data, bounded and without hold as above.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
