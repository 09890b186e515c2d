# The late kit update, and the ECO that takes it on each level's routed
# database: the slice's first, the top's on the slice's ECO views. Stages run
# again only when their inputs or commands change (flow/common/stage.sh).

KIT_DIR := build/kit
KIT_STAGE := flow/common/stage.sh
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
KIT_OPENROAD := openroad -threads 4 -no_init -exit
KIT_ECO_SCRIPTS := flow/kit/eco.tcl flow/kit/ban.tcl flow/kit/settings.tcl flow/common/platform.tcl
KIT_CORNERS := SS TT FF

.PHONY: kit-update kit-ban-test kit-ban-dry-run-unit slice-kit-eco unit-kit-eco

# Ban list, extraction rules and layer RC, derived from the installed platform
kit-update:
	$(KIT_STAGE) kit-update $(KIT_DIR) $(KIT_DIR)/setRC.tcl \
	  flow/kit/update.tcl $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl \
	  $(wildcard $(KIT_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	  -- tclsh flow/kit/update.tcl $(KIT_DIR)

# The ban replacement on a netlist with one banned cell of each kind, proved
# equal to it, and the proof seen to fail on a replacement with a wrong cell
KIT_TEST := build/kit_test
kit-ban-test: kit-update
	mkdir -p $(KIT_TEST)
	NETLIST=tests/cases/kit_ban/adders.v TOP=adders BAN_LIST=$(KIT_DIR)/banned_cells.txt \
	  OUTPUT=$(KIT_TEST)/adders_replaced.v $(KIT_OPENROAD) flow/kit/ban_dry_run.tcl
	flow/kit/ban_equiv.sh tests/cases/kit_ban/adders.v $(KIT_TEST)/adders_replaced.v adders
	sed 's/NAND2x1_ASAP7_75t_L/AND2x2_ASAP7_75t_L/' $(KIT_TEST)/adders_replaced.v > $(KIT_TEST)/adders_wrong.v
	if flow/kit/ban_equiv.sh tests/cases/kit_ban/adders.v $(KIT_TEST)/adders_wrong.v adders; then \
	  echo "kit-ban-test: the proof passed a half adder's carry without its inversion"; exit 1; \
	else echo "kit-ban-test: the proof failed as it must"; fi

# The ban replacement on the top's synthesized netlist, without layout
kit-ban-dry-run-unit: kit-update unit-synth $(UNIT_SLICE_TARGET)
	mkdir -p $(KIT_TEST)
	NETLIST=$(UNIT_BUILD)/1_synth.v TOP=depth_unit BAN_LIST=$(KIT_DIR)/banned_cells.txt \
	  OUTPUT=$(KIT_TEST)/depth_unit_replaced.v MACROS=fakeram7_64x28 BLACK_BOXES=$(UNIT_SLICE_LEF) \
	  $(KIT_OPENROAD) flow/kit/ban_dry_run.tcl > $(KIT_TEST)/depth_unit_dry_run.log 2>&1 \
	  || { tail -n 20 $(KIT_TEST)/depth_unit_dry_run.log; exit 1; }
	grep -E '^Ban replacement' $(KIT_TEST)/depth_unit_dry_run.log
	tclsh scripts/targets/banned_cells.tcl $(KIT_TEST)/depth_unit_replaced.v depth_unit $(KIT_DIR)/banned_cells.txt

# The slice's ECO on its routed database, then fill, GDS and views on the
# updated extraction, one corner a session
SLICE_KIT_BUILD := build/slice_kit
SLICE_KIT_VIEWS := $(SLICE_KIT_BUILD)/views
slice-kit-eco: slice-final kit-update
	$(KIT_STAGE) slice-kit-eco $(SLICE_KIT_BUILD) $(SLICE_KIT_BUILD)/5_4_kit_eco.odb \
	  $(SLICE_BUILD)/6_final.odb $(KIT_FILES) $(KIT_ECO_SCRIPTS) $(SLICE_BACKEND) \
	  -- env KIT_LEVEL=slice $(KIT_OPENROAD) flow/kit/eco.tcl
	$(KIT_STAGE) slice-kit-final $(SLICE_KIT_BUILD) $(SLICE_KIT_BUILD)/6_final.odb \
	  $(SLICE_KIT_BUILD)/5_4_kit_eco.odb flow/kit/final.tcl flow/kit/settings.tcl \
	  -- env KIT_LEVEL=slice $(KIT_OPENROAD) flow/kit/final.tcl
	$(KIT_STAGE) slice-kit-gds $(SLICE_KIT_BUILD) $(SLICE_KIT_BUILD)/6_final.gds \
	  $(SLICE_KIT_BUILD)/6_final.def flow/kit/gds.sh \
	  -- flow/kit/gds.sh slice
	$(KIT_STAGE) slice-kit-views $(SLICE_KIT_BUILD) $(SLICE_KIT_VIEWS)/depth_slice.lef \
	  $(SLICE_KIT_BUILD)/6_final.odb $(SLICE_KIT_BUILD)/6_final.gds flow/kit/views.tcl flow/kit/settings.tcl \
	  flow/slice/depth_slice.sdc flow/slice/depth_slice_shift.sdc \
	  -- env KIT_LEVEL=slice $(KIT_OPENROAD) flow/kit/views.tcl
	for corner in $(KIT_CORNERS); do \
	  $(KIT_STAGE) slice-kit-views-$$corner $(SLICE_KIT_BUILD) $(SLICE_KIT_VIEWS)/depth_slice_$$corner.lib \
	    $(SLICE_KIT_BUILD)/6_final.odb $(KIT_FILES) flow/kit/timing_views.tcl flow/kit/settings.tcl \
	    flow/slice/view_inputs.tcl flow/slice/depth_slice.sdc \
	    -- env KIT_LEVEL=slice KIT_CORNER=$$corner $(KIT_OPENROAD) flow/kit/timing_views.tcl || exit 1; \
	done

# The top's ECO on its routed database, judged on the slice's ECO views
UNIT_KIT_BUILD := build/unit_kit
UNIT_KIT_VIEWS := $(UNIT_KIT_BUILD)/views
UNIT_KIT_SLICE_LEF := $(SLICE_KIT_VIEWS)/depth_slice.lef
UNIT_KIT_SLICE_FILES := $(UNIT_KIT_SLICE_LEF) $(foreach corner,$(KIT_CORNERS),$(SLICE_KIT_VIEWS)/depth_slice_$(corner).lib)
UNIT_KIT_ENV := env KIT_LEVEL=unit UNIT_SLICE_LEF=$(UNIT_KIT_SLICE_LEF)
unit-kit-eco: unit-final slice-kit-eco
	$(KIT_STAGE) unit-kit-eco $(UNIT_KIT_BUILD) $(UNIT_KIT_BUILD)/5_4_kit_eco.odb \
	  $(UNIT_BUILD)/6_final.odb $(UNIT_KIT_SLICE_FILES) $(KIT_FILES) $(KIT_ECO_SCRIPTS) $(UNIT_BACKEND) \
	  -- $(UNIT_KIT_ENV) $(KIT_OPENROAD) flow/kit/eco.tcl
	$(KIT_STAGE) unit-kit-final $(UNIT_KIT_BUILD) $(UNIT_KIT_BUILD)/6_final.odb \
	  $(UNIT_KIT_BUILD)/5_4_kit_eco.odb flow/kit/final.tcl flow/kit/settings.tcl \
	  -- $(UNIT_KIT_ENV) $(KIT_OPENROAD) flow/kit/final.tcl
	$(KIT_STAGE) unit-kit-gds $(UNIT_KIT_BUILD) $(UNIT_KIT_BUILD)/6_final.gds \
	  $(UNIT_KIT_BUILD)/6_final.def $(SLICE_KIT_BUILD)/6_final.gds $(UNIT_KIT_SLICE_LEF) flow/kit/gds.sh \
	  -- $(UNIT_KIT_ENV) flow/kit/gds.sh unit
	$(KIT_STAGE) unit-kit-views $(UNIT_KIT_BUILD) $(UNIT_KIT_VIEWS)/depth_unit.lef \
	  $(UNIT_KIT_BUILD)/6_final.odb $(UNIT_KIT_BUILD)/6_final.gds flow/kit/views.tcl flow/kit/settings.tcl \
	  flow/unit/depth_unit.sdc flow/unit/depth_unit_scan.sdc \
	  -- $(UNIT_KIT_ENV) $(KIT_OPENROAD) flow/kit/views.tcl
	for corner in $(KIT_CORNERS); do \
	  $(KIT_STAGE) unit-kit-views-$$corner $(UNIT_KIT_BUILD) $(UNIT_KIT_VIEWS)/depth_unit_$$corner.lib \
	    $(UNIT_KIT_BUILD)/6_final.odb $(UNIT_KIT_SLICE_FILES) $(KIT_FILES) flow/kit/timing_views.tcl \
	    flow/kit/settings.tcl flow/slice/view_inputs.tcl flow/unit/depth_unit.sdc \
	    -- $(UNIT_KIT_ENV) KIT_CORNER=$$corner $(KIT_OPENROAD) flow/kit/timing_views.tcl || exit 1; \
	done

# The changed-cell goal of the slice's ECO configuration on a bad input: the
# ECO's final database with every RVT cell swapped to LVT
SLICE_KIT_NEGATIVE := build/slice_kit_negative
.PHONY: slice-kit-goal-negative
slice-kit-goal-negative: slice-kit-eco
	mkdir -p $(SLICE_KIT_NEGATIVE)
	SOURCE_DB=$(SLICE_KIT_BUILD)/6_final.odb BAD_DB=$(SLICE_KIT_NEGATIVE)/6_final.odb \
	  $(KIT_OPENROAD) flow/kit/negative_swaps.tcl
	signoff run signoff/depth_slice_kit.toml -D eco=slice_kit_negative --only placement,frozen,goals \
	  --out $(SLICE_KIT_NEGATIVE)/signoff -j 2 -v > $(SLICE_KIT_NEGATIVE)/signoff.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR) +goals|changed_cells_pct' $(SLICE_KIT_NEGATIVE)/signoff.log
	if grep -qE '^FAIL +goals' $(SLICE_KIT_NEGATIVE)/signoff.log; then \
	  echo "slice-kit-goal-negative: the goal failed as it must"; \
	else echo "slice-kit-goal-negative: the goal did not fail on a bad input"; exit 1; fi
