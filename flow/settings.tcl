# COMMON
set design vettore_lb
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set thread_count 4

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform/lef/fakeregfile_64x64.lef
set macro_master fakeregfile_64x64

# Slow corner, LVT ahead of SLVT, macro last.
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
lappend slow_libs $platform/lib/NLDM/fakeregfile_64x64.lib

# Fast corner for hold, in the same order. The macro has its typical view at both corners.
set fast_libs {}
foreach vt {LVT SLVT} {
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    foreach group {AO_%s_FF_nldm_211120 INVBUF_%s_FF_nldm_220122 OA_%s_FF_nldm_211120 SIMPLE_%s_FF_nldm_211120} {
        lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
lappend fast_libs $platform/lib/NLDM/fakeregfile_64x64.lib

# Typical corner, for the last reports only.
set typical_libs {}
foreach vt {LVT SLVT} {
    lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120} {
        lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
lappend typical_libs $platform/lib/NLDM/fakeregfile_64x64.lib

set func_sdc constraints/vettore_lb_func.sdc
set dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set aspect_ratio 1.6
set start_utilization 0.48
set frozen_core {189.810 118.800}       ;# core width and height at RTL freeze, as synthesis sized them
set max_die_area 23902.0                 ;# um2, the specification's outline limit
set core_margin 2.16                 ;# die edge to core, eight rows
set macro_halo 2.0                   ;# keep-out around every macro, all four sides
set min_channel 14.0                 ;# narrowest row between macros that still gets taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25                  ;# kit rule is 30 um from a tap along each well
set pin_layer_horizontal M4
set pin_layer_vertical M5
set min_signal_layer M2
set max_signal_layer M7
set bus_layer M7
set bus_track_share [expr {1.0 / 3}]  ;# of the M7 tracks, kept for the core's buses that cross the block
set bus_stripe_tracks 20             ;# blocked tracks per stripe; one stripe in every 60 tracks

# Macro columns, west to east, as {north south orientation}. Each pair faces the channel between its columns;
# the line-store macros form the centre column and face west.
set macro_columns {
    {bank0 bank4 MY}
    {bank1 bank5 R0}
    {pc    res   R0}
    {bank2 bank6 MY}
    {bank3 bank7 R0}
}

# Port edges by name pattern; the first pattern that matches a port wins.
set pin_edges {
    fill_*     top
    replay_*   bottom
    pred_*     left
    res_*      left
    core_*     left
    cfg_*      right
    scan_*     right
    test_mode  right
}

# PDN
set rail_width 0.018
set core_strap_width {M5 0.12 M6 0.288 M8 1.6 M9 1.6}
set core_strap_pitch {M6 5.4 M9 10.8}   ;# M5 follows the M7 stripes and M8 the gaps of M6, see pdn.tcl
set core_strap_offset {M6 0.513 M9 3.0}
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set macro_strap_offset 1.0
set supply_layer M9
set upper_cut_pitch {M5 0.078 M8 0.114}   ;# cut pitches above M6 that keep the via arrays legal
set upper_stack_rows 8                     ;# M6 pad of 7 x 0.078 + 0.032 + 2 x 0.011 = 0.6 um, under 0.64
set rail_via_end_cap 0.009                 ;# M2 past the outer V1 cuts of a rail via; the deck wants over 5 nm
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}  ;# ohm per square, which the platform leaves out
set macro_power_mw 1.2                     ;# per macro, for the IR drop

# SCAN
set scan_chains 16
set core_scan_chains 15                   ;# chains 0 to 14 on core_clk, chain 15 on cfg_clk
set scan_pairs {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable_fanout 24                 ;# scan enable pins per leaf buffer
set scan_enable_buffer BUFx4_ASAP7_75t_L

# PLACE
set place_density 0.62
set place_seed 1
set async_inputs {core_rst_n cfg_rst_n}    ;# bounded by set_max_delay, with no input delay
set max_placed_utilization 0.60          ;# start plus scan, taps, repair buffers and the scan enable tree

# CTS
set clock_wire_layer M5                  ;# the platform's clock wire estimate is well above M5's resistance
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40                     ;# ps, the tree's own skew with a reserve for routing
set macro_clock_buffer BUFx8_ASAP7_75t_L
# No size below BUFx4, whose edge at the 50 fF of two macro clock pins would be slow.
set macro_clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_early 30                 ;# macro clock pins ahead of the mean register arrival, for the macro hold
set macro_clock_reach 60.0               ;# farthest tree net, in um, that a macro clock buffer may tap
set setup_margin 10                      ;# ps, kept by repair on placement and global routes
set hold_margin 4                        ;# ps, above the 8 ps hold uncertainty
set routed_hold_margin 5                 ;# ps, for the repair on the routed database, whose new wires move it by about 1 ps

# Repair options beyond OpenROAD's own, which the tool layer gives where its layout tool has them.
set hold_repair_options {}
set routed_hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} { source $::env(LAYOUT_OPTIONS) }

# HOLD CELLS
# The kit's delay buffers are barred with the other xp cells and freed for hold duty alone: the hold repair
# and the buffers of input ports that miss hold. At FF an HB4xp67 gives about 30 ps into 1.4 fF for the area
# of a BUFx4, where a BUFx2 gives 12.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set input_delay_buffer HB4xp67_ASAP7_75t_L
set input_delay_setup_room 150           ;# ps of setup slack at slow that a port keeps to get the delay buffer

# Port buffers keep their size through the hold repair. Timed at the fast corner, the repair on the routed
# layout took 23 of them down to HB1xp67, and one on the long wire from scan_in[4] then missed the slew limit
# at the slow corner (run 34).
proc repair_hold {margin options} {
    set port_buffers {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
            set cell [get_cells -of_objects $pin]
            if {[get_property [get_lib_cells -of_objects $cell] is_buffer] && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                lappend port_buffers $cell
            }
        }
    }
    set cells [get_lib_cells $::hold_cells]
    unset_dont_use $cells
    set_dont_touch $port_buffers
    repair_timing -hold -hold_margin $margin {*}$options
    unset_dont_touch $port_buffers
    set_dont_use $cells
}

# ROUTE
# Ohms a cut for the extraction: the platform's via estimates, which its technology LEF lacks; V9 as V8.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set global_route_slack_share 0.05        ;# of the core_clk period, worst setup slack at global route
set filler_cells {}                      ;# each threshold flavour fills its own rows
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}
