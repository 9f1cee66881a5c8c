source flow/settings.tcl
package require json

foreach name {DATABASE_FILE REPORT_FILE} {
    if {![info exists ::env($name)]} { error "hold_classes: $name is not set" }
}
set database $::env(DATABASE_FILE)
if {![file exists $database]} { error "hold_classes: $database does not exist" }

# LIBRARIES AND DATABASE
define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# HOLD BUFFERS
# repair_timing -hold names each buffer that it adds hold<N>, and later sizing keeps the name.
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    if {![get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]} {
        error "hold_classes: $name is a [[$inst getMaster] getName], not a buffer"
    }
    dict set buffers $name $inst
}
if {![dict size $buffers]} { error "hold_classes: $database holds no hold buffers named hold<N>" }
puts "hold_classes: [dict size $buffers] hold buffers"

# REGISTERS, MACROS AND SYNCHRONIZERS
set registers {}
foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] register }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set registers [$inst getName] macro }
}

# The synchronizer wrappers are found by their instances in the RTL, and their first stages by the flat
# names that synthesis gives the first_stage register inside each one.
set sync_wrappers {}
proc file_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
set design_files [dict get [json::json2dict [file_text design.json]] files]
foreach file $design_files {
    set text [file_text $file]
    foreach {match instance} [regexp -all -inline {\mvlb_sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend sync_wrappers $instance
    }
}
set first_stages {}
dict for {name kind} $registers {
    foreach wrapper $sync_wrappers {
        if {[regexp "(^|\\.)${wrapper}\\.first_stage" $name]} { dict set first_stages $name $wrapper }
    }
}
if {![llength $sync_wrappers] || [llength [lsort -unique [dict values $first_stages]]] != [llength $sync_wrappers]} {
    error "hold_classes: first stages found for [lsort -unique [dict values $first_stages]], of the wrappers $sync_wrappers"
}
puts "hold_classes: [dict size $first_stages] synchronizer first stages in [llength $sync_wrappers] wrappers"

# ENDPOINTS SERVED
# From the buffer output forward through hold buffers and logic to the data pins of registers and macros
# and to output ports. Clock nets end the search.
proc served_endpoints {buffer} {
    global registers
    set nets [list [[$buffer findITerm Y] getNet]]
    set seen {}
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[$net getSigType] eq "CLOCK"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set found [$bterm getName] port }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $registers $name]} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    dict set found $name/[[$iterm getMTerm] getName] [dict get $registers $name]
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

set served {}
set unclassed 0
dict for {name inst} $buffers {
    set endpoints [served_endpoints $inst]
    if {![dict size $endpoints]} {
        puts "hold_classes: $name reaches no register, macro or output port"
        incr unclassed
    }
    dict set served $name $endpoints
}
if {$unclassed} { error "hold_classes: $unclassed hold buffers can't be classed" }

# PARASITICS
# A routed database is timed on the SPEF of the flow's own extraction, and a placed one on placement
# estimates. This tool's own extraction of the routed DEF gives hold slacks well apart from those of the
# flow's SPEF, so it is not used.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    if {![info exists ::env(SPEF_FILE)]} { error "hold_classes: $database is routed, and SPEF_FILE is not set" }
    read_spef $::env(SPEF_FILE)
    set wires "extracted wires ($::env(SPEF_FILE))"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}

# ENDPOINT TIMING
# The worst hold path at one corner into one pin, as its slack in ps and its start. An endpoint without a
# hold check (a false path) gets an empty entry.
proc hold_path {endpoint scene} {
    set pin [get_ports -quiet $endpoint]
    if {$pin eq ""} { set pin [get_pins $endpoint] }
    set ends [find_timing_paths -to $pin -path_delay min -scenes $scene]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set start ""
    foreach step [[$end path] pins] {
        if {[sta::is_clock $step]} break
        set start [get_full_name $step]
    }
    list slack [expr {[$end slack] * 1e12}] start $start
}

# {endpoint path} for every endpoint that a hold buffer serves.
proc time_endpoints {{scene fast}} {
    global served
    set timing {}
    dict for {name endpoints} $served {
        foreach endpoint [dict keys $endpoints] {
            if {![dict exists $timing $endpoint]} { dict set timing $endpoint [hold_path $endpoint $scene] }
        }
    }
    return $timing
}

proc slack_in {timing endpoint} {
    set path [dict get $timing $endpoint]
    expr {[dict size $path] ? [dict get $path slack] : ""}
}

