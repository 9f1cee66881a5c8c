source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set model_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/${design}_$corner.lib"}]
set work [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : "$views/timing"}]
set flat_table $views/timing/flat_$corner.txt
file mkdir $work $views/timing
set tolerance 5.0

set groups {
    fill   {fill_*}
    replay {replay_*}
    pred   {pred_*}
    res    {res_*}
    cfg    {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
    scan   {scan_in* scan_out*}
}

# LIBRARIES
set corner_libs [dict create SS $slow_libs TT [string map {_SS_ _TT_} $slow_libs] FF $fast_libs]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef

# The hand-off SDC counts each port budget from a register clock pin. The model has no such pin, so there
# the pin's clock arrival in the flat block, late for max and early for min, is added to the budget instead.
proc read_handoff_sdc {file arrivals} {
    set stream [open $file]
    set command ""
    while {[gets $stream line] >= 0} {
        append command $line "\n"
        if {![info complete $command]} continue
        set pattern {^(set_input_delay|set_output_delay) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] -(max|min) (\S+) (.*)$}
        if {[dict size $arrivals] && [regexp $pattern [string trim $command] -> name head pin side delay tail]} {
            if {![dict exists $arrivals $pin]} { error "check_view_timing: no flat arrival of $pin" }
            lassign [dict get $arrivals $pin] clock early late
            set shift [expr {$side eq "max" ? $late : $early}]
            set delay [expr {$name eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
            set command "$name $head -$side $delay $tail"
        }
        uplevel #0 $command
        set command ""
    }
    close $stream
}

# The core's own margins, which are the sign-off's. Its cell derate also covers the model's delay arcs,
# which the model writes without the block's derates, while its checks carry them.
proc core_margins {} {
    set_clock_uncertainty -setup 35 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# FLAT BLOCK
if {$side eq "flat"} {
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/$design.spef
    read_handoff_sdc $views/${design}_func.sdc {}
    core_margins
    set typical_only [get_lib_cells */$macro_master]
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_check $typical_only
    set_propagated_clock [all_clocks]

    # The output loads set after the first read are timed wrongly until the parasitics are read again.
    read_spef $views/$design.spef
}

# MODEL IN A WRAPPER
# The wrapper has the block's own ports, each wired straight to the model's pin of the same name.
if {$side eq "model"} {
    set arrivals [dict create]
    set stream [open $flat_table]
    while {[gets $stream line] >= 0} {
        if {[lindex $line 0] eq "reference"} { dict set arrivals [lindex $line 1] [lrange $line 2 4] }
    }
    close $stream
    if {![dict size $arrivals]} { error "check_view_timing: no reference arrivals in $flat_table" }

    set stream [open $views/$design.v]
    set names {}
    set declarations {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend names $name
            lappend declarations "  $direction $range$name;"
        } elseif {[regexp {^\s*(wire|assign|endmodule)\y} $line]} {
            break
        }
    }
    close $stream
    set wrapper $work/wrapper.v
    set stream [open $wrapper w]
    puts $stream "module ${design}_wrapper ([join $names {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $stream "endmodule"
    close $stream

    read_lef $views/$design.lef
    read_liberty $model_lib
    read_verilog $wrapper
    link_design ${design}_wrapper
    read_handoff_sdc $views/${design}_func.sdc $arrivals
    core_margins
    set_propagated_clock [all_clocks]
}

# WORST SLACK BY PORT GROUP
set rows {}
foreach {group patterns} $groups {
    foreach direction {in out} {
        set ports [get_ports -quiet $patterns -filter "direction == [expr {$direction eq {in} ? {input} : {output}}]"]
        if {![llength $ports]} continue
        foreach check {setup hold} {
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set ends [find_timing_paths [expr {$direction eq "in" ? "-from" : "-to"}] $ports -path_delay $delay]
            set worst none
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "none" || $slack < $worst} { set worst $slack }
            }
            lappend rows [list $group $direction $check $worst]
        }
    }
}

# FLAT RESULTS
# The flat side keeps its slacks and the clock arrival of every reference pin for the model's session.
if {$side eq "flat"} {
    set stream [open $views/${design}_func.sdc]
    set text [read $stream]
    close $stream
    set stream [open $flat_table w]
    foreach row $rows { puts $stream $row }
    set arrivals [dict create]
    foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {[dict exists $arrivals $pin]} continue
        set object [get_pins $pin]
        dict set arrivals $pin [list $clock [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
        puts $stream [list reference $pin {*}[dict get $arrivals $pin]]
    }
    close $stream
    exit
}

# COMPARISON
set flat [dict create]
set stream [open $flat_table]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] ne "reference"} { dict set flat [lrange $line 0 2] [lindex $line 3] }
}
close $stream

set faults 0
set table [open $work/compare_$corner.txt w]
puts $table [format "%-7s %-4s %-6s %8s %8s %10s" group port check flat model difference]
foreach row $rows {
    lassign $row group direction check slack
    set key [list $group $direction $check]
    set reference [expr {[dict exists $flat $key] ? [dict get $flat $key] : "none"}]
    if {$slack eq "none" && $reference eq "none"} {
        set difference "no path"
        set ok 1
    } elseif {$slack eq "none" || $reference eq "none"} {
        set difference "one side"
        set ok 0
    } else {
        set difference [format %+.1f [expr {$slack - $reference}]]
        set ok [expr {abs($slack - $reference) <= $tolerance}]
        set slack [format %.1f $slack]
        set reference [format %.1f $reference]
    }
    puts $table [format "%-7s %-4s %-6s %8s %8s %10s" $group $direction $check $reference $slack $difference]
    if {!$ok} { incr faults }
    puts "[expr {$ok ? {PASS} : {FAIL}}] $corner $group $direction $check: flat $reference ps, model $slack ps, difference $difference"
}
close $table
if {[llength $rows] != [dict size $flat]} { error "check_view_timing: [llength $rows] rows against [dict size $flat] of the flat block" }
if {$faults} { error "check_view_timing: $faults port group slacks at $corner differ from the flat block by more than $tolerance ps" }
