# Apiary-SF scan shift mode (ps, fF)

set period 10000.0

# shift_clk
# The test clock controller drives the shift clock into the block on clk.
create_clock -name shift_clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks shift_clk]
set_clock_uncertainty -hold 8.0 [get_clocks shift_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# test_mode bypasses the reset synchronizer for the whole test. scan_en
# switches between shift and capture cycles, so it is timed as a tester input
# below rather than held.
set_case_analysis 1 [get_ports test_mode]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so their delays get 10% either way and
# their setup and hold times 10% more.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan chains
set scan_budget [expr {0.50 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# functional ports
# The tester holds them during shift, and rst_n reaches the flops through the
# test_mode bypass, so all of them are timed as tester inputs and outputs.
set held_inputs [get_ports {rst_n snp_req_valid snp_req_op* snp_req_id* snp_req_addr* slc*_rsp_* slc*_evt_valid slc*_evt_op* slc*_evt_addr*}]
set held_outputs [get_ports {snp_req_credit snp_rsp_* slc*_snp_* slc*_evt_credit}]
set_input_delay {*}$outside -max $scan_budget $held_inputs
set_input_delay {*}$outside -min 0.0 $held_inputs
set_output_delay {*}$outside -max $scan_budget $held_outputs
set_output_delay {*}$outside -min 0.0 $held_outputs
