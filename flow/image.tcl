source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF_FILE)

# The supply mesh on M8 and M9 would cover the whole block, so supplies are left out of the picture.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
