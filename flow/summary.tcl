# STAGE SUMMARY
proc write_summary {path lines {timing 1}} {
    global macro_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] eq "CORE_WELLTAP" || $name eq $macro_master} continue
        incr cells
        if {[string match *_SL $name]} { incr slvt }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set summary [open $path w]
    puts $summary [format "standard cells: %d, of them SLVT %d (%.1f%%); utilization %.1f%%" \
        $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {100 * $used / $core_area}]]
    if {$timing} {
        puts $summary [format "setup at slow: worst slack %.1f ps, total negative slack %.1f ps" \
            [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
        puts $summary [format "hold at fast: worst slack %.1f ps, total negative slack %.1f ps" \
            [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
    }
    foreach line $lines { puts $summary $line }
    close $summary
}
