source flow/settings.tcl
source flow/summary.tcl
set out $build/cts
file mkdir $out
set_thread_count $thread_count

# LIBRARIES AND DATABASE
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/place/place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked apart from the registers. Their clock
# pins are taken off the clock net here and hung on the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend macros $inst }
}
set macro_clock_pins {rclk wclk}
foreach macro $macros {
    foreach pin $macro_clock_pins { [$macro findITerm $pin] disconnect }
}

# CLOCK TREES
# One tree for core_clk and one for cfg_clk. The skew limit keeps the tree builder from spending skew on
# timing, so that the port registers stay near the mean arrival that the port budgets count from.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer

# ROOT BUFFERS AT THE CLOCK PINS
# The tree builder can leave a root buffer far inside the block (65 um for core_clk in run 39), with a long
# unbuffered wire from the pin. That wire's delay depends on the core's clock driver, which the timing
# models take as a ramp at the pin, so the models read the tree late. Each root buffer goes beside its pin,
# and the detailed placement below makes it legal.
set core [$block getCoreArea]
foreach clock_port {core_clk cfg_clk} {
    set bterm [$block findBTerm $clock_port]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set root [$iterm getInst]
        set width [[$root getMaster] getWidth]
        set height [[$root getMaster] getHeight]
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $root setLocation $x $y
        puts "cts: root buffer [$root getName] of $clock_port placed beside its pin"
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out/cts.rpt

# The arrival of a rising core_clk edge at a pin, midway between early and late, at one corner.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

proc location {iterm} {
    global dbu
    lassign [$iterm getAvgXY] ok x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own beside its clock pins, outside the halo, driving both of them. Its
# input taps the nearest net of the core_clk tree whose arrival brings the macro pins in the set time ahead
# of the mean register arrival at the slow corner, for the 50 ps hold of the macro's inputs. The taps are
# chosen again from the measured arrivals until each macro is within a few picoseconds of its aim.
set ::clock_tree_built 1
set mean_slow [mean_clock_arrival core_clk slow]
set aim [expr {$mean_slow - $macro_clock_early}]

set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ni $clock_buffers} continue
        set time [arrival [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] slow]
        if {$time ne ""} { lappend taps [list $net [location $iterm] $time] }
    }
}
puts "cts: [llength $taps] core_clk tree nets to tap, register mean at slow [format %.1f $mean_slow] ps"

set buffer_master [$db findMaster $macro_clock_buffer]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set best_tap {}
set index 0
foreach macro $macros {
    set pins [lmap pin $macro_clock_pins { $macro findITerm $pin }]
    lassign [location [lindex $pins 0]] pin_x pin_y
    set box [$macro getBBox]
    set facing_west [expr {$pin_x < double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set offset [expr {$macro_halo + 0.5 + ($facing_west ? $buffer_width : 0)}]
    set x [expr {$facing_west ? $pin_x - $offset : $pin_x + $offset}]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    dict set macro_buffer $macro $buffer
    incr index
}
global_connect

# The tap nearest in time to the wanted arrival at its driver, with a small price on distance.
proc choose_tap {macro want} {
    global taps macro_buffer macro_clock_reach
    set buffer [dict get $macro_buffer $macro]
    lassign [location [$buffer findITerm A]] x y
    set best ""
    foreach tap $taps {
        lassign $tap net place time
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance > $macro_clock_reach} continue
        set cost [expr {abs($time - $want) + 0.1 * $distance}]
        if {$best eq "" || $cost < [lindex $best 2]} { set best [list $net $time $cost] }
    }
    if {$best eq ""} { error "cts: no tree net within $macro_clock_reach um of [$buffer getName]" }
    [$buffer findITerm A] connect [lindex $best 0]
    return [lrange $best 0 1]
}

# The delay from the tap's driver to the macro pins is first taken as 20 ps, then measured on each round.
set tolerance 5.0
foreach macro $macros {
    dict set delay_after_tap $macro 20.0
    dict set chosen $macro [choose_tap $macro [expr {$aim - 20.0}]]
}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set aim [expr {[mean_clock_arrival core_clk slow] - $macro_clock_early}]
    set worst 0
    foreach macro $macros {
        lassign [dict get $chosen $macro] net tap_time
        set time [arrival [get_pins [$macro getName]/rclk] slow]
        set error [expr {abs($time - $aim)}]
        dict set delay_after_tap $macro [expr {$time - $tap_time}]
        if {![dict exists $best_tap $macro] || $error < [lindex [dict get $best_tap $macro] 1]} {
            dict set best_tap $macro [list [dict get $chosen $macro] $error]
        }
        set worst [expr {max($worst, $error)}]
    }
    puts [format "cts: macro clock round %d, farthest from the aim %.1f ps" $round $worst]
    if {$worst <= $tolerance} break
    foreach macro $macros {
        if {[lindex [dict get $best_tap $macro] 1] > $tolerance} {
            dict set chosen $macro [choose_tap $macro [expr {$aim - [dict get $delay_after_tap $macro]}]]
        }
    }
}
# Each macro keeps the best tap of all rounds. The size of its buffer then trims what the steps between the
# levels of the tree leave.
dict for {macro entry} $best_tap {
    [[dict get $macro_buffer $macro] findITerm A] connect [lindex $entry 0 0]
}
set best_size {}
foreach size $macro_clock_buffer_sizes {
    set master [$db findMaster $size]
    foreach macro $macros { [dict get $macro_buffer $macro] swapMaster $master }
    estimate_parasitics -placement
    set aim [expr {[mean_clock_arrival core_clk slow] - $macro_clock_early}]
    foreach macro $macros {
        set error [expr {abs([arrival [get_pins [$macro getName]/rclk] slow] - $aim)}]
        if {![dict exists $best_size $macro] || $error < [lindex [dict get $best_size $macro] 1]} {
            dict set best_size $macro [list $master $error]
        }
    }
}
set worst 0
dict for {macro entry} $best_size {
    [dict get $macro_buffer $macro] swapMaster [lindex $entry 0]
    set worst [expr {max($worst, [lindex $entry 1])}]
}
puts [format "cts: macro clock buffers sized, farthest from the aim %.1f ps" $worst]
set_dont_touch [get_cells macro_clock_buffer_*]
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so that neighbours on a chain often hang on
# different leaf nets, and almost every such hop needed hold buffers in shift (4,408 of the 6,723 hold
# buffers of run 07). Each chain is put in order again with the flops of one leaf net together: the leaf
# groups follow the order in which the chain first reached them, and each group keeps its old order. A
# chain keeps its flops, its first and last flop, and so its ends and its length.
set chain_file [open $build/scan/chains.rpt]
set chains {}
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> chain domain]} {
        dict set chains $chain [list $domain {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "cts: chain $chain names $name, which the database lacks" }
        dict set chains $chain [list $domain [concat [lindex [dict get $chains $chain] 1] [list $inst]]]
    }
}
close $chain_file
if {[dict size $chains] != $scan_chains} { error "cts: [dict size $chains] chains in the scan report, expected $scan_chains" }

