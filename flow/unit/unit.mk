# depth_unit from synthesis to GDS, the slice's views for it, and its checks.
# Each stage restarts from the database of the stage before and runs again only
# when the content of its inputs or its command changes (flow/common/stage.sh).

UNIT_BUILD := build/unit
UNIT_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Every stage runs on the six threads that views.tcl sets, whatever the flag
# says; results repeat only at the same count. The flag stays at the value
# that built the layout in the README, since it is part of each stage's stamp.
UNIT_OPENROAD := openroad -threads 4 -no_init -exit
# Detailed routing, the longest stage, and the ECO's route take
# UNIT_DETAIL_THREADS threads: ten, which leave room for the slice's views
# and ECO beside them in make signoff
UNIT_DETAIL_OPENROAD := openroad -threads 10 -no_init -exit
export UNIT_DETAIL_THREADS ?= 10
UNIT_STAGE := flow/common/stage.sh
UNIT_COMMON := flow/common/platform.tcl flow/unit/settings.tcl flow/unit/views.tcl \
	flow/unit/depth_unit.sdc flow/unit/depth_unit_scan.sdc

# The slice enters as a hardened block, by the abstract and timing views written
# from its placed database. UNIT_SLICE_VIEW=cts takes views written from its
# clock-tree database with propagated clocks, UNIT_SLICE_VIEW=final the views
# that the slice's own flow writes from its final database, and
# UNIT_SLICE_VIEW=outline the planned outline, a LEF with no timing, which
# serves only to work on the scripts before the slice's database exists.
SLICE_PLACED ?= build/slice/3_3_place.odb
SLICE_CTS ?= build/slice/4_cts.odb
SLICE_FINAL_VIEWS ?= build/slice/views
UNIT_SLICE_VIEW ?= placed
UNIT_SLICE_CORNERS := SS TT FF
ifeq ($(UNIT_SLICE_VIEW),outline)
UNIT_SLICE_LEF := $(UNIT_BUILD)/depth_slice_outline.lef
UNIT_SLICE_TARGET := unit-outline
UNIT_SLICE_FILES := $(UNIT_SLICE_LEF)
else ifeq ($(UNIT_SLICE_VIEW),cts)
UNIT_SLICE_LEF := $(UNIT_BUILD)/slice_cts/depth_slice.lef
UNIT_SLICE_TARGET := unit-slice-cts-views
UNIT_SLICE_FILES := $(UNIT_SLICE_LEF) $(foreach corner,$(UNIT_SLICE_CORNERS),$(UNIT_BUILD)/slice_cts/depth_slice_$(corner).lib)
else ifeq ($(UNIT_SLICE_VIEW),final)
UNIT_SLICE_LEF := $(SLICE_FINAL_VIEWS)/depth_slice.lef
UNIT_SLICE_TARGET :=
UNIT_SLICE_FILES := $(UNIT_SLICE_LEF) $(foreach corner,$(UNIT_SLICE_CORNERS),$(SLICE_FINAL_VIEWS)/depth_slice_$(corner).lib)
else
UNIT_SLICE_LEF := $(UNIT_BUILD)/slice/depth_slice.lef
UNIT_SLICE_TARGET := unit-slice-views
UNIT_SLICE_FILES := $(UNIT_SLICE_LEF) $(foreach corner,$(UNIT_SLICE_CORNERS),$(UNIT_BUILD)/slice/depth_slice_$(corner).lib)
endif
export UNIT_SLICE_LEF

.PHONY: unit-outline unit-slice-views unit-slice-cts-views unit-synth unit-floorplan unit-global unit-stitch \
	unit-place unit-image unit-design unit-early-synth unit-early unit-check unit-check-negative unit-congestion \
	ci-unit-synth ci-unit-early ci-unit-function

unit-outline:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON_EXE) flow/unit/slice_outline_lef.py --output $(UNIT_BUILD)/depth_slice_outline.lef

# One session a corner, from the slice's SDC without its driving cell
UNIT_SLICE_PREREQUISITE ?= slice-place
unit-slice-views: $(UNIT_SLICE_PREREQUISITE)
	for corner in $(UNIT_SLICE_CORNERS); do \
	  SLICE_CORNER=$$corner SLICE_VIEW_SOURCE=$(SLICE_PLACED) SLICE_VIEW_DIR=$(UNIT_BUILD)/slice SLICE_VIEW_CLOCKS=ideal \
	  $(UNIT_STAGE) unit-slice-view-$$corner $(UNIT_BUILD) $(UNIT_BUILD)/slice/depth_slice_$$corner.lib \
	    $(SLICE_PLACED) flow/unit/slice_views.tcl flow/slice/view_inputs.tcl flow/slice/depth_slice.sdc flow/common/platform.tcl \
	    -- $(UNIT_OPENROAD) flow/unit/slice_views.tcl || exit 1; \
	done
	test -f $(UNIT_BUILD)/slice/depth_slice.lef