# WITH THE HOLD BUFFERS
set timing_with [time_endpoints]
set delays {}
set masters {}
dict for {name inst} $buffers {
    set edge [lindex [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] 0]
    dict set delays $name [expr {([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2}]
    dict set masters $name [regsub {_ASAP7_75t_} [[$inst getMaster] getName] _]
}

# Without the hold buffers there are no routed wires to time, so a routed database is also timed with them
# on placement estimates, for a like comparison.
if {$routed} {
    estimate_parasitics -placement
    set timing_estimate [time_endpoints]
} else {
    set timing_estimate $timing_with
}

# Cells are counted as in the stage summaries, without fillers, decaps, taps and macros.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] || [$master isBlock]} continue
    incr cells
}

# WITHOUT THE HOLD BUFFERS
# Each buffer is taken out and its loads are put back on its input net. A buffer in front of an output
# port stays, because its net carries the port's name.
set kept 0
dict for {name inst} $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        incr kept
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
estimate_parasitics -placement
set timing_without [time_endpoints]
set timing_slow [time_endpoints slow]

# CLASS RULE
# Each buffer is classed by one endpoint that it serves: the one with the worst hold slack at the fast
# corner once every hold buffer is taken out. Where the worst hold path into that endpoint then starts at an
# input port, the buffer is an input buffer, and otherwise the endpoint pin decides. A buffer that serves
# only output ports or endpoints without a hold check falls into the class other.
set class_names {input scan function macro synchronizer other}
proc endpoint_class {endpoint kind} {
    global first_stages
    if {$kind eq "port"} { return other }
    if {$kind eq "macro"} { return macro }
    lassign [split $endpoint /] inst pin
    if {[dict exists $first_stages $inst] && $pin eq "D"} { return synchronizer }
    if {$pin eq "SI"} { return scan }
    return function
}

set records {}
dict for {name endpoints} $served {
    set chosen ""
    set worst ""
    dict for {endpoint kind} $endpoints {
        set slack [slack_in $timing_without $endpoint]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set chosen $endpoint
            set worst $slack
        }
    }
    if {$chosen eq ""} {
        set chosen [lindex [dict keys $endpoints] 0]
        set class other
    } elseif {[string first / [dict get $timing_without $chosen start]] < 0} {
        set class input
    } else {
        set class [endpoint_class $chosen [dict get $endpoints $chosen]]
    }
    set kinds [lsort -unique [lmap {endpoint kind} $endpoints { endpoint_class $endpoint $kind }]]
    dict set records $name [dict create class $class endpoint $chosen mixed [expr {[llength $kinds] > 1}]]
}

