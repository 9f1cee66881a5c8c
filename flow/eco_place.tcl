# Placement of the cells that a stage on a routed database changes. Each caller notes every cell with its
# master and place in the dict 'before' ahead of its edits, and keeps the count 'fillers_removed'.

# Cells that are new, or whose master changed, since 'before' was noted.
proc changed_cells {} {
    global block before
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Fillers and decaps that overlap a window of reach_um across and the given rows above and below each of the
# cells are taken out, so that new cells find room there.
proc clear_fillers {cells reach_um rows} {
    global block dbu row_height fillers_removed
    set reach_x [expr {round($reach_um * $dbu)}]
    set reach_y [expr {round($rows * $row_height * $dbu)}]
    set windows {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
            [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr fillers_removed
                break
            }
        }
    }
}

# Fillers and decaps around each changed cell give way, and the gaps are filled again after routing. Every
# other cell is locked while detailed placement runs, so that only the changed cells move, and is set free
# again afterwards.
proc lock_others {cells} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc legalize {cells} {
    clear_fillers $cells 1.5 1
    set locked [lock_others $cells]
    # A cell whose window holds no filler wide enough gets a wider window once (the capture-leak revision's
    # release gate on the base of run 40, at 92.6% around it).
    if {[catch {detailed_placement} message]} {
        puts "legalize: $message; fillers taken out in a wider window"
        foreach inst $locked { $inst setPlacementStatus PLACED }
        clear_fillers $cells 6.0 2
        set locked [lock_others $cells]
        detailed_placement
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Cells added, removed, resized and moved since 'before' was noted, fillers and decaps apart, as a dict.
proc cell_changes {} {
    global block db before
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    set now {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict set now $name 1
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {![dict exists $before $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $before $name] 0] ne $master} {
            dict incr counts resized
        } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            dict incr counts moved
        }
    }
    dict for {name entry} $before {
        set master [$db findMaster [lindex $entry 0]]
        if {![dict exists $now $name] && [$master getType] ne "CORE_SPACER"} { dict incr counts removed }
    }
    return $counts
}