# The same from the slice's clock-tree database, with propagated clocks
UNIT_SLICE_CTS_PREREQUISITE ?= slice-cts
unit-slice-cts-views: $(UNIT_SLICE_CTS_PREREQUISITE)
	for corner in $(UNIT_SLICE_CORNERS); do \
	  SLICE_CORNER=$$corner SLICE_VIEW_SOURCE=$(SLICE_CTS) SLICE_VIEW_DIR=$(UNIT_BUILD)/slice_cts SLICE_VIEW_CLOCKS=propagated \
	  $(UNIT_STAGE) unit-slice-cts-view-$$corner $(UNIT_BUILD) $(UNIT_BUILD)/slice_cts/depth_slice_$$corner.lib \
	    $(SLICE_CTS) flow/unit/slice_views.tcl flow/slice/view_inputs.tcl flow/slice/depth_slice.sdc flow/common/platform.tcl \
	    -- $(UNIT_OPENROAD) flow/unit/slice_views.tcl || exit 1; \
	done
	test -f $(UNIT_BUILD)/slice_cts/depth_slice.lef

unit-synth:
	$(UNIT_STAGE) unit-synth $(UNIT_BUILD) $(UNIT_BUILD)/1_synth.v \
	  $(UNIT_RTL) design.json flow/unit/synth.sh flow/unit/synth.tcl flow/unit/config.mk \
	  flow/common/cell_count.tcl signoff/depth_unit.limits.toml \
	  -- flow/unit/synth.sh $(UNIT_RTL)

unit-floorplan: unit-synth $(UNIT_SLICE_TARGET)
	$(UNIT_STAGE) unit-floorplan $(UNIT_BUILD) $(UNIT_BUILD)/2_floorplan.odb \
	  $(UNIT_BUILD)/1_synth.v $(UNIT_SLICE_FILES) flow/unit/floorplan.tcl flow/unit/pdn.tcl \
	  flow/unit/scan.tcl flow/common/scan.tcl $(UNIT_COMMON) \
	  -- $(UNIT_OPENROAD) flow/unit/floorplan.tcl

unit-global: unit-floorplan
	$(UNIT_STAGE) unit-global $(UNIT_BUILD) $(UNIT_BUILD)/3_1_global.odb \
	  $(UNIT_BUILD)/2_floorplan.odb $(UNIT_SLICE_FILES) flow/unit/global.tcl $(UNIT_COMMON) \
	  -- $(UNIT_OPENROAD) flow/unit/global.tcl

unit-stitch: unit-global
	$(UNIT_STAGE) unit-stitch $(UNIT_BUILD) $(UNIT_BUILD)/3_2_stitch.odb \
	  $(UNIT_BUILD)/3_1_global.odb flow/unit/stitch.tcl flow/unit/scan.tcl flow/common/scan.tcl $(UNIT_COMMON) \
	  -- $(UNIT_OPENROAD) flow/unit/stitch.tcl

unit-place: unit-stitch
	$(UNIT_STAGE) unit-place $(UNIT_BUILD) $(UNIT_BUILD)/3_3_place.odb \
	  $(UNIT_BUILD)/3_2_stitch.odb $(UNIT_SLICE_FILES) flow/unit/place.tcl $(UNIT_COMMON) \
	  -- $(UNIT_OPENROAD) flow/unit/place.tcl

# Placement picture of the top: slices, mapping cache, logic, buffers and taps
UNIT_PICTURE_LEFS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(UNIT_SLICE_LEF)
unit-image: unit-place
	$(PYTHON_EXE) flow/unit/picture.py --def $(UNIT_BUILD)/3_3_place.def \
	  $(foreach lef,$(UNIT_PICTURE_LEFS),--lef $(lef)) --output $(UNIT_BUILD)/reports/3_3_place.png

# Sign-off's lock and design checks, and its early checks of the constraints
unit-design:
	signoff run signoff/depth_unit.toml --only lock,design --out $(UNIT_BUILD)/signoff_design

