# Yosys synthesis of depth_unit, run by OpenROAD-flow-scripts as SYNTH_SCRIPT

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Generic synthesis, every module kept
synth -top $::env(DESIGN_NAME) -noabc
chformal -remove
delete t:\$print

# Register names follow the RTL, for equivalence
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Clock gates on enables shared by eight flops or more. The test enable is tied
# low here and joined to scan_enable by the scan stage.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Flops from the primary flavour; DFFHQx4 is barred, so every flop has a scan twin
techmap -map $::env(LATCH_MAP_FILE)
set dff_lib [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0]
dfflibmap -liberty $dff_lib {*}$lib_dont_use_args
opt
setundef -zero

abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# The slices are placed as hardened blocks, whose netlist view takes no
# parameters, and the RTL instantiates them with their defaults. The black box
# still carries every parameter of the module, so all of them are dropped.
set slice_dump [tee -q -s result.string dump t:depth_slice]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $slice_dump] {
  setparam -unset $name t:depth_slice
}

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
