# Targets that sign-off does not measure, and flat timing across both levels.
# They read the views that exist and build none. TARGETS_VIEWS=final (the
# default) reads the routed databases and sign-off's final netlists and
# parasitics of each level; TARGETS_VIEWS=placed reads the placed databases,
# with netlists and placement-estimated parasitics written from them and ideal
# clocks, until the routed levels exist.

TARGETS_BUILD := build/targets
TARGETS_RESULTS := $(TARGETS_BUILD)/results.txt
TARGETS_RUN := scripts/targets/run_check.sh
TARGETS_OPENROAD := openroad -threads 1 -no_init -exit
TARGETS_STA := sta -no_init -exit -threads 1
TARGETS_VIEWS ?= final
TARGETS_LOGS = $(TARGETS_BUILD)/logs/$(firstword $(TARGETS_VIEWS))
SLICE_SIGNOFF ?= build/slice/signoff_full
UNIT_SIGNOFF ?= build/unit/signoff_full
SLICE_KIT_SIGNOFF ?= build/slice_kit_signoff
UNIT_KIT_SIGNOFF ?= build/unit_kit_signoff
KIT_BAN_LIST ?= build/kit/banned_cells.txt
SLICE_FINAL_DB ?= build/slice/6_final.odb
UNIT_FINAL_DB ?= build/unit/6_final.odb

ifeq ($(TARGETS_VIEWS),placed)
TARGETS_SLICE_LAYOUT := build/slice/3_3_place.odb
TARGETS_UNIT_LAYOUT := build/unit/3_3_place.odb
TARGETS_SLICE_NETLIST := $(TARGETS_BUILD)/placed/slice.v
TARGETS_UNIT_NETLIST := $(TARGETS_BUILD)/placed/unit.v
TARGETS_SLICE_SPEF_SS := $(TARGETS_BUILD)/placed/slice.spef
TARGETS_SLICE_SPEF_FF := $(TARGETS_BUILD)/placed/slice.spef
TARGETS_UNIT_SPEF_SS := $(TARGETS_BUILD)/placed/unit.spef
TARGETS_UNIT_SPEF_FF := $(TARGETS_BUILD)/placed/unit.spef
TARGETS_CLOCKS := ideal
TARGETS_VIEW_TARGET := targets-placed-views
TARGETS_SLICE_LEF := $(UNIT_SLICE_LEF)
else
TARGETS_SLICE_LAYOUT := $(SLICE_FINAL_DB)
TARGETS_UNIT_LAYOUT := $(UNIT_FINAL_DB)
TARGETS_SLICE_NETLIST := $(SLICE_SIGNOFF)/layout/final.v
TARGETS_UNIT_NETLIST := $(UNIT_SIGNOFF)/layout/final.v
TARGETS_SLICE_SPEF_SS := $(SLICE_SIGNOFF)/parasitics/SS.spef
TARGETS_SLICE_SPEF_FF := $(SLICE_SIGNOFF)/parasitics/FF.spef
TARGETS_UNIT_SPEF_SS := $(UNIT_SIGNOFF)/parasitics/SS.spef
TARGETS_UNIT_SPEF_FF := $(UNIT_SIGNOFF)/parasitics/FF.spef
TARGETS_CLOCKS := propagated
TARGETS_VIEW_TARGET :=
TARGETS_SLICE_LEF := $(SLICE_FINAL_VIEWS)/depth_slice.lef
endif

# Cell ceilings of the count: one and a half times each level's planned cells
TARGETS_SLICE_CELLS := $(shell echo $$(( $$(sed -nE 's/^cells *= *([0-9]+).*/\1/p' signoff/depth_slice.limits.toml) * 3 / 2 )))
TARGETS_UNIT_CELLS := $(shell echo $$(( $$(sed -nE 's/^cells *= *([0-9]+).*/\1/p' signoff/depth_unit.limits.toml) * 3 / 2 )))

.PHONY: targets targets-negative targets-kit targets-placed-views \
	target-utilization target-utilization-negative target-channels target-channels-negative \
	target-cells target-cells-negative target-read-modify-write target-read-modify-write-negative \
	target-skew target-skew-negative target-ir-split target-ir-split-negative \
	flat-timing flat-timing-negative

TARGETS_ALL := target-utilization target-channels target-cells target-read-modify-write target-skew \
	target-ir-split flat-timing

# Every target script, and every one on its bad input; each runs to its end
targets targets-negative:
	@failed=0; \
	for target in $(if $(filter targets,$@),$(TARGETS_ALL),$(addsuffix -negative,$(TARGETS_ALL))); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed failed"; \
	test $$failed -eq 0

