source flow/settings.tcl
source flow/summary.tcl
source flow/eco_place.tcl
set out $build/functional_eco
file mkdir $out
set_thread_count $thread_count

# LIBRARIES AND DATABASE
# The routed base as the base's final stage reads it. Setup is judged here at the slow corner alone, before
# routing; the routed layout is extracted and timed at each corner in sessions of their own.
define_corners slow
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set eco_setup_repair_options {}
if {[info exists ::env(ECO_LAYOUT_OPTIONS)]} { source $::env(ECO_LAYOUT_OPTIONS) }

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# THE REPLAY POINTER LOOP
# From the pointer register back to it, and from it to the read address of the macros.
set pointer_flops [get_pins -quiet u_replay_ptr.current*/CLK]
set pointer_ends [get_pins -quiet u_replay_ptr.current*/D]
set read_address [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $macro_master" *] \
    -filter "name =~ raddr_in*"]
proc pointer_loop_slack {} {
    global pointer_flops pointer_ends
    get_property [lindex [find_timing_paths -path_delay max -from $pointer_flops -to $pointer_ends] 0] slack
}

# THE NEST STACK'S LEVEL REGISTERS
# The issue check of the replay pointer reaches them last in a cycle.
set nest_ends [get_pins -quiet u_nest_stack.*/D]
proc nest_stack_slack {} {
    global nest_ends
    get_property [lindex [find_timing_paths -path_delay max -to $nest_ends] 0] slack
}

# POINTS OF THE PATCH
# Every start net that the patch connects to, with the worst setup slack of the paths through it.
proc point_slacks {nets} {
    global block
    set slacks {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set path [lindex [find_timing_paths -path_delay max -through [get_nets $name]] 0]
        dict set slacks $name [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    return $slacks
}
set points {}
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [read $patch_file] "\n"] {
    if {[regexp {^eco_connect \{[^\}]*\} \{[^\}]*\} \{([^\}]*)\}$} $line -> name] && [lsearch -exact $points $name] < 0} {
        lappend points $name
    }
}
close $patch_file

estimate_parasitics -placement
set loop_before [pointer_loop_slack]
set nest_before [nest_stack_slack]
set points_before [point_slacks $points]
report_checks -path_delay max -from $pointer_flops -to $pointer_ends -fields {fanout cap slew} -digits 1 > $out/replay_ptr_base.rpt
set setup_before [sta::worst_slack -max]

# CELLS BEFORE THE EDIT
# Every cell is noted with its master and place, so that added, removed, resized and moved cells can be
# told apart afterwards.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# EDITS
# The logic patch comes from the analysis of the start netlist against the resynthesized one. Each net
# that gains or loses a pin is noted for routing.
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
}
proc eco_add_net {name} {
    global block
    if {[odb::dbNet_create $block $name] eq "NULL"} { error "functional eco: net $name exists already" }
}
proc eco_add_cell {name master_name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "functional eco: no cell $master_name" }
    if {[odb::dbInst_create $block $master $name] eq "NULL"} { error "functional eco: cell $name exists already" }
}
proc eco_connect {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "functional eco: no cell $inst_name or net $net_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "functional eco: $inst_name has no pin $pin" }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}
proc eco_remove_cell {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "functional eco: no cell $name to remove" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    odb::dbInst_destroy $inst
}

global_route -start_incremental
source $::env(ECO_PATCH)

# Nets left without a pin go.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst }
}

