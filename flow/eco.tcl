source flow/settings.tcl
source flow/summary.tcl
set out $build/eco
file mkdir $out
set_thread_count $thread_count

# LIBRARIES AND DATABASE
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/route/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]

# WHAT IS LEFT TO REPAIR
# The stage repairs only a routed database with router violations or a slack under zero on extracted wires,
# setup at the slow corner or hold at the fast one. Otherwise it passes the database on unchanged.
# Parasitics come from the route stage's extraction, because an extraction here would drop the router's
# patches from the database before it is written.
detailed_route -check_only -output_drc $out/before_drc.rpt
set report [open $out/before_drc.rpt]
set violations_before [regexp -all -line {^violation type:} [read $report]]
close $report
read_spef $build/route/route.spef
set setup_before [sta::worst_slack -max -scene slow]
set hold_before [sta::worst_slack -min -scene fast]
set before_line [format "before: setup %.1f ps, hold %.1f ps, %d router violations" $setup_before $hold_before $violations_before]
puts "eco: $before_line"
if {$setup_before >= 0 && $hold_before >= 0 && $violations_before == 0} {
    write_db $out/eco.odb
    write_def $out/eco.def
    write_summary $out/summary.rpt [list $before_line "nothing to repair, the routed database is passed on"]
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
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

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

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_worst.rpt
report_checks -scenes fast -path_delay min -fields {slew cap fanout} -digits 1 > $out/hold_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_summary $out/summary.rpt [list $before_line "cells added or resized: $changed, nets routed again: [dict size $touched]" \
    "router violations: $violations"]
