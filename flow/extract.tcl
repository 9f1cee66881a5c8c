source flow/settings.tcl
set_thread_count $thread_count

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF_FILE)

# EXTRACTION
# The layout tool's own extraction read up to 20 ps of setup and 4 ps of hold away from the sign-off's on
# the same routed layout, so the parasitics come from OpenRCX, with the via resistances set on the cut
# layers and one model of the rules for every corner.
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