unit-early-synth: unit-synth
	signoff run signoff/depth_unit.toml --early $(UNIT_BUILD)/1_synth.v \
	  --out $(UNIT_BUILD)/signoff_early_synth -j 4

unit-early: unit-place
	signoff run signoff/depth_unit.toml --early $(UNIT_BUILD)/3_3_place.odb \
	  --out $(UNIT_BUILD)/signoff_early -j 4

# Continuous integration: the top is synthesized and its constraints held to
# the limits on the netlist, with the views of the slice that CI has placed
ci-unit-synth: unit-synth
ci-unit-early: unit-slice-views unit-early-synth
ci-unit-function:
	signoff run signoff/depth_unit.toml --only lock,design,bench --out $(UNIT_BUILD)/signoff_function -j 4

# Floorplan and scan targets of the placed top
unit-check: unit-place
	PLACED_DB=$(UNIT_BUILD)/3_3_place.odb $(UNIT_OPENROAD) flow/unit/check_floorplan.tcl

# The check must fail on a placed top whose far row is lifted by 2 um, which
# widens the channel between the rows past 12 um, and on one whose slice scan
# pin stands away from its slice
unit-check-negative: unit-place
	mkdir -p $(UNIT_BUILD)/negative
	SOURCE_DB=$(UNIT_BUILD)/3_3_place.odb BAD_DB=$(UNIT_BUILD)/negative/lifted_row.odb \
	  $(UNIT_OPENROAD) flow/unit/lift_far_row.tcl
	if PLACED_DB=$(UNIT_BUILD)/negative/lifted_row.odb $(UNIT_OPENROAD) flow/unit/check_floorplan.tcl; then \
	  echo "unit-check-negative: the check passed a 14 um channel"; exit 1; \
	else echo "unit-check-negative: the check failed as it must"; fi
	SOURCE_DB=$(UNIT_BUILD)/3_3_place.odb BAD_DB=$(UNIT_BUILD)/negative/moved_scan_pin.odb \
	  $(UNIT_OPENROAD) flow/unit/move_scan_pin.tcl
	if PLACED_DB=$(UNIT_BUILD)/negative/moved_scan_pin.odb $(UNIT_OPENROAD) flow/unit/check_floorplan.tcl; then \
	  echo "unit-check-negative: the check passed a scan pin away from its slice"; exit 1; \
	else echo "unit-check-negative: the check failed as it must"; fi

# Global route of the placed top, for its congestion, and maps of the nets
# that it puts on M5 and M7
# Slew at every slice input on the route stage's global route
.PHONY: unit-slice-input-slew
unit-slice-input-slew: unit-route
	$(UNIT_STAGE) unit-slice-input-slew $(UNIT_BUILD) $(UNIT_BUILD)/reports/5_1_slice_input_slew.txt \
	  $(UNIT_BUILD)/5_1_grt.odb $(UNIT_CORNER_VIEWS) flow/unit/slice_input_slew.tcl flow/slice/view_inputs.tcl $(UNIT_BACKEND) \
	  -- $(UNIT_OPENROAD) flow/unit/slice_input_slew.tcl

unit-congestion: unit-place
	$(UNIT_STAGE) unit-congestion $(UNIT_BUILD) $(UNIT_BUILD)/3_4_route.guide \
	  $(UNIT_BUILD)/3_3_place.odb flow/unit/congestion.tcl $(UNIT_COMMON) flow/unit/backend_settings.tcl \
	  -- $(UNIT_OPENROAD) flow/unit/congestion.tcl
	for layer in M5 M7; do \
	  $(PYTHON_EXE) flow/unit/guide_map.py --guide $(UNIT_BUILD)/3_4_route.guide --def $(UNIT_BUILD)/3_3_place.def \
	    --slice-lef $(UNIT_SLICE_LEF) --layer $$layer --bin 1 --output $(UNIT_BUILD)/reports/3_4_guides_$$layer.png || exit 1; \
	done

# Clock trees, routing and GDS. The slice's GDS comes from its own flow;
# UNIT_SLICE_GDS=none streams the top with empty slices.
UNIT_SLICE_GDS ?= build/slice/6_final.gds
UNIT_BACKEND := $(UNIT_COMMON) flow/unit/backend_settings.tcl flow/unit/clock_report.tcl
UNIT_CORNER_VIEWS := $(UNIT_SLICE_LEF) $(foreach corner,SS FF,$(dir $(UNIT_SLICE_LEF))depth_slice_$(corner).lib)

