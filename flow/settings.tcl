# libraries
set platform_dir $::env(PLATFORM_DIR)
set vt_flavours {L R SL}
set lib_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram7_256x32}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* ICG*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
    SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
}

# floorplan
# The outline is frozen at RTL freeze: cells and macros of that netlist at 63%
# utilization, 1.4 times as wide as tall, on whole rows and sites.
set die_width 318.924
set die_height 228.42
set core_margin 1.08
set max_utilization 0.66
set west_column 30.0
set east_column 20.0
set spine 20.0
set macro_halo 2.0
set pair_gap 1.0
set min_row_width 14.0
set tap_distance 25

# pins
set edge_layers {M4 M6}
set south_layers {M5 M7}
set south_pin_reach 40.0
set pin_mask_clearance 2.0

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.288 0.096 5.4}
set m7_strap {0.544 0.128 10.8}
set m8_strap {1.6 4.0 25.0}
set m9_strap {1.6 10.9 25.0}
set bump_pitch 50.0

# placement
set place_density 0.70
set gate_rise 100.0
set scan_chain_count 16
set max_routing_layer M7
set min_routing_layer M2

# clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_place leaf
set tree_delay_buffer BUFx2_ASAP7_75t_SL
set tree_delay_last_buffer BUFx12f_ASAP7_75t_SL
set tree_delay_step 15.0
set trim_tolerance 3.0
set regional_gate ICGx5_ASAP7_75t_SL
set trunk_tap_regions {bank1 output}
set trunk_tap_reach 130.0
set trunk_end_height 100.0
set trunk_shared_end 0
set trunk_split_regions {}
set trunk_split_height {}
set trunk_root_buffer BUFx24_ASAP7_75t_SL
set trunk_repeater BUFx16f_ASAP7_75t_SL
set trunk_repeater_distance 100.0
set trunk_rule_layers {M5:M7 *2}
set clock_layers M6-M7
set clock_wire_layers {M6 M7}
set clock_max_skew 50
set clock_max_slew 80
set clock_buffer_distance {}
set gate_tree_options {-sink_clustering_max_diameter 20}
set clock_repair_wire default
set setup_margin 5
set hold_margin 10

# routing
set port_buffer BUFx4f_ASAP7_75t_R
set clock_port_buffer BUFx4f_ASAP7_75t_SL
set slew_margin 15
set layer_adjustments {0.5 0.3 0.3 0.2 0.2 0.2}
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
