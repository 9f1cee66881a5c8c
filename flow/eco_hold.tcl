source flow/settings.tcl
source flow/summary.tcl
source flow/eco_place.tcl
set out $build/eco_hold
file mkdir $out
set_thread_count $thread_count

# LIBRARIES AND DATABASE
# The functional ECO's routed database, with the fast corner alone and the sign-off's extraction, as the
# base's own routed hold repair reads its layout. The functional ECO repairs setup only, and its new wires
# and cells can take an end under the flow's margin.
define_corners fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/functional_eco/functional_eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build/functional_eco/functional_eco_rcx.spef
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# WHAT IS LEFT TO REPAIR
# With every end at or above the margin, the database is passed on unchanged. The margin is a picosecond
# above the base's: on the capture-leak revision of run 35 the sign-off read 4.7 ps where this stage read
# 5.1 (fill_mask[1] to u_fill_align.source[1][1] at FF).
set eco_hold_margin [expr {$routed_hold_margin + 1}]
set hold_before [sta::worst_slack -min]
set before_line [format "before: hold %.1f ps at fast" $hold_before]
puts "eco hold: $before_line"
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends_before.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/hold_worst_before.rpt
if {$hold_before >= $eco_hold_margin} {
    write_db $out/eco_hold.odb
    write_def $out/eco_hold.def
    write_summary $out/summary.rpt [list $before_line "nothing to repair, the routed database is passed on"] 0
    exit
}

# CELLS BEFORE THE REPAIR
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ROOM FOR THE PADDING
# The functional ECO filled every gap again, so the fillers and decaps around each end under the margin,
# and around the cell that drives it, give way to the repair's new cells.
set fillers_removed 0
set short_cells {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set end_pin [get_property $path endpoint]
    foreach pin [list $end_pin {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $end_pin] -filter "direction == output"]] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [lsearch -exact $short_cells $inst] < 0} { lappend short_cells $inst }
    }
}
clear_fillers $short_cells 5.0 2
set room_line [format "ends under the margin, with their drivers: %d cells; fillers and decaps taken out around them %d" \
    [llength $short_cells] $fillers_removed]
puts "eco hold: $room_line"

# REPAIR ON EXTRACTED WIRES
# Only the ends under the margin are padded, and no cell moves but the new ones, so that the routed wires
# stay where they are. The cells that the repair adds count in the ECO's budget.
global_route -start_incremental
repair_hold $eco_hold_margin $routed_hold_repair_options
set hold_after [sta::worst_slack -min]
legalize [changed_cells]
set counts [cell_changes]
set cells_line [format "cells added %d, removed %d, resized %d, moved %d; fillers and decaps taken out %d" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $fillers_removed]
puts "eco hold: $cells_line"

# WIRES OF THE TOUCHED NETS
# Each net with a pin on a new, resized or moved cell loses its wire, so that the router draws it again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# FILLERS AND DETAILED ROUTE
# Only the gaps are filled, under names of their own.
filler_placement -prefix ECO_HOLD_FILLER_ $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $out/check_drc.rpt
set report [open $out/check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# CHECKPOINT
# The final stage extracts and times the routed layout, one corner a session.
write_db $out/eco_hold.odb
write_def $out/eco_hold.def

write_summary $out/summary.rpt [list $before_line $room_line \
    [format "after repair, on the old wires: hold %.1f ps at fast" $hold_after] $cells_line "nets routed again: [dict size $touched]" "router violations: $violations"] 0
if {$violations != 0} { error "eco hold: $violations router violations" }
