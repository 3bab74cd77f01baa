# Settings of the flow stages, also read by scripts/check_floorplan.tcl

set flow_build build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design_name valleybrook

# Outline
# Frozen with the RTL, and derived in the specification (Cell count). The die
# width is a whole number of 1.728 um steps, the common multiple of the 0.054 um
# site and three M7 pitches, and the core is 250 rows with a 0.54 um strip above
# and below it for the north and south pins.
set die_width 190.080
set die_height 136.080
set core_margin_y 0.54
set die_width_step 1.728
set row_pair_height 0.54
set start_utilization 0.46
set aspect_ratio 1.4
# The floorplan stops when the synthesized netlist fills the core more than
# this far from start_utilization, since the outline must then be derived again.
set utilization_tolerance 0.01

# Memories, found by master and named by their place in the hierarchy
set sram_master fakeram_256x64
# Room in front of the pins for about five hold buffers an input, and a gap to
# the core edge of less than a row, so no sliver row is left beside a memory.
set sram_channel 8.64
set sram_halo 1.08
set weight_bank_x_fraction 0.56
# Index of a memory's wrapper, taken after its name or as the only number in the path
proc sram_index {name word} {
    if {[regexp "${word}\\D{0,3}(\\d+)" $name -> index]} { return $index }
    set numbers [regexp -all -inline {\d+} $name]
    if {[llength $numbers] == 1} { return [lindex $numbers 0] }
    error "no index for $word in $name"
}

# Pins
set pins_west {s_axis_* cas_in_*}
set pins_east {cas_out_*}
set pins_north {s_axil_* sym_* rst_n axil_rst_n}
set pins_south {scan_* test_mode}
set clock_ports {clk axil_clk}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# M7 reserved tracks
set m7_track_offset 0.016
set m7_track_pitch 0.064
set m7_reserve_every 3
set m7_reserve_clearance 0.048

# Routing layers
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set supply_layer_top M9

# Scan
set scan_chain_count 16
set scan_chain_max 600
# The last chains hold the axil_clk flops, the SDC times their ports on axil_clk.
set scan_axil_chains {15}
set scan_master_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
# Reset synchronizers keep plain flops; their first stages are the only flops with an asynchronous reset.
set scan_excluded_masters {DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL}

# Placement
set place_density 0.62
set tap_distance 25
set slvt_share_max 0.25
# Spare cells, made after global placement for metal-only changes
# Clusters stand on a grid of columns by rows over the core, one more at the
# placed cells of each control unit, and more wherever a row site would be
# left beyond the reach (um, Euclidean from the site to a cluster's centre).
# The planner samples every row at 1.08 um and keeps a
# margin for that and for legalization. ASAP7 has no two-input mux, so AO22
# stands in for it (with a spare inverter on the select).
set spare_grid {7 5}
set spare_reach 20
set spare_reach_margin 0.6
set spare_sample_step 1.08
set spare_units {u_axil_slave u_control_registers u_status_registers u_loop_filter u_frame_timer u_sample_input}
set spare_axil_units {u_axil_slave u_control_registers}
set spare_gates {
    inv2 INVx2_ASAP7_75t_L inv4 INVx4_ASAP7_75t_L buf2 BUFx2_ASAP7_75t_L buf4 BUFx4_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L xnor2 XNOR2x1_ASAP7_75t_L
    mux AO22x1_ASAP7_75t_L
}
set spare_flop_cell SDFHx1_ASAP7_75t_L
set spare_cluster_flops 2
set spare_unit_flops 2
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_cluster_rows 4

# Cells the back end must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *DFFASRHQN*}

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set sram_clock_pin clk
# Delay of one clock delay buffer at SS (ps), the step of the branch balancing
set clock_delay_step 14.0
# Register clock pin slew (ps)
# Sign-off holds every register clock pin to 60 ps at TT. The flow holds it to
# 60 ps at SS, and the tree stage splits leaves down to 50 ps on placement
# estimates, because extraction read clock pins up to 9 ps slower than the
# estimate in run 16.
set clock_slew_limit 60
set clock_slew_aim 50
# Largest spread of a leaf's sinks, width plus height (um). In run 16 only the
# leaves behind the sample input gate spread further, over 114 and 124 um.
set clock_leaf_span 60

# Repair (ps)
# Hold is repaired from global route on, on routed estimates. The tree stage
# repaired it on placement estimates in run 16, and half of its 951 delay cells
# were asked for by no check once extracted.
# Setup is repaired to 20 ps at SS on estimates, the room that a metal-only
# change needs. With no margin, every stage stopped within 1 ps of zero, and
# the sign-off figure was whatever extraction then gave (+16.1 ps in run 16,
# +8.1 ps in run 17, on the same NCO bank paths).
set setup_margin 20
set hold_buffer_percent 30
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold aim at FF after extraction. The flow kept 5 ps for timing at a top until
# the row of eight slices was timed flat with run 16's netlists and SPEF, where
# hold inside a slice read the same as the slice alone. The aim keeps 2 ps for
# the difference between the flow's extraction and sign-off's.
set hold_aim 2
# Global route repairs to the aim. Extraction read near-critical endpoints
# within -5 to +8 ps of the global-route estimate in run 16 (10th and 99th
# percentiles), and the ECO mends the few that fall short.
set route_hold_margin $hold_aim
# The ECO repairs on extracted parasitics, 1 ps past the aim. A margin of
# 10 ps asked for 1,137 hold buffers in run 11, whose route did not end clean.
set eco_hold_margin [expr {$hold_aim + 1}]
# Vt recovery in the ECO (ps at SS): candidates need this much setup slack on
# every output and an output slew well inside the 320 ps limit. No swap may
# leave a path below the floor, which keeps room for a metal-only change: one
# spare BUFx2 in a path (about 14 ps at SS) and its new wire.
set vt_recovery_slack 40
set vt_recovery_slew 150
set vt_recovery_floor 20
set eco_slew_margin 10

# Routing
set route_layer_adjustment 0.25
# Cut resistance (ohm) for extraction, the platform's values, as sign-off
# takes them. The technology LEF gives none, so the flow's extraction took
# every via at 0 ohm.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
# The router's markers stopped falling after the fourth pass in the first full
# route, so later passes only cost time.
set route_iterations 16
# Rows of SLVT cells take fillers of their own implant.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Hand-off views
set views_build build/views
