source flow/settings.tcl

foreach name {DATABASE_FILE SPEF_FILE CORNER MODE REPORT_FILE} {
    if {![info exists ::env($name)]} { error "input_hold: $name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
foreach path [list $::env(DATABASE_FILE) $::env(SPEF_FILE)] {
    if {![file exists $path]} { error "input_hold: $path does not exist" }
}

# PORT GROUPS
# Each group is timed in one mode, against the clock that captures it.
set groups {
    func {
        fill         {core_clk {fill_valid fill_mask[*] fill_uop[*] fill_pc[*] fill_kind[*]}}
        predictor    {core_clk {pred_valid pred_pc[*] pred_bwd_valid pred_bwd_taken pred_bwd_pc[*] pred_target[*] pred_bwd_next_pc[*] pred_ctr[*] pred_inval_valid}}
        resolution   {core_clk {res_valid res_pc[*] res_taken res_mispredict}}
        replay_ready {core_clk {replay_ready}}
        register     {cfg_clk {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}}
    }
    shift {
        scan         {core_clk {scan_in[*]}}
    }
}
if {![dict exists $groups $mode]} { error "input_hold: MODE must be func or shift, not $mode" }

# ONE CORNER A SESSION
switch $corner {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { error "input_hold: CORNER must be slow or fast, not $corner" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $libs { read_liberty $lib }
read_def $::env(DATABASE_FILE)
set ::clock_tree_built 1
read_sdc constraints/vettore_lb_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Midpoint of early and late rising arrival at each register clock pin, in ps, by pin name.
proc clock_midpoints {clock} {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} { error "input_hold: no single corner of register arrivals for $clock" }
    set midpoints {}
    dict for {pin time} [lindex [dict values $found] 0] { dict set midpoints [get_full_name $pin] $time }
    return $midpoints
}

# HOLD CELLS
# The hold repair names each cell that it adds hold<N>. A cell belongs to the groups of the input ports in its
# fan-in.
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_cells $inst }
}
if {![llength $hold_cells]} { error "input_hold: $::env(DATABASE_FILE) holds no cells named hold<N>" }

set group_of_port {}
dict for {group entry} [dict get $groups $mode] {
    lassign $entry clock patterns
    set ports [get_ports $patterns]
    if {![llength $ports]} { error "input_hold: group $group matches no port" }
    foreach port $ports { dict set group_of_port [get_full_name $port] $group }
}
set cells_of_group {}
foreach inst $hold_cells {
    set owners {}
    foreach start [get_fanin -to [get_pins [$inst getName]/A] -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[dict exists $group_of_port $name]} { dict set owners [dict get $group_of_port $name] 1 }
    }
    foreach group [dict keys $owners] { dict lappend cells_of_group $group $inst }
}

# PATHS
# The worst hold path into each endpoint from each of the group's ports. The path delay without hold cells
# leaves out each hold cell's arc and the wire into it.
proc ps {seconds} { expr {$seconds * 1e12} }

proc path_figures {end midpoints} {
    set points [sta::path_end_property $end points]
    set launch [[lindex $points 0] arrival]
    set data [expr {[$end data_arrival_time] - $launch}]
    set saved 0.0
    set previous $launch
    set cells 0
    foreach point $points {
        set pin [get_full_name [$point pin]]
        set arrival [$point arrival]
        set instance [lindex [split $pin /] 0]
        if {[regexp {^hold[0-9]+$} $instance] && [string match */A $pin]} continue
        if {[regexp {^hold[0-9]+$} $instance]} {
            set saved [expr {$saved + $arrival - $previous}]
            incr cells
        }
        set previous $arrival
    }
    set endpoint [get_full_name [$end pin]]
    set clock_pin [get_full_name [lindex [get_pins -of_objects [get_cells -of_objects [$end pin]] -filter "direction == input && is_clock"] 0]]
    set midpoint [expr {[dict exists $midpoints $clock_pin] ? [dict get $midpoints $clock_pin] : ""}]
    dict create endpoint $endpoint start [get_full_name [[lindex $points 0] pin]] \
        capture [ps [expr {[$end target_clk_arrival] - $launch}]] midpoint $midpoint \
        hold [ps [$end margin]] crpr [ps [$end check_crpr]] required [ps [expr {[$end data_required_time] - $launch}]] \
        delay [ps $data] without [ps [expr {$data - $saved}]] slack [ps [$end slack]] cells $cells
}