# The same targets on the layouts, views and sign-off runs after the
# kit-update ECO, in a results folder of their own
targets-kit:
	$(MAKE) --no-print-directory targets TARGETS_VIEWS=final TARGETS_BUILD=build/targets_kit \
	  SLICE_SIGNOFF=$(SLICE_KIT_SIGNOFF) UNIT_SIGNOFF=$(UNIT_KIT_SIGNOFF) \
	  SLICE_FINAL_DB=build/slice_kit/6_final.odb UNIT_FINAL_DB=build/unit_kit/6_final.odb \
	  SLICE_FINAL_VIEWS=build/slice_kit/views

# Netlists and placement-estimated parasitics of the placed levels
targets-placed-views: $(TARGETS_BUILD)/placed/slice.v $(TARGETS_BUILD)/placed/unit.v

$(TARGETS_BUILD)/placed/slice.v: build/slice/3_3_place.odb scripts/flat_timing/placed_views.tcl
	mkdir -p $(TARGETS_BUILD)/placed
	LEVEL=slice VIEWS=$(TARGETS_BUILD)/placed PLACED_DB=$< \
	  $(TARGETS_OPENROAD) scripts/flat_timing/placed_views.tcl > $(TARGETS_BUILD)/placed/slice.log 2>&1

$(TARGETS_BUILD)/placed/unit.v: build/unit/3_3_place.odb scripts/flat_timing/placed_views.tcl
	mkdir -p $(TARGETS_BUILD)/placed
	LEVEL=unit VIEWS=$(TARGETS_BUILD)/placed PLACED_DB=$< \
	  $(TARGETS_OPENROAD) scripts/flat_timing/placed_views.tcl > $(TARGETS_BUILD)/placed/unit.log 2>&1

# Starting utilization of the slice: 48% of a rectangular core
target-utilization:
	$(TARGETS_RUN) "$@ ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  env SYNTH_NETLIST=build/slice/1_synth.v LAYOUT_DB=$(TARGETS_SLICE_LAYOUT) \
	  $(TARGETS_OPENROAD) scripts/targets/utilization.tcl

# Bad input: the slice's die and core 8 um wider
target-utilization-negative:
	mkdir -p $(TARGETS_BUILD)/negative
	SOURCE_DB=$(TARGETS_SLICE_LAYOUT) BAD_DB=$(TARGETS_BUILD)/negative/wide_slice.odb \
	  $(TARGETS_OPENROAD) scripts/targets/widen_slice.tcl > $(TARGETS_BUILD)/negative/wide_slice.log 2>&1
	$(TARGETS_RUN) --negative 'SLICE UTILIZATION FAIL' "$@ ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  env SYNTH_NETLIST=build/slice/1_synth.v LAYOUT_DB=$(TARGETS_BUILD)/negative/wide_slice.odb \
	  $(TARGETS_OPENROAD) scripts/targets/utilization.tcl

# Channels between the slices at the top, at most 12 um
target-channels:
	$(TARGETS_RUN) "$@ ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  env UNIT_SLICE_LEF=$(TARGETS_SLICE_LEF) scripts/targets/channels.sh $(TARGETS_UNIT_LAYOUT) $(TARGETS_LOGS)/$@.floorplan.log

# Bad input: the far row lifted by 2 um, which widens the row channel to 14 um
target-channels-negative:
	mkdir -p $(TARGETS_BUILD)/negative
	SOURCE_DB=$(TARGETS_UNIT_LAYOUT) BAD_DB=$(TARGETS_BUILD)/negative/lifted_row.odb \
	  $(TARGETS_OPENROAD) flow/unit/lift_far_row.tcl > $(TARGETS_BUILD)/negative/lifted_row.log 2>&1
	$(TARGETS_RUN) --negative 'TOP CHANNELS FAIL: [0-9]' "$@ ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  env UNIT_SLICE_LEF=$(TARGETS_SLICE_LEF) scripts/targets/channels.sh $(TARGETS_BUILD)/negative/lifted_row.odb $(TARGETS_LOGS)/$@.floorplan.log

