source flow/settings.tcl
set out $build/floorplan
file mkdir $out
set_thread_count $thread_count

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth/synth.v
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA WITH SCAN FLOPS
# Every flop is counted at the size of its scan twin, which the scan step swaps in.
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $macro_master} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    foreach {plain scan} $scan_pairs {
        if {[regsub "^${plain}_" $name "${scan}_" twin]} {
            set master [$db findMaster $twin]
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# The core is sized from the cells with their scan twins and the macros, at the starting utilization,
# in the set aspect ratio; width snaps to sites and height to rows. From RTL freeze on, the outline
# is the frozen one, so that later netlists keep the floorplan.
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
if {[llength $frozen_core] == 2} {
    lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Ten macros in two rows of five. Each column is centred in a fifth of the core; the north row holds banks
# 0 to 3 and the PC store, the south row banks 4 to 7 and the resolution store. The rows meet at the middle
# of the core with one halo each between them.
if {[llength $macros] != 10} {
    error "floorplan: expected 10 macros of $macro_master, found [llength $macros]"
}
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
if {[dict size $role_of] != 10} {
    error "floorplan: macros not all found by name, got [lsort [dict keys $role_of]]"
}

set macro_master_obj [$db findMaster $macro_master]
set macro_width [expr {double([$macro_master_obj getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_obj getHeight]) / $dbu}]
set middle [expr {$core_margin + $core_height / 2}]
set north_y [expr {ceil(($middle + $macro_halo - $core_margin) / $row_height) * $row_height + $core_margin}]
set south_y [expr {floor(($middle - $macro_halo - $macro_height - $core_margin) / $row_height) * $row_height + $core_margin}]
set column 0
foreach entry $macro_columns {
    lassign $entry north south orientation
    set centre [expr {$core_margin + $core_width * (2 * $column + 1) / 10.0}]
    set x [expr {round(($centre - $macro_width / 2 - $core_margin) / $site_width) * $site_width + $core_margin}]
    place_macro -macro_name [[dict get $role_of $north] getName] -location [list $x $north_y] -orientation $orientation
    place_macro -macro_name [[dict get $role_of $south] getName] -location [list $x $south_y] -orientation $orientation
    incr column
}
foreach inst $macros { $inst setPlacementStatus FIRM }

# PINS
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern $name]} {
            dict lappend pins_on $edge $name
            break
        }
    }
}
dict for {edge names} $pins_on {
    set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# TAPS AND KEEP-OUTS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ROUTING LAYERS
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set tech [$db getTech]
$block setMinRoutingLayer [[$tech findLayer $min_signal_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_signal_layer] getRoutingLevel]

# M7 KEPT FOR THE CORE'S BUSES
# North-south stripes of blocked tracks, one of every three tracks, spread evenly across the die.
set layer [$tech findLayer $bus_layer]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set period [expr {round($bus_stripe_tracks / $bus_track_share)}]
set die_top [expr {round($die_height * $dbu)}]
for {set first 0} {$first + $bus_stripe_tracks <= [llength $tracks]} {incr first $period} {
    set left [expr {[lindex $tracks $first] - $pitch / 2}]
    set right [expr {[lindex $tracks [expr {$first + $bus_stripe_tracks - 1}]] + $pitch / 2}]
    odb::dbObstruction_create $block $layer $left 0 $right $die_top
}

# REPORT
set report [open $out/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells with scan twins %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach role [lsort [dict keys $role_of]] {
    set inst [dict get $role_of $role]
    set box [$inst getBBox]
    puts $report [format "%-6s %-40s %-3s %.3f %.3f" $role [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

# CHECKPOINT
write_db $out/floorplan.odb
write_def $out/floorplan.def
