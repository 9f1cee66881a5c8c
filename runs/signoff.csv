name,figure,value
vettore_lb,bench_hit_to_replay_cycles,4
vettore_lb,bench_replay_uops_per_ns,7.201
vettore_lb,bench_short_loop_uops_per_ns,3.596
vettore_lb,cell_area_um2,9303.82
vettore_lb,core_area_um2,22549.4
vettore_lb,die_area_um2,23901.3
vettore_lb,excepted_endpoints,6468
vettore_lb,exceptions,17
vettore_lb,hold_slack_ns,0.000546
vettore_lb,max_delays_ns,13.111
vettore_lb,period_ns,1.111
vettore_lb,power_mw,76.9025
vettore_lb,setup_slack_ns,0.045668
vettore_lb,synth_cells,48209
vettore_lb,timed_endpoints,58608
vettore_lb,wire_length_um,479768
vettore_lb_eco,bench_continuation_lines_per_cycle,0.502
vettore_lb_eco,bench_end_line_four_lines_uops_per_cycle,4
vettore_lb_eco,bench_end_line_one_line_uops_per_cycle,1.6
vettore_lb_eco,bench_hit_to_replay_cycles,4
vettore_lb_eco,bench_replay_uops_per_ns,7.201
vettore_lb_eco,bench_short_loop_uops_per_ns,3.596
vettore_lb_eco,cell_area_um2,9377.62
vettore_lb_eco,core_area_um2,22549.4
vettore_lb_eco,die_area_um2,23901.3
vettore_lb_eco,eco_cells_changed,51
vettore_lb_eco,excepted_endpoints,6082
vettore_lb_eco,exceptions,17
vettore_lb_eco,hold_slack_ns,0.00508
vettore_lb_eco,max_delays_ns,13.111
vettore_lb_eco,period_ns,1.111
vettore_lb_eco,power_mw,77.7947
vettore_lb_eco,setup_slack_ns,0.035334
vettore_lb_eco,synth_cells,48164
vettore_lb_eco,timed_endpoints,58350
vettore_lb_eco,wire_length_um,491046
vettore_lb_eco2,bench_continuation_lines_per_cycle,0.502
vettore_lb_eco2,bench_end_line_four_lines_uops_per_cycle,4
vettore_lb_eco2,bench_end_line_one_line_uops_per_cycle,1.6
vettore_lb_eco2,bench_hit_to_replay_cycles,4
vettore_lb_eco2,bench_replay_uops_per_ns,7.201
vettore_lb_eco2,bench_short_loop_uops_per_ns,3.596
vettore_lb_eco2,cell_area_um2,9310.7
vettore_lb_eco2,core_area_um2,22549.4
vettore_lb_eco2,die_area_um2,23901.3
vettore_lb_eco2,eco_cells_changed,12
vettore_lb_eco2,excepted_endpoints,6468
vettore_lb_eco2,exceptions,17
vettore_lb_eco2,hold_slack_ns,0.002223
vettore_lb_eco2,max_delays_ns,13.111
vettore_lb_eco2,period_ns,1.111
vettore_lb_eco2,power_mw,76.9275
vettore_lb_eco2,setup_slack_ns,0.037457
vettore_lb_eco2,synth_cells,48666
vettore_lb_eco2,timed_endpoints,58610
vettore_lb_eco2,wire_length_um,481710