.PHONY: unit-cts unit-route unit-final

unit-cts: unit-place
	$(UNIT_STAGE) unit-cts $(UNIT_BUILD) $(UNIT_BUILD)/4_cts.odb \
	  $(UNIT_BUILD)/3_3_place.odb $(UNIT_CORNER_VIEWS) flow/unit/cts.tcl $(UNIT_BACKEND) \
	  -- $(UNIT_OPENROAD) flow/unit/cts.tcl

# Global route (with repair) and detailed route are stages of their own, so
# that a detailed route restarts from the saved global route
unit-route: unit-cts
	$(UNIT_STAGE) unit-route $(UNIT_BUILD) $(UNIT_BUILD)/5_1_grt.odb \
	  $(UNIT_BUILD)/4_cts.odb $(UNIT_CORNER_VIEWS) flow/unit/route.tcl flow/unit/routed_clock.tcl $(UNIT_BACKEND) \
	  -- $(UNIT_OPENROAD) flow/unit/route.tcl
	$(UNIT_STAGE) unit-detail $(UNIT_BUILD) $(UNIT_BUILD)/5_2_route.odb \
	  $(UNIT_BUILD)/5_1_grt.odb $(UNIT_CORNER_VIEWS) flow/unit/detail_route.tcl $(UNIT_BACKEND) \
	  -- $(UNIT_DETAIL_OPENROAD) flow/unit/detail_route.tcl

# ECO on the routed database: threshold-voltage swaps for setup and hold,
# then buffers for slew, load and hold, judged on the slice's final views
.PHONY: unit-eco
UNIT_ECO_VIEWS = $(UNIT_VIEW_SLICE_LEF) $(foreach corner,SS FF,$(SLICE_FINAL_VIEWS)/depth_slice_$(corner).lib)
UNIT_ECO_SCRIPTS = flow/unit/eco.tcl flow/unit/eco_procs.tcl flow/unit/eco_settings.tcl
unit-eco: unit-route
	UNIT_SLICE_LEF=$(UNIT_VIEW_SLICE_LEF) $(UNIT_STAGE) unit-eco-repair $(UNIT_BUILD) $(UNIT_BUILD)/5_3_eco_repair.odb \
	  $(UNIT_BUILD)/5_2_route.odb $(UNIT_ECO_VIEWS) $(UNIT_ECO_SCRIPTS) $(UNIT_BACKEND) \
	  -- $(UNIT_OPENROAD) flow/unit/eco.tcl
	UNIT_SLICE_LEF=$(UNIT_VIEW_SLICE_LEF) $(UNIT_STAGE) unit-eco-route $(UNIT_BUILD) $(UNIT_BUILD)/5_3_eco.odb \
	  $(UNIT_BUILD)/5_3_eco_repair.odb $(UNIT_ECO_VIEWS) $(UNIT_ECO_SCRIPTS) flow/unit/eco_route.tcl $(UNIT_BACKEND) \
	  -- $(UNIT_OPENROAD) flow/unit/eco_route.tcl

# Each check of the ECO's swap rounds on a copy of the stage with one fault
# Pin access of the ECO's repaired database (or UNIT_PIN_ACCESS_DB), as a
# report beside the ECO's route (flow/unit/pin_access_report.tcl)
.PHONY: unit-pin-access-report
unit-pin-access-report:
	UNIT_SLICE_LEF=$(UNIT_VIEW_SLICE_LEF) $(UNIT_OPENROAD) flow/unit/pin_access_report.tcl

.PHONY: unit-eco-negative
unit-eco-negative: unit-eco
	scripts/eco_negative/unit.sh

unit-final: unit-eco
	$(UNIT_STAGE) unit-fill $(UNIT_BUILD) $(UNIT_BUILD)/6_final.odb \
	  $(UNIT_BUILD)/5_3_eco.odb $(UNIT_SLICE_LEF) flow/unit/final.tcl $(UNIT_BACKEND) \
	  -- $(UNIT_OPENROAD) flow/unit/final.tcl
	$(UNIT_STAGE) unit-gds $(UNIT_BUILD) $(UNIT_BUILD)/6_final.gds \
	  $(UNIT_BUILD)/6_final.def $(filter-out none,$(UNIT_SLICE_GDS)) $(UNIT_SLICE_LEF) flow/unit/gds.sh \
	  -- flow/unit/gds.sh $(UNIT_SLICE_GDS)
