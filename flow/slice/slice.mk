# depth_slice from synthesis to GDS and hand-off views, and its checks.
# Each stage restarts from the database of the stage before and runs again only
# when the content of its inputs or its command changes (flow/common/stage.sh).

SLICE_BUILD := build/slice
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/depth_slice.json"))["files"]))')
SLICE_OPENROAD := openroad -threads 6 -no_init -exit
SLICE_STAGE := flow/common/stage.sh
SLICE_COMMON := flow/common/platform.tcl flow/slice/settings.tcl flow/slice/depth_slice.sdc

.PHONY: slice-synth slice-floorplan slice-scan slice-global slice-stitch slice-place \
	slice-cts slice-route slice-eco slice-final slice-views \
	slice-check slice-check-negative slice-count-negative slice-early slice-image

slice-synth:
	$(SLICE_STAGE) slice-synth $(SLICE_BUILD) $(SLICE_BUILD)/1_synth.v \
	  $(SLICE_RTL) designs/depth_slice.json flow/slice/synth.sh flow/slice/synth.tcl flow/slice/config.mk \
	  flow/slice/depth_slice.sdc flow/slice/settings.tcl flow/common/cell_count.tcl \
	  signoff/depth_slice.limits.toml \
	  -- flow/slice/synth.sh $(SLICE_RTL)

slice-floorplan: slice-synth
	$(SLICE_STAGE) slice-floorplan $(SLICE_BUILD) $(SLICE_BUILD)/2_1_floorplan.odb \
	  $(SLICE_BUILD)/1_synth.v flow/slice/floorplan.tcl $(SLICE_COMMON) \
	  -- $(SLICE_OPENROAD) flow/slice/floorplan.tcl

slice-scan: slice-floorplan
	$(SLICE_STAGE) slice-scan $(SLICE_BUILD) $(SLICE_BUILD)/2_2_scan.odb \
	  $(SLICE_BUILD)/2_1_floorplan.odb flow/slice/scan.tcl flow/common/scan.tcl $(SLICE_COMMON) \
	  -- $(SLICE_OPENROAD) flow/slice/scan.tcl

slice-global: slice-scan
	$(SLICE_STAGE) slice-global $(SLICE_BUILD) $(SLICE_BUILD)/3_1_global.odb \
	  $(SLICE_BUILD)/2_2_scan.odb flow/slice/global.tcl $(SLICE_COMMON) \
	  -- $(SLICE_OPENROAD) flow/slice/global.tcl

slice-stitch: slice-global
	$(SLICE_STAGE) slice-stitch $(SLICE_BUILD) $(SLICE_BUILD)/3_2_stitch.odb \
	  $(SLICE_BUILD)/3_1_global.odb flow/slice/stitch.tcl flow/common/scan.tcl $(SLICE_COMMON) \
	  -- $(SLICE_OPENROAD) flow/slice/stitch.tcl

slice-place: slice-stitch
	$(SLICE_STAGE) slice-place $(SLICE_BUILD) $(SLICE_BUILD)/3_3_place.odb \
	  $(SLICE_BUILD)/3_2_stitch.odb flow/slice/place.tcl flow/common/cell_count.tcl $(SLICE_COMMON) \
	  -- $(SLICE_OPENROAD) flow/slice/place.tcl

SLICE_BACKEND := $(SLICE_COMMON) flow/slice/backend_settings.tcl

slice-cts: slice-place
	$(SLICE_STAGE) slice-cts $(SLICE_BUILD) $(SLICE_BUILD)/4_cts.odb \
	  $(SLICE_BUILD)/3_3_place.odb flow/slice/cts.tcl $(SLICE_BACKEND) \
	  -- $(SLICE_OPENROAD) flow/slice/cts.tcl

slice-route: slice-cts
	$(SLICE_STAGE) slice-route $(SLICE_BUILD) $(SLICE_BUILD)/5_1_grt.odb \
	  $(SLICE_BUILD)/4_cts.odb flow/slice/route.tcl $(SLICE_BACKEND) \
	  -- $(SLICE_OPENROAD) flow/slice/route.tcl
	$(SLICE_STAGE) slice-detail $(SLICE_BUILD) $(SLICE_BUILD)/5_2_route.odb \
	  $(SLICE_BUILD)/5_1_grt.odb flow/slice/detail_route.tcl $(SLICE_BACKEND) \
	  -- $(SLICE_OPENROAD) flow/slice/detail_route.tcl

