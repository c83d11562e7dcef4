# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeram_256x64.lef]
set cell_gds [list \
    $platform/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# liberty of one corner, SS or FF, with the typical view of the SRAMs, which have no other
proc liberty_files {corner} {
    global platform
    set dir $platform/lib/NLDM
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
    }
    # flops, latches and clock gates come from LVT alone
    lappend files $dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    lappend files $dir/fakeram_256x128.lib $dir/fakeram_256x64.lib
    return $files
}

# synthesis
set design ddnp
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L
    SDF*_ASAP7_75t_L ICGx*DC_ASAP7_75t_L
    DHLx*_ASAP7_75t_L DLLx*_ASAP7_75t_L
}

# floorplan
# Outline of release 2.0, sized from the routed area once the hold buffers of scan shift had gone (spec, Floorplan):
# 4304 sites by 430 rows. The south and west margins put the SRAMs' pins on track. The north and east margins make
# the die 120.384 um tall, a whole number of M4 and M6 tracks, so that copies stacked at the die height keep their
# side pins on the chip's tracks, and exactly half as tall as wide.
set core_sites 4304
set core_rows 430
set core_margin {2.16 2.124 4.32 4.032}
set utilization_target 56.0

# macro columns from west to east; widths are row area between the halos, in um
set macro_halo 2.0
set apb_strip 15.0
set capture_channel 19.0
set statistics_channel 28.0
set macro_gap 2.0
# PA1 stands two M4 tracks above PA0. Stacked flush, its lowest pin lies 48 nm from PA0's M4 obstruction,
# under the 72 nm that wide metal needs, and every wire onto that pin breaks spacing.
set macro_stack_gap 0.096
set row_min_width 14.0
set macros {
    sb0 u_sb0.u_ram MY
    sb1 u_sb1.u_ram R0
    pa0 u_pa0.u_ram MY
    pa1 u_pa1.u_ram MY
    st0 u_st0.u_ram MY
    st1 u_st1.u_ram R0
}

# taps
set tap_distance 25.0

# pins
set west_layers {M4 M6}
set east_layers {M4 M6}
set bus_layer M5
set bus_pitch_tracks 10
set clock_layer M4

# power grid
set grid_pin_layer M7
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 2.0}
set m6_m7_cut_pitch 0.078

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M4

# placement
set place_density 0.62

# spare cells, in LVT (spec, Spare cells): a cluster holds half of the largest fix that the block has needed,
# mapped by hand onto flip-flops with QN alone, and two buffers for the hold and slew repair of a fix
set spare_gates {
    xor2 XOR2x1_ASAP7_75t_L 3
    and2 AND2x2_ASAP7_75t_L 3
    and3 AND3x1_ASAP7_75t_L 1
    or2 OR2x2_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    nor3 NOR3x1_ASAP7_75t_L 1
    inv INVx1_ASAP7_75t_L 3
    ao21 AO21x1_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 2
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# row regions by the key of the macro column to their west: name, largest distance in um from any point of the
# region to a cluster, and the clocks of the cluster's flops. The APB strip and the capture and statistics
# channels hold control and SRAM interfaces, the front end and the north band data paths.
set spare_regions {
    apb {apb 25.0 {clk pclk}}
    sb0 {capture 25.0 clk}
    pa0 {frontend 38.0 clk}
    st0 {statistics 25.0 clk}
    band {north 38.0 clk}
}

# scan: plain flop and its scan twin, which has QN alone as well
set scan_chains 8
set scan_chain_pclk 7
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
# latch between two leaves of a chain whose skew would need hold buffers, transparent while its clock is low
set lockup_latch DLLx1_ASAP7_75t_L
# first stages of the data synchronizers and of the reset retiming, kept plain so that no chain runs through them
set synchronizer_first_stages {*.stage1* *.retime1*}

# clock tree: LVT buffers, trunks on M5 and M6
set tree_buffers {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set tree_root_buffer BUFx24_ASAP7_75t_L
set tree_wire_layers {M6 M5}
set tree_route_layers M5-M6
# The bound leaves 30 ps of the 80 ps skew target for routing and for the SRAM pins.
set tree_max_skew 50
set port_buffer BUFx2_ASAP7_75t_L
# delay at the pclk root, one buffer at a time until the trees' mean arrivals meet
set pclk_root_buffer BUFx4_ASAP7_75t_L

# repair after the tree, in ps
set setup_margin 10
set hold_margin 10

# detailed routing starts only with no slack worse than this share of the period below zero
set route_slack_share 0.01

# decaps (spec, Decoupling capacitance): cells and their VDD to VSS capacitance at TT in fF, the block's need
# in pF, which is more than its rows hold, tiles over which it is shared out by power, the activity of that
# power estimate, and the sites that each gap keeps free for the repair after routing
set decap_cells {
    DECAPx10_ASAP7_75t_L 5.420
    DECAPx6_ASAP7_75t_L 3.284
    DECAPx4_ASAP7_75t_L 2.215
    DECAPx2_ASAP7_75t_L 1.146
    DECAPx1_ASAP7_75t_L 0.566
}
set decap_target_pf 280.0
set decap_tile 10.0
set decap_activity 0.1
set decap_gap_reserve 5

# fill, without decaps: their M1 can break spacing to wires routed before them
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
