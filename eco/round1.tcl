# Apiary-SF ECO round 1: the routed 900 MHz database at 937.5 MHz

source eco/common.tcl
read_checkpoint 6_final.odb

# guides
# The guides stored with the final stage's database need not connect every
# pin of a net that the final stage repaired: in run clean 2 the setup repair
# stopped (RSZ-0074) when buffering net _00272_, whose guides reached one of
# its seven pins. So the round routes the block globally afresh, as the base
# route did, and the changes and the detailed route start from those guides.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $eco/reports/round1_congestion.rpt
start_round $build/6_final.spef
report_round round1 before

# setup, then hold
# Buffer removal, pin swaps and cloned gates are left out, since the ECO may
# only resize, swap Vt and add buffers. The setup margin covers the new
# nets, which are timed on estimates until they are routed.
set eco_setup_margin 10.0
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -verbose
report_round round1 repaired

finish_round round1
