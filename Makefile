# Dholak-ZTU tile depth/stencil unit: build, checks and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

SIGNOFF_CORES ?= 4

include flow/slice/slice.mk
include flow/unit/unit.mk
include flow/kit/kit.mk
include model/model.mk
include scripts/checks.mk
include scripts/targets.mk

.PHONY: help ci ci-slice-place ci-slice-early ci-slice-floorplan ci-slice-signoff ci-unit-signoff \
	ci-unit-coverage ci-slice-coverage

help:
	@echo "make ci            continuous-integration checks (the README's test command)"
	@echo "make slice-place   depth_slice from synthesis to global placement"
	@echo "make unit-place    depth_unit from synthesis to global placement"
	@echo "make model         Murphi models of the spill protocol and the read-modify-write pipeline"
	@echo "make signoff       both levels from a clean checkout to GDS, sign-off and the own checks"
	@echo "make handoff       GDS, abstracts, timing models, netlists, SPEF and SDC of both levels, base and kit ECO"
	@echo "make kit-update    the late kit update (ban list, extraction rules, layer RC) in build/kit"
	@echo "make slice-kit-eco the kit update taken by ECO on the slice's routed database (unit-kit-eco: the top's)"

# Continuous integration
ci:
	scripts/ci_steps.sh

ci-slice-place: slice-place

ci-slice-early: slice-early

ci-slice-floorplan: slice-check slice-check-negative

# The bench passes at both levels, so its mutants run with it
ci-slice-signoff:
	signoff run signoff/depth_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/ci/slice_signoff

ci-unit-signoff:
	signoff run signoff/depth_unit.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/ci/unit_signoff

# Line and branch coverage over every bench run, from RTL freeze on
ci-unit-coverage:
	signoff run signoff/depth_unit.toml --only coverage -j 3 --out build/ci/unit_coverage

ci-slice-coverage:
	signoff run signoff/depth_slice.toml --only coverage -j 3 --out build/ci/slice_coverage

# Layout pictures for the documents, from the placed databases
.PHONY: doc-images
doc-images: slice-image unit-image
	mkdir -p doc/images
	convert build/slice/reports/3_3_place.png -filter point -resize 800x -colors 32 PNG8:doc/images/depth_slice_placed.png
	convert build/unit/reports/3_3_place.png -filter point -resize 800x -colors 32 PNG8:doc/images/depth_unit_placed.png

# Picture of the routed slice, from its final database
.PHONY: doc-image-slice-routed
doc-image-slice-routed: slice-final
	mkdir -p doc/images $(SLICE_BUILD)/reports
	$(PYTHON_EXE) flow/common/routed_image.py $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/reports/6_final.png M6 \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
	convert $(SLICE_BUILD)/reports/6_final.png -resize 800x -colors 64 PNG8:doc/images/depth_slice_routed.png

# Picture of the routed top, from its final database
.PHONY: doc-image-unit-routed
doc-image-unit-routed: unit-final
	mkdir -p doc/images $(UNIT_BUILD)/reports
	$(PYTHON_EXE) flow/common/routed_image.py $(UNIT_BUILD)/6_final.def $(UNIT_BUILD)/reports/6_final.png M7 \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(UNIT_SLICE_LEF)
	convert $(UNIT_BUILD)/reports/6_final.png -resize 800x -colors 64 PNG8:doc/images/depth_unit_routed.png

# Hand-off views of the top: abstract, netlist, SDC and GDS, then Liberty and
# SPEF with one corner a session. They read the slice's final views, whichever
# views the top was built on.
UNIT_VIEWS := $(UNIT_BUILD)/views
UNIT_VIEW_CORNERS := SS TT FF
UNIT_VIEW_SLICE_LEF := $(SLICE_FINAL_VIEWS)/depth_slice.lef
.PHONY: unit-views handoff signoff
unit-views: unit-final
	UNIT_SLICE_LEF=$(UNIT_VIEW_SLICE_LEF) $(UNIT_STAGE) unit-views $(UNIT_BUILD) $(UNIT_VIEWS)/depth_unit.lef \
	  $(UNIT_BUILD)/6_final.odb $(UNIT_BUILD)/6_final.gds $(UNIT_VIEW_SLICE_LEF) flow/handoff/unit_views.tcl $(UNIT_COMMON) \
	  -- $(UNIT_OPENROAD) flow/handoff/unit_views.tcl
	for corner in $(UNIT_VIEW_CORNERS); do \
	  UNIT_CORNER=$$corner UNIT_SLICE_LEF=$(UNIT_VIEW_SLICE_LEF) $(UNIT_STAGE) unit-views-$$corner $(UNIT_BUILD) \
	    $(UNIT_VIEWS)/depth_unit_$$corner.lib $(UNIT_BUILD)/6_final.odb $(UNIT_VIEW_SLICE_LEF) \
	    $(SLICE_FINAL_VIEWS)/depth_slice_$$corner.lib flow/handoff/unit_timing.tcl flow/slice/view_inputs.tcl $(UNIT_COMMON) \
	    -- $(UNIT_OPENROAD) flow/handoff/unit_timing.tcl || exit 1; \
	done

# Both levels' views in one folder each, for shader-core integration: the
# base's and those after the kit-update ECO, with the update's ban list
handoff: slice-views unit-views slice-kit-eco unit-kit-eco
	rm -rf build/handoff
	mkdir -p build/handoff
	cp -r $(SLICE_VIEWS) build/handoff/depth_slice
	cp -r $(UNIT_VIEWS) build/handoff/depth_unit
	cp -r $(SLICE_KIT_VIEWS) build/handoff/depth_slice_kit
	cp -r $(UNIT_KIT_VIEWS) build/handoff/depth_unit_kit
	cp $(KIT_DIR)/banned_cells.txt build/handoff/
	ls -l build/handoff build/handoff/*

# Both levels from a clean checkout to GDS, the whole sign-off of each, and
# the project's own checks on the final views. It runs every step even when
# one fails, and fails at the end if any did (scripts/signoff_steps.sh).
signoff:
	scripts/signoff_steps.sh