# PLACES OF THE NEW CELLS
# Each new cell starts at the centre of the pins it connects to. Pins on other new cells count from their
# last estimate, so a few rounds let chains of new cells settle between their ends.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core [$block getCoreArea]
set place {}
foreach inst $added {
    dict set place [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
foreach round {1 2 3 4} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $place [$other_inst getName]]} {
                    if {$round == 1} continue
                    lassign [dict get $place [$other_inst getName]] x y
                } else {
                    lassign [centre $other_inst] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# ROOM AND LEGAL PLACES
# Only the changed cells move (flow/eco_place.tcl).
set fillers_removed 0
foreach inst $added {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
legalize $added

# TIMING BEFORE ROUTING
# The ECO netlist at the slow corner on estimated wires.
estimate_parasitics -placement
set loop_edited [pointer_loop_slack]
set nest_edited [nest_stack_slack]
set points_edited [point_slacks $points]
set setup_after [sta::worst_slack -max]
report_checks -path_delay max -through [get_pins -quiet -of_objects [get_cells -quiet eco_*]] -fields {slew cap fanout} \
    -digits 1 > $out/eco_cells_setup.rpt

# SETUP REPAIR WHERE THE ECO MISSES
# Only ends below both zero and the base's worst slack on these estimates are repaired, so the misses are the
# ECO's own. The cells that the repair resizes count in the ECO's budget.
set repair_line "setup repair: none needed"
if {$setup_after < min(0, $setup_before)} {
    repair_timing -setup -setup_margin 0 {*}$eco_setup_repair_options
    legalize [changed_cells]
    estimate_parasitics -placement
    set repair_line [format "setup repair at slow, estimated wires: worst slack %.1f ps after the repair" [sta::worst_slack -max]]
}
set setup_line [format "setup at slow, estimated wires: worst slack %.1f ps before, %.1f ps after the edit" \
    $setup_before $setup_after]

# THE REPLAY POINTER LOOP BEFORE ROUTING
# The exit term feeds the one-cycle pointer loop, which also drives the read address of all ten macros.
set loop_line [format "replay pointer loop at slow, estimated wires: slack %.1f ps before, %.1f ps after the edit, %.1f ps after the repair" \
    $loop_before $loop_edited [pointer_loop_slack]]
set report [open $out/replay_ptr.rpt w]
puts $report $loop_line
close $report
report_checks -path_delay max -from $pointer_flops -to $pointer_ends -fields {fanout cap slew} -digits 1 >> $out/replay_ptr.rpt
report_checks -path_delay max -from $pointer_flops -to $read_address -fields {fanout cap slew} -digits 1 >> $out/replay_ptr.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/setup_worst.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $out/setup_ends.rpt
set nest_line [format "issue check into the nest stack at slow, estimated wires: slack %.1f ps before, %.1f ps after the edit, %.1f ps after the repair" \
    $nest_before $nest_edited [nest_stack_slack]]
report_checks -path_delay max -to $nest_ends -fields {slew cap fanout} -digits 1 > $out/nest_stack.rpt

# Each point's slack before the edit, after it and after the repair; a net that the patch adds has none before.
set points_repaired [point_slacks $points]
set report [open $out/points.rpt w]
puts $report "net  before  after the edit  after the repair (ps, slow corner, estimated wires)"
foreach name $points {
    set slacks {}
    foreach stage [list $points_before $points_edited $points_repaired] {
        lappend slacks [expr {[dict exists $stage $name] ? [dict get $stage $name] : "-"}]
    }
    puts $report "$name  [join $slacks {  }]"
}
close $report

# CELLS ADDED, REMOVED, RESIZED AND MOVED
# Fillers and decaps are counted apart.
set counts [cell_changes]
set cells_line [format "cells added %d, removed %d, resized %d, moved %d; fillers and decaps taken out %d" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $fillers_removed]
puts "functional eco: $cells_line"

# JUDGEMENT BEFORE ROUTING
# With ECO_STOP_BEFORE_ROUTE set, the stage ends here with its reports and writes no database.
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
    write_summary $out/summary.rpt [list $cells_line $loop_line $nest_line $setup_line $repair_line] 0
    exit
}

# WIRES OF THE TOUCHED NETS
# Each net with a pin on a new cell, or that gained or lost a pin, loses its wire, so that the router
# draws it again.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental

# FILLERS AND DETAILED ROUTE
# Only the gaps are filled, under names of their own.
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $out/check_drc.rpt
set report [open $out/check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

# CHECKPOINT
# Extraction and timing of the routed layout run on the DEF, one corner a session.
write_db $out/functional_eco.odb
write_def $out/functional_eco.def

write_summary $out/summary.rpt [list $cells_line "nets routed again: $rerouted" $loop_line $nest_line $setup_line \
    $repair_line "router violations: $violations"] 0
if {$violations != 0} { error "functional eco: $violations router violations" }
