set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops. The macro comes last, because its Liberty is in ns and pF.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# BARRED CELLS
# Every flop must have a scan twin that the scan step can swap in by odb, so only DFFHQN flops are left
# (SDFH has QN only). Scan flops and latches are not used, and clock gates come only from the RTL. The
# fractional-drive cells are barred as the platform bars them.
set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *SDF* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers are kept one to one with the RTL, with the RTL's polarity, so that the sign-off's register
# comparison and the scan swap see every flop of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n cfg_rst_n}

# DESIGN
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff constraints/vettore_lb_func.sdc

# Clock gates that the RTL places stay, even those that are held open.
set_dont_touch [get_cells -filter "ref_name =~ ICG*" *]

# BUILD
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