# SLVT share and banned cells of each level's netlist, and on the final
# views the same of each level's netlist after the kit-update ECO, which may
# hold no cell of the kit update's ban list
TARGETS_KIT_CELLS := $(if $(filter final,$(TARGETS_VIEWS)),yes)
target-cells: $(TARGETS_VIEW_TARGET)
	@failed=0; \
	$(TARGETS_RUN) "$@ depth_slice ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$@_slice.log $(TARGETS_RESULTS) -- \
	  scripts/targets/cell_shares.sh $(TARGETS_SLICE_NETLIST) depth_slice $(TARGETS_SLICE_CELLS) || failed=1; \
	$(TARGETS_RUN) "$@ depth_unit ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$@_unit.log $(TARGETS_RESULTS) -- \
	  scripts/targets/cell_shares.sh $(TARGETS_UNIT_NETLIST) depth_unit $(TARGETS_UNIT_CELLS) || failed=1; \
	if [ -n "$(TARGETS_KIT_CELLS)" ]; then \
	  $(TARGETS_RUN) "$@ depth_slice (kit ECO)" $(TARGETS_LOGS)/$@_slice_kit.log $(TARGETS_RESULTS) -- \
	    scripts/targets/cell_shares.sh $(SLICE_KIT_SIGNOFF)/layout/final.v depth_slice $(TARGETS_SLICE_CELLS) $(KIT_BAN_LIST) || failed=1; \
	  $(TARGETS_RUN) "$@ depth_unit (kit ECO)" $(TARGETS_LOGS)/$@_unit_kit.log $(TARGETS_RESULTS) -- \
	    scripts/targets/cell_shares.sh $(UNIT_KIT_SIGNOFF)/layout/final.v depth_unit $(TARGETS_UNIT_CELLS) $(KIT_BAN_LIST) || failed=1; \
	fi; \
	test $$failed -eq 0

# Bad inputs: the slice netlist with every XOR and XNOR in SLVT, and on the
# final views the slice's netlist after the kit ECO with one cell in SLVT XOR
target-cells-negative: $(TARGETS_VIEW_TARGET)
	mkdir -p $(TARGETS_BUILD)/negative
	sed -E 's/\b(XN?OR[0-9A-Za-z]*)_ASAP7_75t_(L|R) /\1_ASAP7_75t_SL /' $(TARGETS_SLICE_NETLIST) > $(TARGETS_BUILD)/negative/slvt_xor.v
	$(TARGETS_RUN) --negative 'CELL SHARES FAIL depth_slice: CELL COUNT FAIL: banned' "$@ ($(TARGETS_VIEWS))" \
	  $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  scripts/targets/cell_shares.sh $(TARGETS_BUILD)/negative/slvt_xor.v depth_slice $(TARGETS_SLICE_CELLS)
	if [ -n "$(TARGETS_KIT_CELLS)" ]; then \
	  sed -E '0,/\b(XN?OR2x[12])_ASAP7_75t_(L|R) /s//\1_ASAP7_75t_SL /' $(SLICE_KIT_SIGNOFF)/layout/final.v \
	    > $(TARGETS_BUILD)/negative/one_banned.v && \
	  $(TARGETS_RUN) --negative 'CELL SHARES FAIL depth_slice: BANNED CELLS FAIL: 1 banned' "$@ (kit ECO)" \
	    $(TARGETS_LOGS)/$@_kit.log $(TARGETS_RESULTS) -- \
	    scripts/targets/cell_shares.sh $(TARGETS_BUILD)/negative/one_banned.v depth_slice $(TARGETS_SLICE_CELLS) $(KIT_BAN_LIST); \
	fi

# One cycle from the slice's registered read data to the macros' write pins, at SS
target-read-modify-write: $(TARGETS_VIEW_TARGET)
	$(TARGETS_RUN) "$@ ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  env CLOCKS=$(TARGETS_CLOCKS) SLICE_NETLIST=$(TARGETS_SLICE_NETLIST) SLICE_SPEF=$(TARGETS_SLICE_SPEF_SS) \
	  $(TARGETS_STA) scripts/targets/read_modify_write.tcl

# Bad input: a register in front of one write-data pin
target-read-modify-write-negative: $(TARGETS_VIEW_TARGET)
	mkdir -p $(TARGETS_BUILD)/negative
	SLICE_NETLIST=$(TARGETS_SLICE_NETLIST) BAD_NETLIST=$(TARGETS_BUILD)/negative/broken_loop.v \
	  $(TARGETS_STA) scripts/targets/break_read_modify_write.tcl > $(TARGETS_BUILD)/negative/broken_loop.log 2>&1
	$(TARGETS_RUN) --negative '^FAIL write_pins_reached' "$@ ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  env CLOCKS=$(TARGETS_CLOCKS) SLICE_NETLIST=$(TARGETS_BUILD)/negative/broken_loop.v SLICE_SPEF=$(TARGETS_SLICE_SPEF_SS) \
	  $(TARGETS_STA) scripts/targets/read_modify_write.tcl

