source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

# OUTLINE AND UTILIZATION
set ratio [expr {$core_width / $core_height}]
result aspect [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "core %.2f x %.2f um, ratio %.3f against %.3f" $core_width $core_height $ratio $aspect_ratio]

set frozen_die [lmap size $frozen_core { expr {$size + 2 * $core_margin} }]
set die_area [expr {$die_width * $die_height}]
result outline [expr {$die_area <= $max_die_area && abs($die_width - [lindex $frozen_die 0]) < 0.001 && abs($die_height - [lindex $frozen_die 1]) < 0.001}] \
    [format "die %.3f x %.3f um, %.1f um2, against the frozen %.3f x %.3f um and at most %.1f um2" $die_width $die_height $die_area \
        {*}$frozen_die $max_die_area]

set cell_area 0.0
set macros {}
set cells {}
# Fillers and decaps of a routed layout fill the rows and are not counted.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    if {[$master getName] eq $macro_master} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
result utilization [expr {$utilization >= $start_utilization - 0.01 && $utilization <= $max_placed_utilization}] \
    [format "%.1f%% of the core, cells, taps and macros (from %.0f%% to %.0f%%)" [expr {100 * $utilization}] \
        [expr {100 * $start_utilization - 1}] [expr {100 * $max_placed_utilization}]]

# THRESHOLD VOLTAGE MIX
set max_slvt_share 0.35
set logic_masters [lsearch -all -inline -not -glob [lmap inst $cells { [$inst getMaster] getName }] TAPCELL*]
set slvt_cells [llength [lsearch -all -glob $logic_masters *_ASAP7_75t_SL]]
set logic_cells [llength $logic_masters]
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 1.0}]
result slvt_share [expr {$slvt_share <= $max_slvt_share}] \
    [format "%d of %d cells are SLVT, %.1f%% (at most %.0f%%)" $slvt_cells $logic_cells [expr {100 * $slvt_share}] \
        [expr {100 * $max_slvt_share}]]

# MACROS
result macro_count [expr {[llength $macros] == 10}] "[llength $macros] instances of $macro_master (10)"

set role_of {}
foreach inst $macros {
    set name [$inst getName]
    if {[string match *u_pc_store* $name]} {
        dict set role_of pc $inst
    } elseif {[string match *u_res_store* $name]} {
        dict set role_of res $inst
    } elseif {[regexp {g_bank\\?\[(\d+)\\?\]|u_bank(\d+)} $name -> index other]} {
        dict set role_of bank[expr {$index ne "" ? $index : $other}] $inst
    }
}
set column 0
set placed_ok 1
set orient_ok 1
set column_left {}
set column_right {}
set north_bottom ""
foreach entry $macro_columns {
    lassign $entry north south orientation
    foreach role [list $north $south] row {north south} {
        if {![dict exists $role_of $role]} {
            set placed_ok 0
            continue
        }
        set inst [dict get $role_of $role]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            set orient_ok 0
            puts "  $role is [$inst getOrient], expected $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            set placed_ok 0
            puts "  $role is [$inst getPlacementStatus], not fixed"
        }
        dict lappend column_left $column [um [$box xMin]]
        dict lappend column_right $column [um [$box xMax]]
        set middle [expr {$core_margin + $core_height / 2}]
        set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {($row eq "north") != ($centre_y > $middle)} {
            set placed_ok 0
            puts "  $role lies in the wrong row"
        }
    }
    incr column
}
result macro_orientation $orient_ok "each pair mirrored to face its channel, centre column facing west"

# Columns are straight through both rows and ordered west to east, with room for rows between them.
set narrowest 1e9
for {set index 0} {$index < [llength $macro_columns]} {incr index} {
    if {![dict exists $column_left $index]} continue
    set lefts [dict get $column_left $index]
    if {[tcl::mathfunc::max {*}$lefts] - [tcl::mathfunc::min {*}$lefts] > 0.1} {
        set placed_ok 0
        puts "  column $index is not straight: $lefts"
    }
    if {$index > 0 && [dict exists $column_right [expr {$index - 1}]]} {
        set gap [expr {[tcl::mathfunc::min {*}$lefts] - [tcl::mathfunc::max {*}[dict get $column_right [expr {$index - 1}]]]}]
        set narrowest [expr {min($narrowest, $gap)}]
    }
}
result macro_columns $placed_ok "ten macros in two fixed rows of five straight columns"
result channels [expr {$narrowest - 2 * $macro_halo >= $min_channel}] \
    [format "narrowest channel %.2f um, %.2f um of rows inside the halos (at least %.1f)" $narrowest \
        [expr {$narrowest - 2 * $macro_halo}] $min_channel]

