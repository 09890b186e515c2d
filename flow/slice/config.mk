# OpenROAD-flow-scripts settings for the synthesis of depth_slice.
# PROJECT_ROOT, SLICE_RTL and DONT_USE_CELLS come from flow/slice/synth.sh.

export DESIGN_NAME     = depth_slice
export DESIGN_NICKNAME = slice
export PLATFORM        = asap7

export VERILOG_FILES      = $(SLICE_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/flow/slice/depth_slice.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(PROJECT_ROOT)/flow/slice/synth.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Slow corner, LVT first (flops, ties, clock buffers). With SLVT offered as
# well, ABC took it for 40% of the cells, over the 35% ceiling, because it costs
# no area. Synthesis therefore maps to LVT and RVT, and later repair may still
# use SLVT where a path needs it.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

# No adder cells: the stock map gives FAx1 and HAxp5, which are slow here and are
# banned by the kit update
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Every module is kept, so that cells can be counted by module
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1

export SKIP_REPORT_METRICS = 1
