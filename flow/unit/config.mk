# ORFS settings for synthesis of depth_unit
export DESIGN_NAME = depth_unit
export DESIGN_NICKNAME = depth_unit
export PLATFORM = asap7

# UNIT_HOME and UNIT_VERILOG_FILES come from flow/unit/synth.sh. The slices
# are black boxes here, though slang still reads their modules.
export VERILOG_FILES = $(UNIT_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = depth_slice
export SDC_FILE = $(UNIT_HOME)/flow/unit/depth_unit.sdc

# The mapping cache. The slices need no view here, and the slice's own macro
# is named only so that slang can read the slice's modules.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export SYNTH_SCRIPT = $(UNIT_HOME)/flow/unit/synth.tcl

# Slow corner, three flavours with LVT first, as in the slice
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943

# No adder cells: FAx1 and HAxp5 are slow here and banned by the kit update
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Every module is kept, so that cells can be counted by module
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export SKIP_REPORT_METRICS = 1
