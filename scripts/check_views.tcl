source flow/settings.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set faults 0

proc result {ok text} {
    if {!$ok} { incr ::faults }
    puts "[expr {$ok ? {PASS} : {FAIL}}] $::corner $text"
}

# ABSTRACT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
result [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "the abstract holds the block $design"
set width [$master getWidth]
set height [$master getHeight]

# Pins on the edge and layer of their group, supplies on the top supply layer.
set misplaced {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] == 0} { lappend edges left }
            if {[$box xMax] == $width} { lappend edges right }
            if {[$box yMin] == 0} { lappend edges bottom }
            if {[$box yMax] == $height} { lappend edges top }
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        if {[lsort -unique $layers] ne $supply_layer} { lappend misplaced "$name on [lsort -unique $layers]" }
        continue
    }
    set wanted none
    foreach {pattern edge} $pin_edges {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    set layer [expr {$wanted in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$wanted ni $edges || $layer ni $layers} { lappend misplaced "$name on [lsort -unique $edges] [lsort -unique $layers]" }
}
result [expr {[llength $misplaced] == 0}] "every pin on its edge and layer ([llength $misplaced] off: [lrange $misplaced 0 4])"
result [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins [lsort $supplies] on $supply_layer"

set obstructed {}
foreach box [$master getObstructions] { lappend obstructed [[$box getTechLayer] getName] }
set unblocked {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} { lappend unblocked $layer }
}
result [expr {[llength $unblocked] == 0}] "obstructions over M1 to M9 (missing: $unblocked)"

# LIBERTY
set corner_libs [dict create SS $slow_libs TT [string map {_SS_ _TT_} $slow_libs] FF $fast_libs]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_liberty $views/${design}_$corner.lib
set model [get_lib_cells ${design}_$corner/$design]
result [expr {[llength $model] == 1}] "the Liberty holds the cell $design"
# Bus ports are listed beside their bits, so only the names that the LEF also has are counted.
set lef_names [lmap mterm [$master getMTerms] { $mterm getName }]
set lib_names [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]
set bits [llength [lmap name $lib_names { expr {$name in $lef_names ? $name : [continue]} }]]
set lef_pins [expr {[llength $lef_names] - [llength $supplies]}]
result [expr {$bits == $lef_pins}] "$bits Liberty pins of the LEF's $lef_pins signal pins"

# WRAPPER
# A register on each side of the block, on both clocks, so paths run into and out of the model.
set wrapper $views/check/wrapper_$corner.v
file mkdir [file dirname $wrapper]
set file [open $wrapper w]
puts $file "module views_wrapper (input core_clk, input cfg_clk, input fill_in, input cfg_in, output fill_out, output cfg_out);
  wire fill_valid, fill_ready, cfg_ack;
  wire \[31:0\] cfg_wdata;
  DFFHQNx1_ASAP7_75t_L fill_launch (.CLK(core_clk), .D(fill_in), .QN(fill_valid));
  DFFHQNx1_ASAP7_75t_L fill_capture (.CLK(core_clk), .D(fill_ready), .QN(fill_out));
  DFFHQNx1_ASAP7_75t_L cfg_launch (.CLK(cfg_clk), .D(cfg_in), .QN(cfg_wdata\[0\]));
  DFFHQNx1_ASAP7_75t_L cfg_capture (.CLK(cfg_clk), .D(cfg_ack), .QN(cfg_out));
  $design u_block (.core_clk(core_clk), .cfg_clk(cfg_clk), .fill_valid(fill_valid), .fill_ready(fill_ready),
    .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack));
endmodule"
close $file
read_verilog $wrapper
link_design views_wrapper
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_groups -asynchronous -group core_clk -group cfg_clk
set_propagated_clock [all_clocks]

# PATHS THROUGH THE MODEL
# Only that a path is timed through each pin is checked here. The wrapper's registers have no tree, so
# their slack against the block's registers means nothing; views-timing judges the slacks.
foreach {pin delay} {fill_valid max fill_valid min fill_ready max fill_ready min cfg_wdata\[0\] max cfg_ack max} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -through [get_pins u_block/$pin] -digits 1
    set text [sta::redirect_string_end]
    set found [regexp {(-?[0-9.]+) +slack} $text -> slack]
    result $found "a timed $delay path through u_block/$pin (slack [expr {$found ? $slack : {none}}] ps in a wrapper without a clock tree, not judged)"
    puts $text
}

if {$faults} { error "check_views: $faults faults at $corner" }
