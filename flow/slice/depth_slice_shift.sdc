# depth_slice, scan shift mode (ps, fF)

# gclk at the shift rate
create_clock -name gclk -period 10000 [get_ports gclk]
set_clock_uncertainty -setup 300 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# scan_enable is high for the whole shift, and every flop takes its scan input
set_case_analysis 1 [get_ports scan_enable]

# Drivers and loads in the top, as in functional mode
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set edge [at_mean_arrival gclk]

# Scan chains. The top's scan routing runs at the shift rate, so the chain ends
# get 40% of the period. Hold keeps the functional budgets.
set_input_delay {*}$edge -max 4000 [get_ports scan_in*]
set_input_delay {*}$edge -min 0 [get_ports scan_in*]
set_output_delay {*}$edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$edge -min -30 [get_ports scan_out*]

# Functional ports still reach the macros and the flops' data pins during shift
set functional_inputs [get_ports -filter "direction == input" {quad_* result_credit load_* flush_* gclk_reset_n}]
set functional_outputs [get_ports -filter "direction == output" {quad_credit result_* flush_data* touched_* tile_done}]
set_input_delay {*}$edge -max 4000 $functional_inputs
set_input_delay {*}$edge -min 0 $functional_inputs
set_output_delay {*}$edge -max 4000 $functional_outputs
set_output_delay {*}$edge -min -30 $functional_outputs