# Setup repair on the routed slice by threshold-voltage swaps, which leave
# the wiring as it is
slice-eco: slice-route
	$(SLICE_STAGE) slice-eco $(SLICE_BUILD) $(SLICE_BUILD)/5_3_eco.odb \
	  $(SLICE_BUILD)/5_2_route.odb flow/slice/eco.tcl $(SLICE_BACKEND) \
	  -- $(SLICE_OPENROAD) flow/slice/eco.tcl

# The ECO's checks, each on a copy of the stage with one fault
.PHONY: slice-eco-negative
slice-eco-negative: slice-eco
	scripts/eco_negative/run.sh

slice-final: slice-eco
	$(SLICE_STAGE) slice-fill $(SLICE_BUILD) $(SLICE_BUILD)/6_final.odb \
	  $(SLICE_BUILD)/5_3_eco.odb flow/slice/final.tcl $(SLICE_BACKEND) \
	  -- $(SLICE_OPENROAD) flow/slice/final.tcl
	$(SLICE_STAGE) slice-gds $(SLICE_BUILD) $(SLICE_BUILD)/6_final.gds \
	  $(SLICE_BUILD)/6_final.def flow/slice/gds.sh \
	  -- flow/slice/gds.sh

# Hand-off views: abstract, netlist, SDC and GDS, then Liberty and SPEF with one
# corner a session
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_CORNERS := SS TT FF
slice-views: slice-final
	$(SLICE_STAGE) slice-views $(SLICE_BUILD) $(SLICE_VIEWS)/depth_slice.lef \
	  $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds flow/slice/views.tcl \
	  flow/slice/depth_slice_shift.sdc $(SLICE_BACKEND) \
	  -- $(SLICE_OPENROAD) flow/slice/views.tcl
	for corner in $(SLICE_VIEW_CORNERS); do \
	  SLICE_CORNER=$$corner $(SLICE_STAGE) slice-views-$$corner $(SLICE_BUILD) \
	    $(SLICE_VIEWS)/depth_slice_$$corner.lib \
	    $(SLICE_BUILD)/6_final.odb flow/slice/timing_views.tcl flow/slice/view_inputs.tcl $(SLICE_BACKEND) \
	    -- $(SLICE_OPENROAD) flow/slice/timing_views.tcl || exit 1; \
	done

# Floorplan and scan targets of the placed slice
slice-check: slice-place
	SETTINGS=flow/slice/settings.tcl FLOORPLAN_DB=$(SLICE_BUILD)/2_1_floorplan.odb \
	  PLACED_DB=$(SLICE_BUILD)/3_3_place.odb $(SLICE_OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed slice with one macro turned to face the edge
slice-check-negative: slice-place
	mkdir -p $(SLICE_BUILD)/negative
	SOURCE_DB=$(SLICE_BUILD)/3_3_place.odb BAD_DB=$(SLICE_BUILD)/negative/rotated_macro.odb \
	  $(SLICE_OPENROAD) flow/slice/rotate_macro.tcl
	if SETTINGS=flow/slice/settings.tcl FLOORPLAN_DB=$(SLICE_BUILD)/2_1_floorplan.odb \
	  PLACED_DB=$(SLICE_BUILD)/negative/rotated_macro.odb $(SLICE_OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "slice-check-negative: the check passed a rotated macro"; exit 1; \
	else echo "slice-check-negative: the check failed as it must"; fi

# The cell count must fail on a netlist whose cells are all SLVT
slice-count-negative: slice-synth
	mkdir -p $(SLICE_BUILD)/negative
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(SLICE_BUILD)/1_synth.v > $(SLICE_BUILD)/negative/all_slvt.v
	if tclsh flow/common/cell_count.tcl $(SLICE_BUILD)/negative/all_slvt.v depth_slice 1000000; then \
	  echo "slice-count-negative: the count passed an all-SLVT netlist"; exit 1; \
	else echo "slice-count-negative: the count failed as it must"; fi

# Constraints and taps of the placed slice
slice-early: slice-place
	signoff run signoff/depth_slice.toml --early $(SLICE_BUILD)/3_3_place.odb \
	  --out $(SLICE_BUILD)/signoff_early -j 6

slice-image: slice-place
	$(PYTHON_EXE) flow/common/layout_image.py $(SLICE_BUILD)/3_3_place.def \
	  $(SLICE_BUILD)/reports/3_3_place.png $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
