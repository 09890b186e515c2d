# depth_slice, functional mode (ps, fF)

# gclk
create_clock -name gclk -period 943 [get_ports gclk]
set_clock_uncertainty -setup 28.3 [get_clocks gclk]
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

# scan_enable is low in functional mode. The SDFH scan input's checks carry no
# condition, so the shift paths are still timed for setup and hold.
set_case_analysis 0 [get_ports scan_enable]

# Drivers and loads in the top. Timing views are written with ::timing_views set,
# because write_timing_model would count the clock driver into every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set edge [at_mean_arrival gclk]

# Quad bus from the distributor
set quad_inputs [get_ports -filter "direction == input" quad_*]
set_input_delay {*}$edge -max 410 $quad_inputs
set_input_delay {*}$edge -min 0 $quad_inputs
set_output_delay {*}$edge -max 360 [get_ports quad_credit]
set_output_delay {*}$edge -min -30 [get_ports quad_credit]

# Results to the collector
set result_outputs [get_ports -filter "direction == output" result_*]
set_output_delay {*}$edge -max 320 $result_outputs
set_output_delay {*}$edge -min -30 $result_outputs
set_input_delay {*}$edge -max 370 [get_ports result_credit]
set_input_delay {*}$edge -min 0 [get_ports result_credit]

# Load bus from the spill engine
set_input_delay {*}$edge -max 430 [get_ports load_*]
set_input_delay {*}$edge -min 0 [get_ports load_*]

# Flush request from the spill engine, flush data to the column combiner
set_input_delay {*}$edge -max 410 [get_ports {flush_valid flush_slot* flush_address*}]
set_input_delay {*}$edge -min 0 [get_ports {flush_valid flush_slot* flush_address*}]
set_output_delay {*}$edge -max 350 [get_ports flush_data*]
set_output_delay {*}$edge -min -30 [get_ports flush_data*]

# Tile tracking to the spill engine
set_output_delay {*}$edge -max 340 [get_ports {touched_valid touched_slot* tile_done}]
set_output_delay {*}$edge -min -30 [get_ports {touched_valid touched_slot* tile_done}]

# Reset and scan chains, from the top's registers beside the distributor
set_input_delay {*}$edge -max 420 [get_ports {gclk_reset_n scan_in*}]
set_input_delay {*}$edge -min 0 [get_ports {gclk_reset_n scan_in*}]
set_output_delay {*}$edge -max 280 [get_ports scan_out*]
set_output_delay {*}$edge -min -30 [get_ports scan_out*]
