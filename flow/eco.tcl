source flow/settings.tcl
source flow/summary.tcl
set out $build/eco
file mkdir $out
set_thread_count $thread_count

# LIBRARIES AND DATABASE
# Hold is repaired with the fast corner alone and on the sign-off's extraction of the routed layout. With
# the slow corner loaded too, the port budgets count from a reference register that suits both corners,
# which put the fast corner's port hold 5 ps above what sign-off reads.
define_corners fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/route/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build/route/route_rcx.spef
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

# WHAT IS LEFT TO REPAIR
# The stage repairs a routed database with router violations or a hold slack under the flow's margin at the
# fast corner. Otherwise it passes the database on unchanged. Setup at the slow corner is judged on the
# final layout, in a session of its own.
detailed_route -check_only -output_drc $out/before_drc.rpt
set report [open $out/before_drc.rpt]
set violations_before [regexp -all -line {^violation type:} [read $report]]
close $report
set hold_before [sta::worst_slack -min]
set before_line [format "before: hold %.1f ps at fast, %d router violations" $hold_before $violations_before]
puts "eco: $before_line"
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends_before.rpt
if {$hold_before >= $routed_hold_margin && $violations_before == 0} {
    write_db $out/eco.odb
    write_def $out/eco.def
    write_summary $out/summary.rpt [list $before_line "nothing to repair, the routed database is passed on"] 0
    exit
}

# CELLS BEFORE THE REPAIR
# Fillers go first, to make room. Every other cell is noted with its master and place, so that new,
# resized and moved cells can be told apart afterwards.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR ON EXTRACTED WIRES
global_route -start_incremental
# Only the ends under the margin are padded, and no cell moves, so that the routed wires stay where they are.
repair_hold $routed_hold_margin $routed_hold_repair_options
set hold_after [sta::worst_slack -min]

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked while detailed placement runs, so that only the cells that the repair added or
# resized move, and are set free again afterwards.
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco: $changed cells added or resized"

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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# FILLERS AND DETAILED ROUTE
filler_placement $filler_cells
global_connect
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $out/check_drc.rpt
set report [open $out/check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# CHECKPOINT
write_db $out/eco.odb
write_def $out/eco.def

write_summary $out/summary.rpt [list $before_line [format "after repair, on the old wires: hold %.1f ps at fast" $hold_after] \
    "cells added or resized: $changed, nets routed again: [dict size $touched]" "router violations: $violations"] 0
