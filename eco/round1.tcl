# Apiary-SF ECO round 1: the routed 900 MHz database at 937.5 MHz

source eco/common.tcl
open_round 6_final.odb $build/6_final.spef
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
