# Scan shift simulation of each level and four-state simulation of the top.
# The netlists are the placed ones by default. For the final ones, give
# SCAN_SLICE_NETLIST=build/slice/views/depth_slice.v and
# SCAN_UNIT_DATABASE=build/unit/6_final.odb, or sign-off's layout/final.v of
# each level as SCAN_SLICE_NETLIST and SCAN_UNIT_NETLIST.

CHECKS_BUILD := build/checks
SCAN_SLICE_NETLIST ?= build/slice/3_3_place.v
SCAN_UNIT_DATABASE ?= build/unit/3_3_place.odb
SCAN_UNIT_NETLIST ?= $(CHECKS_BUILD)/scan_unit/$(notdir $(basename $(SCAN_UNIT_DATABASE))).v
SCAN_SLICE_DIR ?= $(CHECKS_BUILD)/scan_slice
SCAN_UNIT_DIR ?= $(CHECKS_BUILD)/scan_unit

FOUR_STATE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_DIR ?= $(CHECKS_BUILD)/four_state
CHECKS_MACRO_MODELS := models/fakeram7_64x256.sv models/fakeram7_64x28.sv

.PHONY: scan-shift-slice scan-shift-unit scan-shift-slice-negative scan-shift-unit-negative \
	four-state four-state-negative

# Directory, top, chains, netlists, defines, verdicts: cell models from the
# kit's Liberty files, then the shift through every chain in Icarus
define scan_shift
	mkdir -p $(1)
	for netlist in $(4); do test -s $$netlist || { echo "FAIL scan shift: no netlist $$netlist"; exit 1; }; done
	NETLISTS="$(4)" MODELS=$(1)/cells.v yosys -q -l $(1)/cells.log -c scripts/scan_shift/cell_models.tcl \
	  || { echo "FAIL scan shift: no cell models (see $(1)/cells.log)"; exit 1; }
	tclsh scripts/scan_shift/count_flops.tcl $(2) $(4) > $(1)/flops.txt \
	  || { echo "FAIL scan shift: no scan flop count for $(2)"; exit 1; }
	iverilog -g2012 $(5) -Iscripts/four_state -DCHAINS=$(3) -DLIMIT=$$(( $$(cat $(1)/flops.txt) + 300 )) \
	  -o $(1)/scan_shift.vvp -s scan_shift_tb $(1)/cells.v $(CHECKS_MACRO_MODELS) $(4) scripts/scan_shift/scan_shift_tb.v \
	  || { echo "FAIL scan shift: the netlist does not compile"; exit 1; }
	vvp -n $(1)/scan_shift.vvp +flops=$$(cat $(1)/flops.txt) | tee $(1)/scan_shift.log
	for verdict in $(6); do grep -q "^PASS $$verdict" $(1)/scan_shift.log || { grep -q '^FAIL' $(1)/scan_shift.log \
	  || echo "FAIL $$verdict: the simulation ended without a verdict"; exit 1; }; done
endef

scan-shift-slice:
	$(call scan_shift,$(SCAN_SLICE_DIR),depth_slice,2,$(SCAN_SLICE_NETLIST),,"scan shift")

# The flow of the top writes no netlist, so it is written from the database.
# The slices inside the top take the slice netlist. After the shift the top
# leaves scan, is reset and runs the four-state run's traffic.
$(CHECKS_BUILD)/scan_unit/$(notdir $(basename $(SCAN_UNIT_DATABASE))).v: $(SCAN_UNIT_DATABASE) scripts/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ openroad -threads 1 -no_init -exit scripts/scan_shift/write_netlist.tcl \
	  || { echo "FAIL scan shift: no netlist from $<"; rm -f $@; exit 1; }

scan-shift-unit: $(SCAN_UNIT_NETLIST)
	$(call scan_shift,$(SCAN_UNIT_DIR),depth_unit,24,$(SCAN_UNIT_NETLIST) $(SCAN_SLICE_NETLIST),-DUNIT,"scan shift" "scan exit")

