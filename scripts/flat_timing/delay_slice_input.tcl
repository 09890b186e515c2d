# Bad input of the flat timing: a slice netlist with a chain of buffers behind
# one of its input ports (sta)

source flow/common/platform.tcl
read_platform_libs SS {fakeram7_64x256}
read_verilog $::env(SLICE_NETLIST)
link_design depth_slice

set port $::env(PORT)
set stages $::env(STAGES)
set port_net [get_nets $port]
set loads [get_pins -of_objects $port_net -filter "direction == input"]

# The chain's last net takes every load of the port
set previous [get_full_name $port_net]
for {set stage 0} {$stage < $stages} {incr stage} {
  make_instance ${port}_delay$stage BUFx2_ASAP7_75t_R
  make_net ${port}_delayed$stage
  connect_pin $previous ${port}_delay$stage/A
  connect_pin ${port}_delayed$stage ${port}_delay$stage/Y
  set previous ${port}_delayed$stage
}
foreach pin $loads {
  disconnect_pin $port_net $pin
  connect_pin $previous $pin
}

write_verilog $::env(BAD_NETLIST)
puts "wrote $::env(BAD_NETLIST): $stages buffers between $port and its [llength $loads] loads"
