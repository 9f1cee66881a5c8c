source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF_FILE)
save_image -width 1600 $::env(IMAGE_FILE)
