# depth_unit, functional mode, and scan shift with every clock at 10 ns (ps, fF)

# Sign-off names the mode; the flow times functional mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
  set period [dict create gclk 10000 fclk 10000 rclk 10000]
  set uncertainty [dict create gclk 300 fclk 300 rclk 300]
} else {
  set period [dict create gclk 943 fclk 1250 rclk 10000]
  set uncertainty [dict create gclk 28.3 fclk 37.5 rclk 300]
}

# gclk: quads, results, slices, spill engine and configuration
create_clock -name gclk -period [dict get $period gclk] [get_ports gclk]
set_clock_uncertainty -setup [dict get $uncertainty gclk] [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

# fclk: AXI master
create_clock -name fclk -period [dict get $period fclk] [get_ports fclk]
set_clock_uncertainty -setup [dict get $uncertainty fclk] [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# rclk: register port
create_clock -name rclk -period [dict get $period rclk] [get_ports rclk]
set_clock_uncertainty -setup [dict get $uncertainty rclk] [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The mapping cache has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x28]

# Drivers and loads of the tile router
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the unit's registers
source /opt/signoff/sdc.tcl
set gclk_edge [at_mean_arrival gclk]
set fclk_edge [at_mean_arrival fclk]
set rclk_edge [at_mean_arrival rclk]

# Quad input
set quad_inputs [get_ports -filter "direction == input" quad_*]
set_input_delay {*}$gclk_edge -max 425 $quad_inputs
set_input_delay {*}$gclk_edge -min 0 $quad_inputs
set_output_delay {*}$gclk_edge -max 425 [get_ports quad_ready]
set_output_delay {*}$gclk_edge -min 0 [get_ports quad_ready]

# Results
set result_outputs [get_ports -filter "direction == output" result_*]
set_output_delay {*}$gclk_edge -max 400 $result_outputs
set_output_delay {*}$gclk_edge -min 0 $result_outputs
set_input_delay {*}$gclk_edge -max 400 [get_ports result_ready]
set_input_delay {*}$gclk_edge -min 0 [get_ports result_ready]

# AXI read and write channels
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fclk_edge -max 500 $axi_inputs
set_input_delay {*}$fclk_edge -min 0 $axi_inputs
set_output_delay {*}$fclk_edge -max 500 $axi_outputs
set_output_delay {*}$fclk_edge -min 0 $axi_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$rclk_edge -max 5000 $register_inputs
set_input_delay {*}$rclk_edge -min 0 $register_inputs
set_output_delay {*}$rclk_edge -max 5000 $register_outputs
set_output_delay {*}$rclk_edge -min 0 $register_outputs

# Resets. Each pin is asynchronous to every clock and enters its own domain
# through a two-flop synchronizer, or straight to the logic when scan_mode
# bypasses it. We bound the pin to one period of its clock so that the bypass
# and the first stage see it within a cycle, and drop hold because the
# synchronizer, not the clock edge, orders it.
foreach {reset clock} {gclk_reset_n gclk fclk_reset_n fclk rclk_reset_n rclk} {
  set_input_delay -clock $clock 0 [get_ports $reset]
  set_max_delay -ignore_clock_latency -from [get_ports $reset] [dict get $period $clock]
  set_false_path -hold -from [get_ports $reset]
}

# Synchronized levels between gclk and the other two clocks: the register
# request and acknowledge, the FIFOs' Gray pointers and their reset phases.
# Each enters a two-flop synchronizer. We bound it to one gclk period, the
# shorter side of every such crossing, so that no pointer bit lags another by
# a source cycle, and drop hold because the receiving clock is unrelated.
set synchronizer_inputs [get_pins -hierarchical */first_stage*/D]
foreach clock {gclk fclk rclk} {
  set_max_delay -ignore_clock_latency -from [get_clocks $clock] -to $synchronizer_inputs [dict get $period gclk]
  set_false_path -hold -from [get_clocks $clock] -to $synchronizer_inputs
}

# Held register access, rclk to gclk. The register block captures address,
# data and direction only once the request has passed its synchronizer, at
# least one gclk period after they settled, so we bound them to that period.
set held_access [get_cells -hierarchical {port/access_write* port/access_address*}]
set_max_delay -ignore_clock_latency -from $held_access -to [get_clocks gclk] [dict get $period gclk]
set_false_path -hold -from $held_access -to [get_clocks gclk]

# Held read data, gclk to rclk. The port takes it once the acknowledge has
# passed its synchronizer, at least one rclk period after it settled.
set held_read_data [get_cells -hierarchical registers/access_read_data*]
set_max_delay -ignore_clock_latency -from $held_read_data -to [get_clocks rclk] [dict get $period rclk]
set_false_path -hold -from $held_read_data -to [get_clocks rclk]

# FIFO entries between gclk and fclk. Each entry is written with the Gray
# pointer that announces it, and the reading side uses it only after that
# pointer has passed its two-flop synchronizer, so we bound an entry to one
# period of the reading clock. The entries are sorted by the clock that
# writes them, so that an entry's own hold loop keeps its checks.
foreach {writer reader} {gclk fclk fclk gclk} {
  set entries {}
  foreach register [all_registers -cells -clock $writer] {
    if {[string match spill/*_fifo/entries* [get_full_name $register]]} {
      lappend entries $register
    }
  }
  set_max_delay -ignore_clock_latency -from $entries -to [get_clocks $reader] [dict get $period $reader]
  set_false_path -hold -from $entries -to [get_clocks $reader]
}