# KEEP-OUTS
set intruders {}
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
}
result keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# PIN SIDES AND LAYERS
set wrong_side {}
set wrong_layer {}
set max_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$supply} {
                if {[[$box getTechLayer] getName] ne $supply_layer} { lappend wrong_layer $name }
                continue
            }
            if {$level > $max_level} { lappend wrong_layer $name }
            set edge ""
            if {[$box yMax] >= [$die yMax]} { set edge top }
            if {[$box yMin] <= [$die yMin]} { set edge bottom }
            if {[$box xMin] <= [$die xMin]} { set edge left }
            if {[$box xMax] >= [$die xMax]} { set edge right }
            foreach {pattern wanted} $pin_edges {
                if {[string match $pattern $name]} break
            }
            if {$edge ne $wanted} { lappend wrong_side "$name ($edge)" }
        }
    }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"

# ROUTING LAYERS
set wires_above {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set top 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set top [expr {max($top, [[$path cget -layer] getRoutingLevel])}]
        while {[$paths getNextShape $path_shape]} {
            set top [expr {max($top, [[$path_shape cget -layer] getRoutingLevel])}]
        }
    }
    if {$top > $max_level} { lappend wires_above [$net getName] }
}
set settings_ok [expr {$max_signal_layer eq "M7" && [[$tech findLayer $min_signal_layer] getRoutingLevel] >= 1}]
result routing_layers [expr {$settings_ok && [llength $wires_above] == 0 && [llength $wrong_layer] == 0}] \
    "signals $min_signal_layer to $max_signal_layer; [llength $wrong_layer] pins and [llength $wires_above] signal wires on wrong layers [lrange [concat $wrong_layer $wires_above] 0 4]"

# M7 SHARE
set stripes {}
set full_height 1
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $bus_layer} continue
    lappend stripes [list [$box xMin] [$box xMax]]
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} { set full_height 0 }
}
set stripes [lsort -integer -index 0 $stripes]
set blocked 0
foreach stripe $stripes { incr blocked [expr {[lindex $stripe 1] - [lindex $stripe 0]}] }
set share [expr {double($blocked) / [$die dx]}]
set steps {}
for {set index 1} {$index < [llength $stripes]} {incr index} {
    lappend steps [expr {[lindex $stripes $index 0] - [lindex $stripes [expr {$index - 1}] 0]}]
}
set tracks [[$block findTrackGrid [$tech findLayer $bus_layer]] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set even [expr {[llength $steps] > 0 && [tcl::mathfunc::max {*}$steps] - [tcl::mathfunc::min {*}$steps] <= $pitch}]
set largest_gap [expr {[llength $stripes] ? max([lindex $stripes 0 0] - [$die xMin], [$die xMax] - [lindex $stripes end 1]) : [$die dx]}]
set spread [expr {$even && $largest_gap <= ([llength $steps] ? [lindex $steps 0] : 0)}]
result bus_share [expr {abs($share - $bus_track_share) <= 0.02 && $full_height && $spread}] \
    [format "%d north-south stripes block %.1f%% of %s (%.1f%% wanted), evenly spaced %s, full height %s" \
        [llength $stripes] [expr {100 * $share}] $bus_layer [expr {100 * $bus_track_share}] \
        [expr {$spread ? "yes" : "no"}] [expr {$full_height ? "yes" : "no"}]]

# SCAN CHAINS
proc driver_of {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
proc data_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [list port [$driver getName]] }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_flops {}
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { dict set scan_flops $inst 1 }
}
# Repair may have put buffers or inverters, clock inverters among them, between the flops of a chain, so
# each step searches the net and the nets that such cells drive from it.
proc reached {net} {
    set nets [list $net]
    set found {}
    for {set index 0} {$index < [llength $nets] && $index < 1024} {incr index} {
        set current [lindex $nets $index]
        lappend found $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chain_faults {}
set lengths {}
set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set wanted [expr {$chain < $core_scan_chains ? "core_clk" : "cfg_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ends 0
    while 1 {
        set next ""
        foreach branch [reached $net] {
            foreach iterm [$branch getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            }
            foreach bterm [$branch getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { set ends 1 }
            }
        }
        if {$next eq "" || $ends} break
        if {[dict exists $on_chain $next]} {
            lappend chain_faults "chain $chain meets [$next getName] twice"
            break
        }
        dict set on_chain $next $chain
        set domain [clock_root [[$next findITerm CLK] getNet]]
        if {$domain ne $wanted} { lappend chain_faults "chain $chain holds [$next getName] of $domain" }
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$ends} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne ""} {
        lassign [data_source [[$last findITerm D] getNet]] kind source
        if {($kind eq "port" && $source in $async_inputs) ||
            ($kind eq "flop" && [clock_root [[$source findITerm CLK] getNet]] ne $wanted)} {
            lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 [expr {$core_scan_chains - 1}]]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend chain_faults "core chains are not balanced: $core_lengths"
}
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$missing != 0} { lappend chain_faults "$missing scan flops on no chain" }
result scan_chains [expr {[llength $chain_faults] == 0}] \
    "$scan_chains chains of $lengths flops; [llength $chain_faults] faults [lrange $chain_faults 0 2]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
