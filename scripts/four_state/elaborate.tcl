# depth_unit as Yosys reads it, written back as plain Verilog for Icarus, which
# cannot parse some of the RTL's SystemVerilog. Processes become multiplexers
# and flops with no initial value, so every flop starts unknown.
# Run by yosys -c with RTL (the files) and OUTPUT in the environment.

yosys read_slang --top depth_unit {*}$::env(RTL)
yosys hierarchy -check -top depth_unit
yosys proc

# proc fills the branches of an if chain that a later branch overrides with
# undefined values, so an unknown condition would give an unknown result even
# where every branch agrees. Those inputs are dropped, as synthesis does.
yosys opt_expr -mux_undef
yosys chformal -remove
yosys bwmuxmap
yosys write_verilog -noattr $::env(OUTPUT)