proc spread {values} {
    if {![llength $values]} { return [list - - -] }
    set sorted [lsort -real $values]
    set sum [tcl::mathop::+ {*}$values]
    list [format %.1f [lindex $sorted 0]] [format %.1f [expr {$sum / [llength $values]}]] [format %.1f [lindex $sorted end]]
}

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report "Input ports to their capturing registers, $mode mode, $corner corner, extracted wires ($::env(SPEF_FILE))"
puts $report "Times in ps. Launch is the input delay of 0 at the reference register's clock pin (early latency, derated)."
puts $report ""
set header [format "%-13s %5s %6s  %-20s %-20s %-20s %-20s %-20s %6s %7s %7s %6s %-30s" group ports paths \
    "capture-launch" "midpoint-mean" "required" "delay-without" "need" needing worst_need port_need cells "hold cells (masters, um2)"]
puts $report $header
puts $report "[string repeat - [string length $header]]"

set details {}
dict for {group entry} [dict get $groups $mode] {
    lassign $entry clock patterns
    set mean [expr {[mean_clock_arrival $clock] * 1.0}]
    set midpoints [clock_midpoints $clock]
    set ports [get_ports $patterns]
    set checks {}
    foreach port $ports {
        lappend checks {*}[find_timing_paths -from $port -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    }
    if {![llength $checks]} { error "input_hold: no hold path from the ports of group $group" }
    set captures {}
    set offsets {}
    set requireds {}
    set withouts {}
    set needs {}
    set port_need {}
    set needing 0
    foreach check $checks {
        set figures [path_figures $check $midpoints]
        set need [expr {max(0.0, [dict get $figures required] - [dict get $figures without])}]
        lappend captures [dict get $figures capture]
        if {[dict get $figures midpoint] ne ""} { lappend offsets [expr {[dict get $figures midpoint] - $mean}] }
        lappend requireds [dict get $figures required]
        lappend withouts [dict get $figures without]
        lappend needs $need
        if {$need > 0} { incr needing }
        set start [dict get $figures start]
        if {![dict exists $port_need $start] || $need > [dict get $port_need $start]} { dict set port_need $start $need }
        dict lappend details $group [list $need $figures]
    }
    set cells [expr {[dict exists $cells_of_group $group] ? [dict get $cells_of_group $group] : {}}]
    set masters {}
    set area 0.0
    foreach inst $cells {
        dict incr masters [regsub {_ASAP7_75t_} [[$inst getMaster] getName] _]
        set area [expr {$area + [master_area $inst]}]
    }
    set masters_text [join [lmap {master count} [lsort -stride 2 $masters] { format %s:%d $master $count }] " "]
    puts $report [format "%-13s %5d %6d  %-20s %-20s %-20s %-20s %-20s %6d %7.1f %7.1f %6d %s, %.2f" $group [llength $ports] \
        [llength $checks] [join [spread $captures] /] [join [spread $offsets] /] [join [spread $requireds] /] \
        [join [spread $withouts] /] [join [spread $needs] /] $needing [tcl::mathfunc::max {*}$needs] \
        [tcl::mathop::+ 0.0 {*}[dict values $port_need]] [llength $cells] $masters_text $area]
}
puts $report ""
puts $report "capture-launch: capturing register's clock arrival (early, derated) less the launch, min/mean/max"
puts $report "midpoint-mean: capturing register's midpoint arrival less the mean register arrival of its clock, the measure of the port skew rule"
puts $report "required: data arrival that the hold check needs past the launch (capture, hold time, uncertainty, less CRPR)"
puts $report "delay-without: path delay from the port without the hold cells' arcs and the wires into them"
puts $report "need: required less delay-without, where positive; needing: paths with a need"
puts $report "port_need: the worst need of each port, summed over the group's ports"
puts $report "cells: hold cells with a port of the group in their fan-in"

puts $report ""
puts $report "Worst needs by group"
dict for {group entries} $details {
    puts $report "  $group"
    foreach entry [lrange [lsort -real -decreasing -index 0 $entries] 0 2] {
        lassign $entry need figures
        puts $report [format "    %s -> %s: capture %.1f, hold %.1f, crpr %.1f, required %.1f, delay %.1f (%.1f without %d hold cells), slack %.1f, need %.1f" \
            [dict get $figures start] [dict get $figures endpoint] [dict get $figures capture] [dict get $figures hold] \
            [dict get $figures crpr] [dict get $figures required] [dict get $figures delay] [dict get $figures without] \
            [dict get $figures cells] [dict get $figures slack] $need]
    }
}
close $report
puts "input_hold: report in $::env(REPORT_FILE)"
