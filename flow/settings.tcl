# Settings shared by the stage scripts, sourced once the design and its Liberty are loaded

set platform_dir $env(PLATFORM_DIR)
set_thread_count $env(NUM_THREADS)

# technology
# Per-micron wire values of M1 to M7 from the kit's own correlation. The
# clock is estimated on M5, where the tree runs, because the kit's blended
# clock figure (51 ohm/um) is over twice that layer's.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5

# Routed wires are extracted with the kit's pattern rules, as sign-off
# extracts them. Without a rules file the estimate of the layers' heights
# left hold 6 ps better than sign-off found it.
set extraction_rules [file join $env(FLOW_HOME) platforms asap7 rcx_patterns.rules]

# routing layers, for set_routing_layers once the tracks exist
set signal_layers M2-M7
set clock_layers M4-M7

# cells
# The same cells are barred as in synthesis. RVT stays only for the
# instantiated clock gates and the port driver of the constraints.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  *_ASAP7_75t_R
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
}

# M5 straps over the cells, shared by the grid and the pin placement
set m5_strap_width 0.408
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 1.2

# floorplan
set core_utilization 0.62
set core_aspect_ratio 1.2
set tap_distance 25

# timing repair, in ps and in percent of the Liberty limits
set setup_slack_margin 0
# Most shift paths between chained flops miss hold by a few ps once the
# tree is built, so a margin above the estimate's error buys a buffer on
# nearly every scan input.
set hold_slack_margin 4
# The ECO on the routed database repairs to margins of its own. Sign-off's
# extraction read the fast corner up to 3 ps worse than ours and left
# +2.0 ps of hold (fifth sign-off run), and the final stage's extraction
# read setup 0.5 ps worse than the ECO's last round, which had stopped at
# +0.2 ps with no margin.
set eco_setup_slack_margin 10
set eco_hold_slack_margin 10
set slew_margin 20
set capacitance_margin 20

# clock tree
# Port registers must sit within 5% of the period (48 ps) of the mean
# arrival, so the tree is built against a tight skew bound.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20
set clock_sink_cluster_size 20
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10

# routing
set global_route_adjustment 0.25
