# Netlist and placement-estimated parasitics of a placed level, standing in for
# sign-off's final views until the routed databases exist

source flow/common/platform.tcl
set level $::env(LEVEL)
set views $::env(VIEWS)
file mkdir $views

if {$level eq "slice"} {
  source flow/slice/settings.tcl
  read_platform_libs SS $macro_master
  read_db $::env(PLACED_DB)
} else {
  source flow/unit/settings.tcl
  source flow/unit/views.tcl
  read_unit_lefs
  read_unit_libs SS
  read_db $::env(PLACED_DB)
}
set_thread_count 1
set_platform_rc $min_routing_layer $max_routing_layer

write_verilog $views/$level.v
estimate_parasitics -placement -spef_file $views/$level.spef
puts "wrote $views/$level.v and $views/$level.spef from $::env(PLACED_DB)"
