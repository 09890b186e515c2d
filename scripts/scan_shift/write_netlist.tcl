# Verilog netlist of a placed or routed database, for levels whose flow writes none.
# Run by openroad with DATABASE and NETLIST in the environment.

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