proc leaf_of {inst} { [[$inst findITerm CLK] getNet] getName }

set report [open $out/chains.rpt w]
set hops_before 0
set hops_after 0
dict for {chain entry} $chains {
    lassign $entry domain members
    set first [lindex $members 0]
    set last [lindex $members end]
    set groups {}
    foreach inst [lrange $members 1 end-1] { dict lappend groups [leaf_of $inst] $inst }
    set leaves [dict keys $groups]
    foreach end_leaf [list [leaf_of $last] [leaf_of $first]] {
        set at [lsearch -exact $leaves $end_leaf]
        if {$at < 0} continue
        set leaves [lreplace $leaves $at $at]
        set leaves [expr {$end_leaf eq [leaf_of $first] ? [linsert $leaves 0 $end_leaf] : [concat $leaves [list $end_leaf]]}]
    }
    set order [list $first]
    foreach leaf $leaves { lappend order {*}[dict get $groups $leaf] }
    lappend order $last
    if {[llength $order] != [llength $members]} { error "cts: chain $chain lost flops in the new order" }

    for {set index 1} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        set previous [lindex $order [expr {$index - 1}]]
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
        if {[leaf_of [lindex $members $index]] ne [leaf_of [lindex $members [expr {$index - 1}]]]} { incr hops_before }
        if {[leaf_of $inst] ne [leaf_of $previous]} { incr hops_after }
    }
    puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $chain $domain [llength $order] \
        [$first getName] [$last getName]]
    foreach inst $order { puts $report "  [$inst getName]" }
}
close $report
puts "cts: scan hops between leaf nets, $hops_before before the new order and $hops_after after"

# Buffers that fed nothing but a scan input before the new order are left without a load, and go.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set again 1
    }
}
puts "cts: $removed buffers without a load removed"

# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that every port budget counts from the mean
# register arrival of its clock.
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup at the slow corner, then hold at both, with the hold margin on top of the constraints' uncertainty.
# Hold repair pads only the ends under the margin. By default it also pads ends that meet the margin
# narrowly, which cost about 2,000 buffers here and bought no slack that sign-off needs.
estimate_parasitics -placement
puts [format "cts: register mean at slow %.1f ps before repair" [mean_clock_arrival core_clk slow]]
repair_design
repair_timing -setup -setup_margin $setup_margin

# INPUT PORT BUFFERS FOR HOLD
# The minimum input delay of 0 at the mean register arrival leaves the fill and predictor bits up to 24 ps
# short of hold at FF and 27 at SS (run 33). The repair met that with two or three buffers a bit, at each load
# of a port that fans out. A port that misses the hold margin gets the delay buffer as its own port buffer
# instead, where its setup slack at the slow corner after the setup repair leaves room.
set delay_master [$db findMaster $input_delay_buffer]
set delay_ports 0
foreach port [get_ports -filter "direction == input"] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $loads]]
    if {![regexp {^input[0-9]+$} [$buffer getName]]} continue
    set hold [find_timing_paths -from $port -path_delay min]
    set setup [find_timing_paths -from $port -path_delay max]
    if {![llength $hold] || ![llength $setup]} continue
    if {[[lindex $hold 0] slack] >= $hold_margin * 1e-12} continue
    if {[[lindex $setup 0] slack] < $input_delay_setup_room * 1e-12} continue
    $buffer swapMaster $delay_master
    incr delay_ports
}
puts "cts: $delay_ports input port buffers made $input_delay_buffer"

repair_hold $hold_margin $hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: register mean at slow %.1f ps after repair" [mean_clock_arrival core_clk slow]]

# REPORTS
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

set lines {}
foreach corner {slow fast} {
    set mean [mean_clock_arrival core_clk $corner]
    lappend lines [format "core_clk mean register arrival at %s: %.1f ps" $corner $mean]
    foreach macro $macros {
        set time [arrival [get_pins [$macro getName]/rclk] $corner]
        lappend lines [format "  %-45s %6.1f ps, %+.1f ps from the mean" [$macro getName] $time [expr {$time - $mean}]]
    }
}
write_summary $out/summary.rpt $lines

# CHECKPOINT
write_db $out/cts.odb
write_def $out/cts.def
