# Apiary-SF flow knobs by stage (times in ps)

# clock
set clock_period 1111.0

# synthesis
set synth_vts {L R}
set tie_vt L

# scan
set scan_chain_count 16

# clock tree
# The tree is built on the clock port's net alone. A gate copy drives its 20
# registers or fewer directly, sized by their count, where a tree of its own
# cost a BUFx24 root and a leaf buffer for as few as three registers.
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_leaf_buffer BUFx6f_ASAP7_75t_L
set cts_sram_buffer BUFx4f_ASAP7_75t_L
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 40
set gate_sizes {8 ICGx3_ASAP7_75t_L 14 ICGx4_ASAP7_75t_L 20 ICGx5_ASAP7_75t_L}

# timing repair
# Hold margins by stage: the 90th percentile of how much each stage's wire
# estimate overstates fast-corner hold slack at the 9,775 endpoints behind
# hold cells of release 1.1 (placement 4.2 ps, global route 5.2 ps), rounded
# to whole picoseconds. On extraction the margin covers twice the 2.1 ps that the final
# stage's own route later took from the worst endpoint (runs clean 4 and 6),
# and the extraction's 0.1 ps against sign-off. The final stage repairs what
# the estimates missed, the SRAM inputs at the slow corner among them.
set setup_margin 0.0
set cts_hold_margin 4.0
set route_setup_margin 20.0
set route_hold_margin 5.0
set hold_margin 5.0

# Extraction gives 35 ohm and 0.182 fF a Steiner micron on nets over 10 um,
# against the platform's 32 ohm and 0.173 fF.
set signal_wire_rc {3.53e-2 1.82e-1}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# The first detailed route spent half an hour an iteration mending M2 and M3,
# which global routing had filled to 45% and 55% while M6 and M7 stayed under
# 16%. Global routing alone takes these larger reductions on the lower
# layers; placement keeps the flat 0.25 to avoid spreading the cells.
set route_adjustments {M2 0.65 M3 0.5 M4 0.25 M5 0.2 M6 0.1 M7 0.1}
