source flow/settings.tcl
set out $build/scan
file mkdir $out
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $build/pdn/pdn.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Each DFFHQN becomes the SDFH of its size and threshold, under its own name. Both have only QN, so the
# stored value keeps its polarity; SE goes to scan_en and SI waits for the stitching below.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_master ""
    foreach {plain scan} $scan_pairs {
        if {[regsub "^${plain}_" $master_name "${scan}_" twin]} { set scan_master [$db findMaster $twin] }
    }
    if {$scan_master eq ""} continue
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} { dict set pins $pin [[$inst findITerm $pin] getNet] }
    $inst rename ${name}_plain
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# DOMAINS AND SYNCHRONIZERS
# A flop's domain is the clock port reached back from its CLK pin through clock gates and buffers. A
# synchronizer's first stage is a flop whose D comes, through buffers and inverters alone, from a flop of
# the other domain or from a reset pin.
proc driver_of {net} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc data_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [list port [$driver getName]] }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set domain [clock_root [[$inst findITerm CLK] getNet]]
        if {$domain ni {core_clk cfg_clk}} { error "scan: [$inst getName] has no clock from a port" }
        dict set domain_of $inst $domain
        lappend flops $inst
    }
}
set first_stages {}
foreach inst $flops {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {($kind eq "port" && $source in {core_rst_n cfg_rst_n}) ||
        ($kind eq "flop" && [dict get $domain_of $source] ne [dict get $domain_of $inst])} {
        lappend first_stages $inst
    }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# CHAIN ORDER
# Flops are ordered along horizontal bands that run east and west by turns, so that each chain is a
# compact strip. Core flops are cut into equal parts for chains 0 to 14, and the cfg_clk flops make chain
# 15. A chain that would end on a synchronizer's first stage swaps its last two flops.
set band_height [expr {10 * $row_height}]
proc snake_order {insts} {
    global band_height block
    set dbu [$block getDbUnitsPerMicron]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set core_flops [snake_order [lmap inst $flops { expr {[dict get $domain_of $inst] eq "core_clk" ? $inst : [continue]} }]]
set cfg_flops [snake_order [lmap inst $flops { expr {[dict get $domain_of $inst] eq "cfg_clk" ? $inst : [continue]} }]]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
    set first [expr {$count * $chain / $core_scan_chains}]
    set last [expr {$count * ($chain + 1) / $core_scan_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains $cfg_flops
if {[llength $chains] != $scan_chains} { error "scan: [llength $chains] chains, expected $scan_chains" }

# STITCHING
# scan_in[i] feeds the first SI, each QN feeds the next SI, and the last QN replaces the tie-off in front
# of scan_out[i].
set report [open $out/chains.rpt w]
set chain 0
foreach members $chains {
    if {[lindex $members end] in $first_stages} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tie_driver [driver_of $out_net]
    set tie_inst [$tie_driver getInst]
    if {[regexp {^BUF} [[$tie_inst getMaster] getName]]} {
        set tie_net [[$tie_inst findITerm A] getNet]
        [$tie_inst findITerm A] connect $previous
        if {[llength [$tie_net getITerms]] == 1} {
            set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie_cell
            odb::dbNet_destroy $tie_net
        }
    } else {
        $tie_driver disconnect
        odb::dbInst_destroy $tie_inst
        foreach load [$out_net getITerms] { $load connect $previous }
        foreach bterm [$out_net getBTerms] { $bterm connect $previous }
        odb::dbNet_destroy $out_net
    }
    puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $chain \
        [dict get $domain_of [lindex $members 0]] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    foreach inst $members { puts $report "  [$inst getName]" }
    incr chain
}
close $report

# SCAN ENABLE TREE
# scan_en reaches every SE pin through a tree of buffers, each leaf driving one cluster of nearby pins, so
# that shift gets clean slews. The buffers that placement put on the net are taken out first, clusters come
# from halving the pin set along its longer side, and the tree is kept from later repair.
proc enable_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend sinks {*}[enable_sinks $output]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex [$sink getAvgXY] 1 }]
    set ys [lmap sink $sinks { lindex [$sink getAvgXY] 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$wide ? 1 : 2}]
    set sorted [lsort -integer -index 1 [lmap sink $sinks { list $sink [lindex [$sink getAvgXY] $index] }]]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lmap entry [lrange $sorted 0 $half-1] { lindex $entry 0 }] $limit] \
           [split_sinks [lmap entry [lrange $sorted $half end] { lindex $entry 0 }] $limit]
}

set sinks [enable_sinks $scan_enable]
foreach sink $sinks { $sink connect $scan_enable }
puts "scan: scan_en has [llength $sinks] pins"
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
    set inputs {}
    set group 0
    foreach cluster [split_sinks $sinks $scan_enable_fanout] {
        set sum_x 0
        set sum_y 0
        foreach sink $cluster {
            lassign [$sink getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_${group}]
        $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_en_tree_${level}_${group}]
        foreach sink $cluster { $sink connect $net }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        lappend inputs [$buffer findITerm A]
        incr group
    }
    puts "scan: scan_en level $level, $group buffers"
    set sinks $inputs
    incr level
}
global_connect
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets scan_en_tree_*]

# CHECKPOINT
write_db $out/scan.odb
write_def $out/scan.def
write_verilog $out/scan.v
