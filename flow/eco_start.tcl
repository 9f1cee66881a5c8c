source flow/settings.tcl
set out $build/functional_eco
file mkdir $out
set_thread_count $thread_count

# START DATABASE
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# VIEWS OF THE START
# The sign-off compares the ECO's layout with this DEF, and the logic patch reads the netlist and the cell
# places.
write_def $out/start.def
write_verilog $out/start.v
set places [open $out/start_places.txt w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $places [format "%s %.3f %.3f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $places
