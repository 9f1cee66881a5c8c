source flow/settings.tcl
set out $build/pdn
file mkdir $out
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $build/floorplan/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails under the rows, M5 and M6 straps over the logic, and an M8 and M9 mesh whose M9 straps are the
# block's supply pins. M7 carries no strap, because a third of it is kept for the core's buses.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins

# Each open gap between the M7 stripes holds one pair of M5 straps, at a quarter and three quarters of its
# width, so that every M5 to M8 via stack lands outside the blocked M7 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $bus_layer} { lappend stripes [list [$box xMin] [$box xMax]] }
}
set stripes [lsort -integer -index 0 $stripes]
set stripe_period [expr {double([lindex $stripes 1 0] - [lindex $stripes 0 0]) / $dbu}]
set gap_start [expr {double([lindex $stripes 0 1]) / $dbu}]
set gap_width [expr {double([lindex $stripes 1 0] - [lindex $stripes 0 1]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_width [dict get $core_strap_width M5]
set m5_offset [expr {fmod($gap_start + $gap_width / 4 - $core_left + $stripe_period, $stripe_period)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $stripe_period \
    -spacing [expr {$gap_width / 2 - $m5_width}] -offset $m5_offset

foreach layer {M6 M9} {
    add_pdn_stripe -grid core -layer $layer -width [dict get $core_strap_width $layer] \
        -pitch [dict get $core_strap_pitch $layer] -offset [dict get $core_strap_offset $layer]
}

# M8 straps lie centred in the gaps between M6 straps, so that a via stack from M5 meets no M6 strap on
# its way up.
set m6_pitch [dict get $core_strap_pitch M6]
set m8_width [dict get $core_strap_width M8]
set m8_offset [expr {[dict get $core_strap_offset M6] + $m6_pitch / 4}]
set m8_spacing [expr {$m6_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch [expr {2 * $m6_pitch}] \
    -spacing $m8_spacing -offset $m8_offset

# VIAS
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The via stacks above M6 get wider cut pitches than pdngen's own, which break the kit's cut spacing.
# The M5 to M8 stack is also held to a few rows of cuts. Its M6 pad stands across M6's direction, where the
# kit allows at most 0.64 um, and with the same rows on V5, V6 and V7 the end cuts of V7 keep the 11 nm of
# M7 that V6's pad gives them.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [dict get $upper_cut_pitch M5] -max_rows $upper_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $upper_cut_pitch M8]

# MACRO GRID
# M5 straps over each macro land on its M4 supply pins and meet the core's M6 straps above.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master -halo $macro_halo
add_pdn_stripe -grid macro -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

# RAIL VIA END CAPS
# The M2 of a rail via stops 5 nm past its outer cuts, where the V2 array above it ends, and the kit's deck
# counts that as no end cap. A pin via of the router on the next M2 track then breaks the 30 nm V1 corner
# spacing, so the M2 is lengthened past the outer cuts of every rail via.
set m2 [[ord::get_db_tech] findLayer M2]
set cap [expr {round($rail_via_end_cap * $dbu)}]
foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set caps {}
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} continue
        if {[[$via getBottomLayer] getName] ne "M1"} continue
        set left {}
        set right {}
        foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] ne "V1"} continue
            lappend left [$shape xMin]
            lappend right [$shape xMax]
        }
        lassign [$sbox getViaXY] x y
        set half_height [expr {[$m2 getWidth] / 2}]
        lappend caps [list [expr {$x + [tcl::mathfunc::min {*}$left] - $cap}] [expr {$y - $half_height}] \
            [expr {$x + [tcl::mathfunc::max {*}$right] + $cap}] [expr {$y + $half_height}]]
    }
    foreach box $caps { odb::dbSBox_create $swire $m2 {*}$box STRIPE }
}

# CHECKPOINT
write_db $out/pdn.odb
write_def $out/pdn.def

# CHECK
# A supply with a part cut off fails the stage, and make then removes the database written above.
check_power_grid -net VDD -floorplanning -error_file $out/VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $out/VSS.rpt
