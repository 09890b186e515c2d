# depth_unit, scan ports in every mode (ps, fF); read after depth_unit.sdc

# Test controls. Sign-off holds them in each mode. The flow holds scan_mode
# low, since it only steers the three reset bypasses, and leaves scan_enable
# free, so that shift paths are timed and repaired for hold at the functional
# periods and its 8,000 loads get a buffer tree. scan_enable reaches the flops
# of all three clocks, so we bound it from the pin like an asynchronous
# input, leaving the tester a tenth of the gclk period, and drop hold for the
# same reason.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports scan_enable]
  set_case_analysis $test_value [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_input_delay -clock gclk 0 [get_ports scan_enable]
  set_max_delay -ignore_clock_latency -from [get_ports scan_enable] [expr {0.9 * [dict get $period gclk]}]
  set_false_path -hold -from [get_ports scan_enable]
}

# Chain ends by clock: 0 to 15 in the slices and 16 to 20 in the top on gclk,
# 21 and 22 on fclk, 23 on rclk. The tester drives the chains in shift and
# takes 40% of the period there. In functional mode they carry nothing, and
# the tester's side gets a tenth of the period.
set tester_share [expr {$mode eq "shift" ? 0.4 : 0.1}]
foreach {clock chains} {gclk {0 20} fclk {21 22} rclk {23 23}} {
  lassign $chains first last
  set edge [set ${clock}_edge]
  set budget [expr {$tester_share * [dict get $period $clock]}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