# CLASS TOTALS
proc worst_over {timing endpoints} {
    set worst ""
    set failing 0
    foreach endpoint $endpoints {
        set slack [slack_in $timing $endpoint]
        if {$slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { incr failing }
    }
    list $worst $failing
}

set totals {}
foreach class $class_names {
    dict set totals $class [dict create buffers 0 delay 0.0 mixed 0 masters {} endpoints {}]
}
set listed {}
dict for {name record} $records {
    set class [dict get $record class]
    set entry [dict get $totals $class]
    dict incr entry buffers
    dict set entry delay [expr {[dict get $entry delay] + [dict get $delays $name]}]
    set by_master [dict get $entry masters]
    dict incr by_master [dict get $masters $name]
    dict set entry masters $by_master
    dict incr entry mixed [dict get $record mixed]
    dict set entry endpoints [dict get $record endpoint] 1
    dict set totals $class $entry
    if {$class eq "other"} { lappend listed $name }
}
set total [tcl::mathop::+ {*}[lmap class $class_names { dict get $totals $class buffers }]]
if {$total != [dict size $buffers]} { error "hold_classes: the classes hold $total buffers of [dict size $buffers]" }

proc number {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

# WORST PATHS WITHOUT THE BUFFERS
# One line for each of the endpoints of a class with the worst slack without the buffers, with the path
# that then reaches it.
proc path_line {endpoint} {
    global timing_with timing_slow
    set pin [get_ports -quiet $endpoint]
    if {$pin eq ""} { set pin [get_pins $endpoint] }
    # The report goes through a file, because with_output_to_variable catches none of it in this tool.
    set file $::env(REPORT_FILE).path.json
    report_checks -to $pin -path_delay min -scenes fast -format json > $file
    # Warnings of the timer can land in the same file, ahead of the JSON.
    set text [join [lsearch -all -inline -not -regexp [split [file_text $file] "\n"] {^\[(WARNING|INFO)}] "\n"]
    set check [lindex [dict get [json::json2dict $text] checks] 0]
    file delete $file
    set source [dict get $check source_path]
    set target [dict get $check target_clock_path]
    if {[string first / [dict get $check startpoint]] < 0} {
        set launch [dict get [lindex $source 0] arrival]
        set launch_driver "input delay"
    } else {
        set clock_path [dict get $check source_clock_path]
        set launch [dict get [lindex $clock_path end] arrival]
        set launch_driver [dict get [lindex $clock_path end-1] instance]
    }
    set capture [dict get [lindex $target end] arrival]
    set capture_driver [dict get [lindex $target end-1] instance]
    set with [slack_in $timing_with $endpoint]
    set slow [slack_in $timing_slow $endpoint]
    format "    %s -> %s\n      launch %.1f (%s), capture %.1f (%s), data %.1f, hold %.1f, crpr %.1f, slack %.1f (slow %s), with the buffers %s" \
        [dict get $check startpoint] [dict get $check endpoint] [expr {$launch * 1e12}] $launch_driver \
        [expr {$capture * 1e12}] $capture_driver [expr {([dict get $check data_arrival_time] - $launch) * 1e12}] \
        [expr {[dict get $check margin] * 1e12}] [expr {[dict get $check crpr] * 1e12}] \
        [expr {[dict get $check slack] * 1e12}] [number $slow] [number $with]
}

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report "Hold buffers of $database: [dict size $buffers] of $cells standard cells"
puts $report "Each buffer is classed by the endpoint that it serves with the worst hold slack once every hold buffer"
puts $report "is taken out, and as an input buffer where the worst hold path into that endpoint then starts at an input"
puts $report "port. Slacks are at the fast corner, in ps."
puts $report ""
puts $report [format "%-13s %7s %9s %-36s %9s %7s %8s %7s %7s %7s %7s %5s" class buffers delay masters endpoints \
    worst estimate without failing slow failing mixed]
foreach class $class_names {
    set entry [dict get $totals $class]
    set endpoints [dict keys [dict get $entry endpoints]]
    set masters_text [join [lmap {master count} [dict get $entry masters] { format %s:%d $master $count }] " "]
    lassign [worst_over $timing_with $endpoints] worst
    lassign [worst_over $timing_estimate $endpoints] estimate
    lassign [worst_over $timing_without $endpoints] without failing
    lassign [worst_over $timing_slow $endpoints] slow failing_slow
    puts $report [format "%-13s %7d %9.1f %-36s %9d %7s %8s %7s %7d %7s %7d %5d" $class [dict get $entry buffers] \
        [dict get $entry delay] $masters_text [llength $endpoints] [number $worst] [number $estimate] \
        [number $without] $failing [number $slow] $failing_slow [dict get $entry mixed]]
}
puts $report [format "%-13s %7d" total $total]
puts $report ""
puts $report "delay: sum of the buffers' cell delays at the fast corner"
puts $report "endpoints: the endpoints that decided the class of the buffers"
puts $report "worst: their worst hold slack on $wires"
puts $report "estimate, without: the same on placement estimates, with and without the hold buffers"
puts $report "failing: endpoints under zero slack without the buffers"
puts $report "slow: the worst slack without the buffers at the slow corner, which the repair also meets"
puts $report "mixed: buffers whose endpoints fall into more than one class"
if {$kept} { puts $report "$kept buffers in front of output ports stay in the timing without buffers." }

puts $report ""
puts $report "Worst paths without the hold buffers (launch and capture at the clock pins)"
foreach class $class_names {
    set ranked {}
    foreach endpoint [dict keys [dict get $totals $class endpoints]] {
        set slack [slack_in $timing_without $endpoint]
        if {$slack ne ""} { lappend ranked [list $slack $endpoint] }
    }
    if {![llength $ranked]} continue
    puts $report "  $class"
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] { puts $report [path_line [lindex $entry 1]] }
}

if {[llength $listed]} {
    puts $report ""
    puts $report "Buffers of the class other"
    foreach name $listed {
        set endpoint [dict get $records $name endpoint]
        set slack [slack_in $timing_without $endpoint]
        puts $report "  $name [dict get $masters $name] to $endpoint,\
            [expr {$slack eq "" ? "no hold check" : "slack without the buffers [number $slack]"}]"
    }
}
close $report
puts "hold_classes: [dict size $buffers] buffers classed, report in $::env(REPORT_FILE)"
