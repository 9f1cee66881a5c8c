source flow/settings.tcl
source flow/summary.tcl
set out $build/final
file mkdir $out
set_thread_count $thread_count

# LIBRARIES AND DATABASE
# The routed database comes from the ECO stage, which passes the route stage's on when it has nothing to repair.
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# CHECKS
# Every supply pin on its net, a legal placement and a clean route, or the stage fails.
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/check_drc.rpt
set report [open $out/check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations != 0} { error "final: $violations router violations on the routed database" }
check_power_grid -net VDD -error_file $out/VDD.rpt
check_power_grid -net VSS -error_file $out/VSS.rpt

# HAND-OFF FILES
# The netlist leaves out the taps, fillers and decaps, which have no function.
write_db $out/$design.odb
write_def $out/$design.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v

# Parasitics and timing of the final layout come from the final extraction and timing stages.
report_design_area > $out/area.rpt
write_summary $out/summary.rpt [list "router violations: $violations"] 0
