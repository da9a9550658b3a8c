# Bingley-MSTG block

.PHONY: all synth floorplan pdn scan place report ci-flow check-floorplan check-floorplan-case early

all: place

# A stage that fails leaves no database behind, so that the next make runs it again
.DELETE_ON_ERROR:

include flow/flow.mk
include flow/backend.mk
include flow/base.mk
include flow/drc.mk
include flow/handoff.mk
include flow/compare.mk
include tests/tests.mk
include tests/names.mk
include tests/revision.mk
-include tests/own.mk
include tests/slew.mk
include tests/prove.mk
include flow/revision_trial.mk
include flow/analysis.mk
include tests/atpg.mk
include tests/pattern_sim.mk
include tests/bench_cases.mk

# Physical flow
synth: $(FLOW_OUT)/synth/mstg.v
floorplan: $(FLOW_OUT)/1_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
scan: $(FLOW_OUT)/3_scan.odb
place: $(FLOW_OUT)/5_place.odb
report: $(FLOW_OUT)/reports/place_timing.rpt

# Sign-off's constraint and tap check on the globally placed database
early: $(FLOW_OUT)/4_global_place.odb
	signoff run signoff/mstg.toml --early $< --out $(FLOW_OUT)/early

check-floorplan: $(FLOW_OUT)/4_global_place.odb
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(FLOW_OUT)/logs/check_floorplan.log 2>&1 \
	  || { tail -30 $(FLOW_OUT)/logs/check_floorplan.log; exit 1; }
	@grep -E "^check_floorplan" $(FLOW_OUT)/logs/check_floorplan.log

# The floorplan check must fail on the planted bad floorplan of tests/cases
check-floorplan-case: $(FLOW_OUT)/4_global_place.odb
	@mkdir -p $(FLOW_OUT)/logs
	@if CHECK_CASE=tests/cases/floorplan_turned_tile.tcl $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	    > $(FLOW_OUT)/logs/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed the turned tile"; exit 1; fi
	@grep -E "FAIL" $(FLOW_OUT)/logs/check_floorplan_case.log

# CI: synthesis through global placement, the early sign-off check and the floorplan check
ci-flow: early check-floorplan

# The whole run: the layout from an empty build folder, then side by side its sign-off with the own checks
# on it, the checksums of its final views for the next metal-only fix and then the test views, the revision
# trials in both directions, and the hold gap table. Every part always runs, and the target fails if any does.
# SIGNOFF_FLAGS=--record renews the row of mstg in runs/signoff.csv from this run.
.PHONY: signoff signoff-layout signoff-views test-views
SIGNOFF_FLAGS ?=
signoff: $(FLOW_OUT)/final.gds
	@$(MAKE) --no-print-directory -k -j 3 signoff-views revision-trial hold-gap

signoff-layout: $(FLOW_OUT)/final.gds
	@status=0; \
	signoff run signoff/mstg.toml -D flow_out=$(FLOW_OUT) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) base-sums || status=1; \
	exit $$status

# The hold classes read sign-off's parasitics, so the test views follow sign-off
signoff-views: $(FLOW_OUT)/final.gds
	@status=0; \
	$(MAKE) --no-print-directory signoff-layout || status=1; \
	$(MAKE) --no-print-directory test-views || status=1; \
	exit $$status

# Patterns and fault coverage of the final netlist with their gate-level simulation, the gate bench on the RTL and
# both netlists, the proofs of the bench's survivors, each planted case of these, and the hold buffers by class
TEST_VIEWS := atpg pattern-sim atpg-cases pattern-sim-case gate-check gate-check-case sram-gate-cases \
  survivor-proofs survivor-proofs-case run-decision-cases buffer-stages hold-classes hold-classes-case
test-views: $(FLOW_OUT)/final.gds
	@status=0; for target in $(TEST_VIEWS); do \
	  $(MAKE) --no-print-directory $$target || { echo "test views: $$target FAIL"; status=1; }; \
	done; exit $$status
