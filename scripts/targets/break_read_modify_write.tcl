# Bad input of the read-modify-write check: a slice netlist with a register in
# front of one write-data pin of one macro (sta)

source flow/common/platform.tcl
read_platform_libs SS {fakeram7_64x256}
read_verilog $::env(SLICE_NETLIST)
link_design depth_slice

set macro {memory/slots[2].memory/macro}
set write_pin [get_pins "$macro/wd_in\[100\]"]
set data_net [get_nets -of_objects $write_pin]
set clock_net [get_nets -of_objects [get_pins $macro/clk]]

make_instance loop_break DFFHQNx1_ASAP7_75t_R
make_net loop_break_data
disconnect_pin $data_net $write_pin
connect_pin loop_break_data $write_pin
connect_pin [get_full_name $data_net] loop_break/D
connect_pin [get_full_name $clock_net] loop_break/CLK
connect_pin loop_break_data loop_break/QN

write_verilog $::env(BAD_NETLIST)
puts "wrote $::env(BAD_NETLIST) with a register in front of $macro/wd_in\[100\]"