# IR drop of both levels added per rail, from sign-off's whole runs
target-ir-split:
	$(TARGETS_RUN) "$@" $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  tclsh scripts/targets/ir_split.tcl $(SLICE_SIGNOFF)/report.json $(UNIT_SIGNOFF)/report.json

# Bad input: reports whose VDD drops add up to 3.15%
target-ir-split-negative:
	$(TARGETS_RUN) --negative 'IR DROP SPLIT FAIL: VDD' "$@" $(TARGETS_LOGS)/$@.log $(TARGETS_RESULTS) -- \
	  tclsh scripts/targets/ir_split.tcl tests/cases/ir_split_over/depth_slice_report.json \
	  tests/cases/ir_split_over/depth_unit_report.json

# Flat timing, one session a mode and corner: NAME, MODE, CORNER, JUDGE, SLICE_NETLIST
TARGETS_FLAT = $(TARGETS_RUN) $(6) "$(1) $(2) $(3) ($(TARGETS_VIEWS))" $(TARGETS_LOGS)/$(1)_$(2)_$(3).log $(TARGETS_RESULTS) -- \
	env MODE=$(2) CORNER=$(3) JUDGE="$(4)" CLOCKS=$(TARGETS_CLOCKS) REPORTS=$(TARGETS_LOGS)/$(1)_reports \
	LIBERTY_COPIES=$(TARGETS_BUILD)/liberty UNIT_NETLIST=$(TARGETS_UNIT_NETLIST) UNIT_SPEF=$(TARGETS_UNIT_SPEF_$(3)) \
	SLICE_NETLIST=$(5) SLICE_SPEF=$(TARGETS_SLICE_SPEF_$(3)) \
	$(TARGETS_STA) scripts/flat_timing/flat_timing.tcl

# Setup at SS and hold at FF in both modes, and the skew's figure
flat-timing: $(TARGETS_VIEW_TARGET)
	@failed=0; \
	$(call TARGETS_FLAT,$@,func,SS,setup skew_figure,$(TARGETS_SLICE_NETLIST)) || failed=1; \
	$(call TARGETS_FLAT,$@,func,FF,hold,$(TARGETS_SLICE_NETLIST)) || failed=1; \
	$(call TARGETS_FLAT,$@,shift,SS,setup,$(TARGETS_SLICE_NETLIST)) || failed=1; \
	$(call TARGETS_FLAT,$@,shift,FF,hold,$(TARGETS_SLICE_NETLIST)) || failed=1; \
	grep -hE '^(worst|top to slice|gclk arrival)' $(TARGETS_LOGS)/$@_*.log; \
	test $$failed -eq 0

# Bad input: every slice's quad_valid 30 buffers late
flat-timing-negative: $(TARGETS_VIEW_TARGET)
	mkdir -p $(TARGETS_BUILD)/negative
	PORT=quad_valid STAGES=30 SLICE_NETLIST=$(TARGETS_SLICE_NETLIST) BAD_NETLIST=$(TARGETS_BUILD)/negative/late_quad_valid.v \
	  $(TARGETS_STA) scripts/flat_timing/delay_slice_input.tcl > $(TARGETS_BUILD)/negative/late_quad_valid.log 2>&1
	$(call TARGETS_FLAT,$@,func,SS,setup,$(TARGETS_BUILD)/negative/late_quad_valid.v,--negative '^FAIL flat setup func SS')

# Skew between top and slice registers at SS, at most 30 ps
target-skew: $(TARGETS_VIEW_TARGET)
	$(call TARGETS_FLAT,$@,func,SS,skew,$(TARGETS_SLICE_NETLIST))

# Bad input: every slice's clock 8 buffers late
target-skew-negative: $(TARGETS_VIEW_TARGET)
	mkdir -p $(TARGETS_BUILD)/negative
	PORT=gclk STAGES=8 SLICE_NETLIST=$(TARGETS_SLICE_NETLIST) BAD_NETLIST=$(TARGETS_BUILD)/negative/late_gclk.v \
	  $(TARGETS_STA) scripts/flat_timing/delay_slice_input.tcl > $(TARGETS_BUILD)/negative/late_gclk.log 2>&1
	$(call TARGETS_FLAT,$@,func,SS,skew,$(TARGETS_BUILD)/negative/late_gclk.v,--negative '^FAIL top to slice skew')
