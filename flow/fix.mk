# Release 1.3: the metal-only fix on release 1.2's base layers, and its final views
# The layout of this release is the base of flow/base.mk with the fix of flow/fix.tcl. The stages from
# synthesis to the ECO stay in the flow for the next base, whose final views make full-final writes
# (into a flow folder of its own, FLOW_OUT=build/full), and only synthesis runs here, for sign-off's
# comparison of the fixed netlist with the changed RTL.

.PHONY: fix fix-report full-final

FIX_BASE := $(BASE_FLOW)/final.odb
FIX_MODES := func shift
export FIX_BASE

$(FLOW_OUT)/stamps/fix: $(BASE_DIR)/base.ok flow-force
	$(call stamp,$(BASE_DIR)/base.ok flow/fix.tcl flow/eco_common.tcl flow/common.tcl,$(BACKEND_FAST_LIBS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS))
$(FLOW_OUT)/fix/fix.odb: $(FLOW_OUT)/stamps/fix | $(FLOW_LIBS) $(BACKEND_FAST_LIBS)
	$(call run_backend,fix,$(ROUTE_THREADS))
	@grep -E "^fix: [0-9]+ (spares|nets)|^fix: detailed" $(FLOW_OUT)/logs/fix.log

# Timing of the fixed layout on its own extraction, one session a mode
$(FLOW_OUT)/fix/timing.txt: $(FLOW_OUT)/fix/fix.odb flow/fix_report.tcl
	@rm -f $@.partial
	@for mode in $(FIX_MODES); do \
	  FIX_MODE=$$mode $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/fix_report.tcl > $(FLOW_OUT)/logs/fix_report_$$mode.log 2>&1 \
	    || { grep -v STA-1212 $(FLOW_OUT)/logs/fix_report_$$mode.log | tail -20; exit 1; }; \
	  grep -E "^fix report:" $(FLOW_OUT)/logs/fix_report_$$mode.log >> $@.partial; \
	done
	@mv $@.partial $@
	@cat $@

# Final views; the chain list and the spare log are the base's, since the fix changes neither
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/fix/timing.txt flow/fix_final.tcl | $(FLOW_OUT)/synth/mstg.v
	@mkdir -p $(FLOW_OUT)/scan $(FLOW_OUT)/logs
	cp $(BASE_FLOW)/scan/mstg.scan_chains.txt $(FLOW_OUT)/scan/mstg.scan_chains.txt
	cp $(BASE_FLOW)/logs/spares.log $(FLOW_OUT)/logs/spares.log
	$(call run_backend,fix_final,$(FLOW_THREADS))
	@grep -E "^final:" $(FLOW_OUT)/logs/fix_final.log

fix: $(FLOW_OUT)/fix/fix.odb
fix-report: $(FLOW_OUT)/fix/timing.txt

full-final: $(FLOW_OUT)/stamps/final
	$(call run_backend,final,$(FLOW_THREADS))
	@grep -E "^final:" $(FLOW_OUT)/logs/final.log

# Fix plan: the registers that change and the base netlist's points, then the fixed netlist against the
# changed RTL (scripts/fix_plan.py). The case gives the unfixed base netlist, which must fail.
FIX_PLAN_OUT := build/fix_plan
FIX_PLAN_LIBS = $(FLOW_LIBS)
fix_rtl_gates = @mkdir -p $(FIX_PLAN_OUT); FIX_LIBS="$(FIX_PLAN_LIBS)" FIX_SRC=$(1) FIX_FILES="$(DESIGN_FILES)" FIX_JSON=$@ \
  $(YOSYS) -c scripts/fix_rtl_gates.tcl > $@.log 2>&1 || { tail -10 $@.log; exit 1; }

$(FIX_PLAN_OUT)/old_rtl.json: scripts/fix_rtl_gates.tcl | $(FIX_PLAN_LIBS)
	@test -s $(BASE_TREE)/.commit || { echo "fix plan: build the base first (make base)"; exit 1; }
	$(call fix_rtl_gates,$(BASE_TREE))
$(FIX_PLAN_OUT)/new_rtl.json: $(DESIGN_FILES) scripts/fix_rtl_gates.tcl | $(FIX_PLAN_LIBS)
	$(call fix_rtl_gates,.)

.PHONY: fix-plan fix-plan-case
# The plan reads the base and the final netlist as they stand, and names neither as a prerequisite, so
# that a checkout newer than its build runs no flow stage again.
fix-plan: $(FIX_PLAN_OUT)/old_rtl.json $(FIX_PLAN_OUT)/new_rtl.json
	@test -s $(BASE_DIR)/base.ok && test -s $(FLOW_OUT)/final.v || { echo "fix plan: build the base and the fix first (make final)"; exit 1; }
	python3 scripts/fix_plan.py diff --old-rtl $(FIX_PLAN_OUT)/old_rtl.json --new-rtl $(FIX_PLAN_OUT)/new_rtl.json \
	  --netlist $(BASE_FLOW)/final.v --libs $(FIX_PLAN_LIBS) --report $(FIX_PLAN_OUT)/diff.txt
	python3 scripts/fix_plan.py verify --new-rtl $(FIX_PLAN_OUT)/new_rtl.json --netlist $(FLOW_OUT)/final.v \
	  --libs $(FIX_PLAN_LIBS) --report $(FIX_PLAN_OUT)/verify.txt
fix-plan-case: $(FIX_PLAN_OUT)/new_rtl.json
	@test -s $(BASE_DIR)/base.ok || { echo "fix plan: build the base first (make base)"; exit 1; }
	@if python3 scripts/fix_plan.py verify --new-rtl $(FIX_PLAN_OUT)/new_rtl.json --netlist $(BASE_FLOW)/final.v \
	    --libs $(FIX_PLAN_LIBS) --report $(FIX_PLAN_OUT)/case.txt > /dev/null; then \
	  echo "fix plan passed release 1.2's netlist against the changed RTL"; exit 1; fi
	@grep -E "^fix plan: [0-9]+ of" $(FIX_PLAN_OUT)/case.txt

# The fix stage must stop on a base whose gate before aux_tx_data[4] has another function, before any edit
.PHONY: fix-case
fix-case: | $(FLOW_LIBS) $(BACKEND_FAST_LIBS)
	@test -s $(BASE_DIR)/base.ok || { echo "fix case: build the base first (make base)"; exit 1; }
	@mkdir -p build/fix_case/logs
	@CASE_IN=$(FIX_BASE) CASE_OUT=build/fix_case/base.odb $(OPENROAD) -exit -no_init tests/cases/fix_swapped_gate.tcl > build/fix_case/logs/case.log 2>&1 \
	  || { tail -5 build/fix_case/logs/case.log; exit 1; }
	@if FIX_BASE=build/fix_case/base.odb FIX_STOP_BEFORE_ROUTE=1 FLOW_OUT=build/fix_case $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	    flow/fix.tcl > build/fix_case/logs/fix.log 2>&1; then \
	  echo "fix stage passed a base with a swapped gate"; exit 1; fi
	@grep -E "fix: .* not a AOI21x1" build/fix_case/logs/fix.log || { tail -5 build/fix_case/logs/fix.log; exit 1; }
	@test ! -e build/fix_case/fix/unrouted.odb || { echo "fix stage edited the swapped base"; exit 1; }
