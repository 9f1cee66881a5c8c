# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# MODE
# Functional mode runs with scan shift off and the resets taken through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/vettore_lb_common.sdc

set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# FILL FROM DECODE
set fill_inputs [get_ports {fill_valid fill_mask[*] fill_uop[*] fill_pc[*] fill_kind[*]}]
set_input_delay {*}$core -max 445 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 445 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# REPLAY TO RENAME
set_input_delay {*}$core -max 500 [get_ports replay_ready]
set_input_delay {*}$core -min 0 [get_ports replay_ready]
set replay_outputs [get_ports {replay_valid replay_mask[*] replay_uop[*]}]
set_output_delay {*}$core -max 500 $replay_outputs
set_output_delay {*}$core -min 0 $replay_outputs

# FETCH AND PREDICTOR
set pred_inputs [get_ports {pred_valid pred_pc[*] pred_bwd_valid pred_bwd_taken pred_bwd_pc[*] pred_target[*] pred_bwd_next_pc[*] pred_ctr[*] pred_inval_valid}]
set pred_outputs [get_ports {pred_ready pred_hold pred_redirect pred_redirect_pc[*] pred_inval_ready}]
set_input_delay {*}$core -max 555 $pred_inputs
set_input_delay {*}$core -min 0 $pred_inputs
set_output_delay {*}$core -max 555 $pred_outputs
set_output_delay {*}$core -min 0 $pred_outputs

# BRANCH RESOLUTION
set res_inputs [get_ports {res_valid res_pc[*] res_taken res_mispredict}]
set_input_delay {*}$core -max 610 $res_inputs
set_input_delay {*}$core -min 0 $res_inputs
set_output_delay {*}$core -max 610 [get_ports res_ready]
set_output_delay {*}$core -min 0 [get_ports res_ready]

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# SCAN AND TEST
# Chain 15 holds the cfg_clk flops, so its ends are timed on that clock. Every budget is 40% of its clock.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 445 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 445 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$cfg -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset pin is asynchronous and lands only on its two-flop synchronizer. The path is bounded to one core_clk period, and hold is not checked because the synchronizer accepts any phase.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# REGISTER PORT CROSSING
# Only the register port crosses between the asynchronous clocks. Its request and acknowledge levels pass two-flop synchronizers, and its held address, data and read data are sampled two or more cycles after the level that qualifies them. Each direction is bounded to one core_clk period, well inside those two cycles, and hold is not checked across the clocks.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge level and the read data that it qualifies, bounded and without hold as above.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
