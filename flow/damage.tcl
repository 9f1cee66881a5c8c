source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $macro_master ? $inst : [continue]} }]
set macros [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $macros]

proc move_pin {name layer x y} {
    global block tech
    set bterm [$block findBTerm $name]
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 12}] [expr {$y}] [expr {$x + 12}] [expr {$y + 48}]
    $pin setPlacementStatus PLACED
}

switch $::env(DAMAGE) {
    pin_sides {
        # a north pin put on the south edge
        move_pin fill_valid M5 [expr {[$die xCenter]}] [$die yMin]
    }
    routing_layers {
        # a west pin put on M8, above the signal layers
        move_pin pred_valid M8 [$die xMin] [expr {[$die yCenter]}]
    }
    macro_orientation {
        set inst [lindex $macros 0]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
    macro_count {
        odb::dbInst_destroy [lindex $macros end]
    }
    slvt_share {
        # every LVT cell swapped for its SLVT twin
        set db [ord::get_db]
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[string match *_ASAP7_75t_L $name]} {
                set twin [$db findMaster [string range $name 0 end-1]SL]
                if {$twin ne "NULL"} { $inst swapMaster $twin }
            }
        }
    }
    macro_columns {
        # one macro of the second column moved 12 um west, out of line with its column
        set inst [lindex $macros 2]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 12 * $dbu}] $y
        $inst setPlacementStatus FIRM
    }
    channels {
        # the second column moved west until its channel holds half the rows it needs
        set gap [expr {[[[lindex $macros 2] getBBox] xMin] - [[[lindex $macros 0] getBBox] xMax]}]
        set shift [expr {$gap - round((2 * $macro_halo + $min_channel / 2) * $dbu)}]
        foreach inst [lrange $macros 2 3] {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x - $shift}] $y
            $inst setPlacementStatus FIRM
        }
    }
    keep_outs {
        set macro [lindex $macros 4]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE" && ![string match *TAP* [[$inst getMaster] getName]]} break
        }
        $inst setLocation [expr {[[$macro getBBox] xMax] + $dbu / 2}] [[$macro getBBox] yMin]
    }
    utilization -
    aspect {
        # the die made half as wide again
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] * 3 / 2}] [$die yMax]]
    }
    outline {
        # the die one percent larger each way, with its ratio kept
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] * 101 / 100}] [expr {[$die yMax] * 101 / 100}]]
    }
    bus_share {
        set index 0
        foreach obstruction [$block getObstructions] {
            if {[[[$obstruction getBBox] getTechLayer] getName] eq $bus_layer && [incr index] % 2} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }
    scan_chains {
        # one flop taken off its chain
        foreach inst [$block getInsts] {
            set si [$inst findITerm SI]
            if {$si ne "NULL" && [$si getNet] ne "NULL"} break
        }
        $si disconnect
    }
    default {
        error "damage: unknown kind $::env(DAMAGE)"
    }
}
write_def $::env(DAMAGED_FILE)