# The shift must fail on a slice netlist with one chain broken
scan-shift-slice-negative:
	mkdir -p $(CHECKS_BUILD)/scan_slice_negative
	rm -f $(CHECKS_BUILD)/scan_slice_negative/scan_shift.log
	tclsh scripts/scan_shift/break_chain.tcl $(SCAN_SLICE_NETLIST) $(CHECKS_BUILD)/scan_slice_negative/depth_slice.v
	if $(MAKE) --no-print-directory scan-shift-slice SCAN_SLICE_DIR=$(CHECKS_BUILD)/scan_slice_negative \
	  SCAN_SLICE_NETLIST=$(CHECKS_BUILD)/scan_slice_negative/depth_slice.v; then \
	  echo "scan-shift-slice-negative: the shift passed a broken chain"; exit 1; fi
	grep -q '^FAIL scan shift' $(CHECKS_BUILD)/scan_slice_negative/scan_shift.log
	@echo "scan-shift-slice-negative: the shift failed as it must"

# Leaving scan must fail on a top netlist whose gclk logic is never reset, so
# that it keeps what the shift left in it
scan-shift-unit-negative: $(SCAN_UNIT_NETLIST)
	mkdir -p $(CHECKS_BUILD)/scan_unit_negative
	rm -f $(CHECKS_BUILD)/scan_unit_negative/scan_shift.log
	tclsh scripts/scan_shift/hold_out_of_reset.tcl $(SCAN_UNIT_NETLIST) \
	  $(CHECKS_BUILD)/scan_unit_negative/depth_unit.v gclk_reset_n_sync
	if $(MAKE) --no-print-directory scan-shift-unit SCAN_UNIT_DIR=$(CHECKS_BUILD)/scan_unit_negative \
	  SCAN_UNIT_NETLIST=$(CHECKS_BUILD)/scan_unit_negative/depth_unit.v; then \
	  echo "scan-shift-unit-negative: leaving scan passed with the gclk reset cut"; exit 1; fi
	grep -q '^FAIL scan exit' $(CHECKS_BUILD)/scan_unit_negative/scan_shift.log
	@echo "scan-shift-unit-negative: leaving scan failed as it must"

# The RTL as Yosys reads it, in Icarus from an unknown start
four-state:
	mkdir -p $(FOUR_STATE_DIR)
	RTL="$(FOUR_STATE_RTL) $(CHECKS_MACRO_MODELS)" OUTPUT=$(FOUR_STATE_DIR)/depth_unit.v \
	  yosys -q -l $(FOUR_STATE_DIR)/elaborate.log -c scripts/four_state/elaborate.tcl \
	  || { echo "FAIL four-state: Yosys cannot read the RTL (see $(FOUR_STATE_DIR)/elaborate.log)"; exit 1; }
	iverilog -g2012 -Iscripts/four_state -o $(FOUR_STATE_DIR)/four_state.vvp -s four_state_tb \
	  $(FOUR_STATE_DIR)/depth_unit.v scripts/four_state/four_state_tb.sv \
	  || { echo "FAIL four-state: the testbench does not compile"; exit 1; }
	vvp -n $(FOUR_STATE_DIR)/four_state.vvp | tee $(FOUR_STATE_DIR)/four_state.log
	grep -q '^PASS four-state' $(FOUR_STATE_DIR)/four_state.log || { grep -q '^FAIL' $(FOUR_STATE_DIR)/four_state.log \
	  || echo "FAIL four-state: the simulation ended without a verdict"; exit 1; }

