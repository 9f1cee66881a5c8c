source flow/settings.tcl
set out $build/place
file mkdir $out
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $build/scan/scan.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# GLOBAL PLACEMENT
# Timing-driven at the slow corner, going on from the placement that the scan chains were stitched on.
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# PORT BUFFERS AND DESIGN RULES
# Every switching port gets a buffer of its own between it and the logic. scan_en already drives its own
# buffer tree, and the ports held by case analysis are left out by the command.
buffer_ports
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area > $out/area.rpt
set block [ord::get_db_block]
set counts {cells 0 slvt 0 taps 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {[$master getName] eq $macro_master} {
        dict incr counts macros
    } else {
        dict incr counts cells
        if {[string match *_SL [$master getName]]} { dict incr counts slvt }
    }
}
set summary [open $out/summary.rpt w]
puts $summary [format "placed standard cells: %d, of them SLVT %d (%.1f%%); taps %d; macros %d" \
    [dict get $counts cells] [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
    [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "worst slack: %.1f ps" [sta::worst_slack -max]]
puts $summary [format "total negative slack: %.1f ps" [sta::total_negative_slack -max]]
close $summary

report_checks -path_delay max -group_path_count 10 -format end > $out/setup_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_worst.rpt
# The replay pointer loop: from the pointer's flops back to them, and to the read address of the macros.
set pointer_flops [get_pins -quiet u_replay_ptr.*/CLK]
set pointer_ends [get_pins -quiet u_replay_ptr.*/D]
set read_address [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro_master" *] -filter "name =~ raddr_in*"]
report_checks -path_delay max -from $pointer_flops -to $pointer_ends -group_path_count 3 -fields {fanout cap slew} \
    -digits 1 > $out/replay_ptr.rpt
report_checks -path_delay max -from $pointer_flops -to $read_address -group_path_count 3 -fields {fanout cap slew} \
    -digits 1 >> $out/replay_ptr.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
check_setup -verbose > $out/check_setup.rpt

# CHECKS
# The stage fails on an unconstrained endpoint or input, other than the asynchronous inputs, which only
# a set_max_delay bounds, and their synchronizer stages; and on a supply pin off the grid.
set async_ends [lmap pin [get_fanout -from [get_ports $async_inputs] -endpoints_only] { get_full_name $pin }]
with_output_to_variable check_text { check_setup -verbose }
set unconstrained {}
foreach line [split $check_text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name] || $name in $async_inputs || $name in $async_ends} continue
    lappend unconstrained $name
}
if {[llength $unconstrained]} {
    error "place: [llength $unconstrained] unconstrained inputs or endpoints: [lrange $unconstrained 0 9]"
}
check_power_grid -net VDD -error_file $out/VDD.rpt
check_power_grid -net VSS -error_file $out/VSS.rpt

# STATIC IR DROP
# An estimate at the slow corner with the default activity, each macro at its stated power, fed from the
# M9 straps. M8 and M9 get the resistance that the platform leaves out.
dict for {layer resistance} $upper_layer_rc { set_layer_rc -layer $layer -resistance $resistance }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/ir_$net.csv
}

# CHECKPOINT
write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
