# Apiary-SF flow knobs by stage (times in ps)

# clock
set clock_period 1111.0

# synthesis
set synth_vts {L R}
set tie_vt L

# scan
set scan_chain_count 16

# clock tree
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_sram_buffer BUFx4f_ASAP7_75t_L
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 40

# The tree builder left leaf nets up to 100 um across behind the clock gates,
# whose registers are scattered, and their clock pins at 95 ps of slew. Such
# nets are split after the tree until each spans at most this much.
set cts_leaf_span 40

# timing repair
# On the 200 worst endpoints of route 3, global-route wires read setup up to
# 17 ps optimistic (95th percentile) and hold up to 15 ps, while the routed
# database's own extraction matched sign-off within 0.1 ps. The margins of the
# route stage cover the first, and the final stage repairs on extraction.
set setup_margin 0.0
set hold_margin 12.0
set route_setup_margin 20.0
set route_hold_margin 16.0

# Extraction gives 35 ohm and 0.182 fF a Steiner micron on nets over 10 um,
# against the platform's 32 ohm and 0.173 fF.
set signal_wire_rc {3.53e-2 1.82e-1}
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# The first detailed route spent half an hour an iteration mending M2 and M3,
# which global routing had filled to 45% and 55% while M6 and M7 stayed under
# 16%. Global routing alone takes these larger reductions on the lower
# layers; placement keeps the flat 0.25 to avoid spreading the cells.
set route_adjustments {M2 0.65 M3 0.5 M4 0.25 M5 0.2 M6 0.1 M7 0.1}
