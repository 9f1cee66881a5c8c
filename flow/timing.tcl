source flow/settings.tcl
set_thread_count $thread_count
set out $::env(REPORT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $out

# ONE CORNER, ONE MODE
# Each corner is timed in a session of its own, because the port budgets count from the mean register
# arrival, and with two corners loaded the reference register is a compromise between them. With slow and
# fast together it put the fast corner's port hold 5 ps above what the fast corner alone gives.
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
define_corners $corner

# CLOCK GATES IN SHIFT
# The clock arc of the kit's clock gates holds only when the enable or the test enable can change, so with
# test_mode tied high in shift mode the timer passes no edge and leaves the gated registers untimed. A
# run-time copy of each sequential library drops that condition.
file mkdir $build/lib
foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set copy $build/lib/[file tail $lib]
        set source [open $lib]
        set text [read $source]
        close $source
        if {[regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text] == 0} {
            error "timing: no clock gate condition found in $lib"
        }
        set target [open $copy.$corner.$mode w]
        puts -nonewline $target $text
        close $target
        file rename -force $copy.$corner.$mode $copy
        set lib $copy
    }
    read_liberty -corner $corner $lib
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc constraints/vettore_lb_$mode.sdc
set_propagated_clock [all_clocks]

# REPORTS
set name ${mode}_$corner
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $out/${name}_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out/${name}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/${name}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_electrical.rpt
set summary [open $out/${name}.rpt w]
puts $summary [format "%s %s: setup worst slack %.1f ps, total negative slack %.1f ps; hold worst slack %.1f ps, total negative slack %.1f ps" \
    $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
