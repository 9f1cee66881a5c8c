source flow/settings.tcl
source flow/summary.tcl
set out $build/route
file mkdir $out
set_thread_count $thread_count

# LIBRARIES AND DATABASE
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set block [ord::get_db_block]
set period [expr {[get_property [get_clocks core_clk] period]}]

# GLOBAL ROUTE
# Signals on M2 to M7. The M7 stripes that the floorplan kept for the core's buses are obstructions in the
# database, so the router sees them as full.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing

# JUDGE THE GLOBAL ROUTE
# A route that overflows stops in global_route itself. A slack at the slow corner beyond the set share of the
# period stops here, before detailed routing is spent on it.
set setup_wns [sta::worst_slack -max -scene slow]
set report [open $out/global_route.rpt w]
puts $report [format "global route, setup at slow: worst slack %.1f ps, total negative slack %.1f ps" \
    $setup_wns [sta::total_negative_slack -max -scene slow]]
puts $report [format "global route, hold at fast: worst slack %.1f ps, total negative slack %.1f ps" \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
close $report
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 > $out/global_route_setup.rpt
report_checks -scenes fast -path_delay min -digits 1 > $out/global_route_hold.rpt
if {$setup_wns < -$global_route_slack_share * $period} {
    error [format "route: setup slack %.1f ps at global route, beyond %.0f%% of the period" $setup_wns \
        [expr {100 * $global_route_slack_share}]]
}

# REPAIR ON GLOBAL ROUTES
# The nets that the repair changes are routed again at the end of the incremental session.
# As after the tree, hold repair pads only the ends under the margin.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The platform's technology LEF has no antenna rules, so the check is kept for the record and finds nothing.
check_antennas -report_file $out/antenna.rpt

# FILLER CELLS
# Rows are filled before detailed routing, so that the router sees the decaps and fillers. Taps stay.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $out/check_drc.rpt
set report [open $out/check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
report_wire_length -summary > $out/wire_length.rpt

# CHECKPOINT
# Written before extraction, which drops the router's patches from the database.
write_db $out/route.odb
write_def $out/route.def

# TIMING ON EXTRACTED WIRES
# The parasitics are kept for the ECO stage, which must not extract again before it has written its database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $out/route.spef
report_clock_latency -scenes slow > $out/latency.rpt
report_clock_latency -scenes fast >> $out/latency.rpt
report_clock_skew -setup -scenes slow > $out/skew.rpt
report_clock_skew -hold -scenes fast >> $out/skew.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -format end > $out/setup_ends.rpt
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_worst.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format end > $out/hold_ends.rpt
report_checks -scenes fast -path_delay min -fields {slew cap fanout} -digits 1 > $out/hold_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area > $out/area.rpt

write_summary $out/summary.rpt [list "router violations: $violations"]
