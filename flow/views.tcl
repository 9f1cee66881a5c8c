source flow/settings.tcl
set final $build/final
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $out
set_thread_count $thread_count
set view $::env(VIEW)

# LIBRARIES AND DATABASE
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef

# A timing model is written with its own corner alone. With several corners loaded, every model would take
# the slow corner's clock-to-output, which hides hold at the top.
set corner_libs [dict create SS $slow_libs TT [string map {_SS_ _TT_} $slow_libs] FF $fast_libs]
if {$view ne "abstract"} {
    foreach lib [dict get $corner_libs $view] { read_liberty $lib }
}
read_db $final/$design.odb

# ABSTRACT AND NETLISTS
# Every used layer is blocked over the die except the M7 stripes that the top's buses cross on. The tool
# would block those stripes too, so their blockages are taken out of this session's copy of the database
# before the abstract is written, and the M7 obstruction is then cut to the columns between them.
if {$view eq "abstract"} {
    set block [ord::get_db_block]
    set stripes {}
    foreach blockage [$block getObstructions] {
        set box [$blockage getBBox]
        if {[[$box getTechLayer] getName] eq $bus_layer} {
            lappend stripes [list [$box xMin] [$box xMax]]
            odb::dbObstruction_destroy $blockage
        }
    }
    write_abstract_lef -bloat_occupied_layers $out/$design.lef

    set die [$block getDieArea]
    set units [$block getDefUnits]
    set columns {}
    set left [$die xMin]
    foreach stripe [lsort -integer -index 0 $stripes] {
        lassign $stripe stripe_left stripe_right
        if {$stripe_left > $left} {
            lappend columns [format "     RECT  %g %g %g %g ;" [expr {double($left) / $units}] \
                [expr {double([$die yMin]) / $units}] [expr {double($stripe_left) / $units}] [expr {double([$die yMax]) / $units}]]
        }
        set left [expr {max($left, $stripe_right)}]
    }
    if {$left < [$die xMax]} {
        lappend columns [format "     RECT  %g %g %g %g ;" [expr {double($left) / $units}] \
            [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
    }
    set file [open $out/$design.lef]
    set text [read $file]
    close $file
    set pattern "\n    LAYER $bus_layer ;\n     RECT \[^\n\]*\n"
    if {[regsub $pattern $text "\n    LAYER $bus_layer ;\n[join $columns \n]\n" text] != 1} {
        error "views: no single $bus_layer obstruction in the abstract"
    }
    set file [open $out/$design.lef w]
    puts -nonewline $file $text
    close $file

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v
    exit
}

# TIMING MODEL
# The constraints are the functional hand-off's without input drivers and without uncertainty, so that the
# core adds its own of both, once.
set constraints [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$build/views/${design}_model.sdc"}]
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $final/$design.spef

# The model is timed as the flat block and the sign-off time it: the tool's own setting for that, where it
# has one, comes through MODEL_OPTIONS.
if {[info exists ::env(MODEL_OPTIONS)]} { source $::env(MODEL_OPTIONS) }
report_checks -path_delay max -digits 1 > $out/${design}_$view.setup.rpt
report_checks -path_delay min -digits 1 > $out/${design}_$view.hold.rpt
write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