# The run must fail on an RTL copy whose distributor leaves tile_open out of its reset
FOUR_STATE_BAD := $(CHECKS_BUILD)/four_state_negative/rtl/quad_distributor.sv
four-state-negative:
	rm -f $(CHECKS_BUILD)/four_state_negative/four_state.log
	tclsh scripts/four_state/drop_reset.tcl rtl/quad_distributor.sv $(FOUR_STATE_BAD) tile_open
	if $(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(CHECKS_BUILD)/four_state_negative \
	  FOUR_STATE_RTL="$(subst rtl/quad_distributor.sv,$(FOUR_STATE_BAD),$(FOUR_STATE_RTL))"; then \
	  echo "four-state-negative: the run passed a control flop without reset"; exit 1; fi
	grep -q '^FAIL four-state' $(CHECKS_BUILD)/four_state_negative/four_state.log
	@echo "four-state-negative: the run failed as it must"

# The flush word from the columns' own choice flops against the column
# multiplexer of commit 84ae9a4, proved by k-induction in SBY on the two
# versions of spill_flush and flush_column_select. It needs the repository's
# history for the old modules.
FLUSH_PROOF_BASE := 84ae9a4
FLUSH_PROOF_DIR ?= $(CHECKS_BUILD)/flush_select_proof
FLUSH_PROOF_COLUMN ?= rtl/flush_column_select.sv
.PHONY: flush-select-proof flush-select-proof-negative

flush-select-proof:
	rm -rf $(FLUSH_PROOF_DIR)
	mkdir -p $(FLUSH_PROOF_DIR)/rtl
	git show $(FLUSH_PROOF_BASE):rtl/spill/spill_flush.sv | sed 's/^module spill_flush /module spill_flush_before /' \
	  > $(FLUSH_PROOF_DIR)/rtl/spill_flush_before.sv
	git show $(FLUSH_PROOF_BASE):rtl/flush_column_select.sv \
	  | sed 's/^module flush_column_select /module flush_column_select_before /' \
	  > $(FLUSH_PROOF_DIR)/rtl/flush_column_select_before.sv
	grep -q '^module spill_flush_before ' $(FLUSH_PROOF_DIR)/rtl/spill_flush_before.sv \
	  && grep -q '^module flush_column_select_before ' $(FLUSH_PROOF_DIR)/rtl/flush_column_select_before.sv \
	  || { echo "FAIL flush-select-proof: no modules of $(FLUSH_PROOF_BASE)"; exit 1; }
	cp rtl/spill/spill_flush.sv $(FLUSH_PROOF_DIR)/rtl/
	cp $(FLUSH_PROOF_COLUMN) $(FLUSH_PROOF_DIR)/rtl/flush_column_select.sv
	cp scripts/flush_select_proof/flush_select_equivalence.sv scripts/flush_select_proof/flush_select_equivalence.sby \
	  $(FLUSH_PROOF_DIR)/
	(cd $(FLUSH_PROOF_DIR) && timeout 1200 sby -f flush_select_equivalence.sby > sby.log 2>&1); \
	  grep -E 'summary|DONE' $(FLUSH_PROOF_DIR)/sby.log
	grep -q 'flush_select_equivalence_prove\] DONE (PASS' $(FLUSH_PROOF_DIR)/sby.log \
	  && grep -q 'flush_select_equivalence_cover\] DONE (PASS' $(FLUSH_PROOF_DIR)/sby.log \
	  || { echo "FAIL flush-select-proof (see $(FLUSH_PROOF_DIR)/sby.log)"; exit 1; }
	@echo "PASS flush-select-proof"

# The proof must fail on a column whose choice flop loads in every cycle
FLUSH_PROOF_BAD := $(CHECKS_BUILD)/flush_select_proof_negative_rtl/flush_column_select.sv
flush-select-proof-negative:
	mkdir -p $(dir $(FLUSH_PROOF_BAD))
	sed "s/if (choice_load) begin/if (1'b1) begin/" rtl/flush_column_select.sv > $(FLUSH_PROOF_BAD)
	! cmp -s rtl/flush_column_select.sv $(FLUSH_PROOF_BAD) \
	  || { echo "flush-select-proof-negative: the fault was not put in"; exit 1; }
	if $(MAKE) --no-print-directory flush-select-proof FLUSH_PROOF_DIR=$(CHECKS_BUILD)/flush_select_proof_negative \
	  FLUSH_PROOF_COLUMN=$(FLUSH_PROOF_BAD); then \
	  echo "flush-select-proof-negative: the proof passed a wrong column choice"; exit 1; fi
	grep -q 'flush_select_equivalence_prove\] DONE (FAIL' $(CHECKS_BUILD)/flush_select_proof_negative/sby.log
	@echo "flush-select-proof-negative: the proof failed as it must"
