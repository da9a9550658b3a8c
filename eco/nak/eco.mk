# Release 1.3 fix as an ECO on the tree's routed database
# A sideband request of the wrong body_length is answered with a NAK. The patches change a copy of rtl/,
# model/ and tb/ under the build folder and never the tree. The fix stage wires spare cells of the
# sideband on the base that passed the base check, and synthesis of the patched copy is sign-off's
# reference netlist (signoff/mstg_nak.toml).

.PHONY: eco-nak-copy eco-nak-synth eco-nak-fix eco-nak-report eco-nak-final eco-nak-same drc-windows drc-windows-case drc-seeds
.PHONY: fix-plan fix-plan-case fix-case

ECO_NAK_DIR := eco/nak
ECO_NAK_OUT := build/eco/nak
ECO_NAK_SRC := $(ECO_NAK_OUT)/src
ECO_NAK_FLOW := $(ECO_NAK_OUT)/flow
ECO_NAK_PATCHES := $(ECO_NAK_DIR)/rtl.patch $(ECO_NAK_DIR)/model.patch $(ECO_NAK_DIR)/tb.patch
ECO_NAK_TREE := $(shell find rtl model tb -type f 2>/dev/null)
ECO_NAK_FILES := $(addprefix $(ECO_NAK_SRC)/,$(DESIGN_FILES))
ECO_NAK_MODES := func shift

# Sign-off's folder of the released layout, the ECO's, which the own checks and the hand-off read
SIGNOFF_OUT := build/signoff/mstg_nak

# Checksums of release 1.3's final views, which this ECO must give again
ECO_NAK_SUMS := $(ECO_NAK_DIR)/release_1_3.sha256
ECO_NAK_RECORD := runs/signoff_09_nak.rst

# A make of the ECO's own flow folder (as the hand-off's scan simulation runs) must not see these rules
ifneq ($(abspath $(FLOW_OUT)),$(abspath $(ECO_NAK_FLOW)))

# Patched copy
# patch runs without fuzz, so that a tree which no longer matches the patches stops here.
$(ECO_NAK_SRC)/design.json: $(ECO_NAK_PATCHES) $(ECO_NAK_TREE) design.json scripts/eco_design.py
	@rm -rf $(ECO_NAK_SRC)
	@mkdir -p $(ECO_NAK_SRC)
	cp -r rtl model tb $(ECO_NAK_SRC)/
	@for patch in $(ECO_NAK_PATCHES); do \
	  echo "eco nak: $$patch"; \
	  patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(ECO_NAK_SRC) < $$patch || { echo "eco nak: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO_NAK_SRC) > $@.partial
	@mv $@.partial $@

# Synthesis of the patched copy, with the tree's script and settings
$(ECO_NAK_FLOW)/stamps/synth: $(ECO_NAK_SRC)/design.json flow-force
	$(call stamp,flow/synth.tcl $(ECO_NAK_FILES) $<,$(DESIGN_TOP) $(ECO_NAK_FILES) $(SYNTH_PERIOD_PS) $(SYNTH_STD_LIBS) $(SYNTH_MACRO_LIBS) $(YOSYS_VERSION))
$(ECO_NAK_FLOW)/synth/mstg.v: $(ECO_NAK_FLOW)/stamps/synth | $(SYNTH_STD_LIBS)
	@mkdir -p $(ECO_NAK_FLOW)/synth $(ECO_NAK_FLOW)/logs
	FLOW_OUT=$(ECO_NAK_FLOW) DESIGN_FILES="$(ECO_NAK_FILES)" $(YOSYS) -c flow/synth.tcl > $(ECO_NAK_FLOW)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_NAK_FLOW)/logs/synth.log; exit 1; }
	@grep -E "^synth:" $(ECO_NAK_FLOW)/logs/synth.log

# One OpenROAD session of an ECO script: $(1) script in eco/nak/, $(2) threads
eco_nak_run = @mkdir -p $(ECO_NAK_FLOW)/logs; start=$$(date +%s); echo "eco nak: $(1)"; \
  FLOW_OUT=$(ECO_NAK_FLOW) FIX_BASE=$(FLOW_OUT)/final.odb $(OPENROAD) -exit -no_init -threads $(2) $(ECO_NAK_DIR)/$(1).tcl \
    > $(ECO_NAK_FLOW)/logs/$(1).log 2>&1 \
  || { grep -v STA-1212 $(ECO_NAK_FLOW)/logs/$(1).log | tail -20; exit 1; }; \
  echo "eco nak: $(1) took $$(( $$(date +%s) - start )) s"

# Fix stage on the base that passed its check
$(ECO_NAK_FLOW)/stamps/fix: $(BASE_OK) flow-force
	$(call stamp,$(BASE_OK) $(ECO_NAK_DIR)/fix.tcl flow/eco_common.tcl flow/common.tcl,$(BACKEND_FAST_LIBS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS))
$(ECO_NAK_FLOW)/fix/fix.odb: $(ECO_NAK_FLOW)/stamps/fix | $(FLOW_LIBS) $(BACKEND_FAST_LIBS)
	$(call eco_nak_run,fix,$(ROUTE_THREADS))
	@grep -E "^fix: [0-9]+ (spares|nets)|^fix: detailed" $(ECO_NAK_FLOW)/logs/fix.log

# Timing of the fixed layout on its own extraction, one session a mode
$(ECO_NAK_FLOW)/fix/timing.txt: $(ECO_NAK_FLOW)/fix/fix.odb $(ECO_NAK_DIR)/fix_report.tcl
	@rm -f $@.partial
	@for mode in $(ECO_NAK_MODES); do \
	  FIX_MODE=$$mode FLOW_OUT=$(ECO_NAK_FLOW) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(ECO_NAK_DIR)/fix_report.tcl \
	    > $(ECO_NAK_FLOW)/logs/fix_report_$$mode.log 2>&1 \
	    || { grep -v STA-1212 $(ECO_NAK_FLOW)/logs/fix_report_$$mode.log | tail -20; exit 1; }; \
	  grep -E "^fix report:" $(ECO_NAK_FLOW)/logs/fix_report_$$mode.log >> $@.partial; \
	done
	@mv $@.partial $@
	@cat $@

# Final views; the chain list and the spare log are the base's, since the fix changes neither
$(ECO_NAK_FLOW)/final.gds: $(ECO_NAK_FLOW)/fix/timing.txt $(ECO_NAK_DIR)/fix_final.tcl | $(ECO_NAK_FLOW)/synth/mstg.v
	@mkdir -p $(ECO_NAK_FLOW)/scan $(ECO_NAK_FLOW)/logs
	cp $(FLOW_OUT)/scan/mstg.scan_chains.txt $(ECO_NAK_FLOW)/scan/mstg.scan_chains.txt
	cp $(FLOW_OUT)/logs/spares.log $(ECO_NAK_FLOW)/logs/spares.log
	$(call eco_nak_run,fix_final,$(FLOW_THREADS))
	@grep -E "^final:" $(ECO_NAK_FLOW)/logs/fix_final.log
$(ECO_NAK_FLOW)/final.odb $(ECO_NAK_FLOW)/final.def $(ECO_NAK_FLOW)/final.v: $(ECO_NAK_FLOW)/final.gds
	@test -s $@ || { echo "eco nak: the final stage wrote no $@"; exit 1; }

eco-nak-copy: $(ECO_NAK_SRC)/design.json
eco-nak-synth: $(ECO_NAK_FLOW)/synth/mstg.v
eco-nak-fix: $(ECO_NAK_FLOW)/fix/fix.odb
eco-nak-report: $(ECO_NAK_FLOW)/fix/timing.txt
eco-nak-final: $(ECO_NAK_FLOW)/final.gds

# The ECO's final views against release 1.3's checksums
eco-nak-same:
	python3 scripts/base_check.py --flow $(ECO_NAK_FLOW) --sums $(ECO_NAK_SUMS) --record $(ECO_NAK_RECORD) \
	  --release "release 1.3" --out $(ECO_NAK_FLOW)/same.ok

# The fix's nets in the windows that sign-off's DRC deck checked, read from the drc folder of the ECO's
# sign-off. The case names a net that the layout does not have, which must fail.
DRC_WINDOWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
drc_windows = $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py --drc $(SIGNOFF_OUT)/drc --def $(ECO_NAK_FLOW)/final.def

drc-windows:
	$(drc_windows) --nets $(ECO_NAK_FLOW)/fix/rerouted.txt --report $(ECO_NAK_FLOW)/drc_windows.txt
# Further draws of sign-off's sampled windows (signoff run --seed), each with the fix's nets in its windows,
# so that the deck itself sees more of the fix's wiring
DRC_SEEDS ?= 1 2 3 4 5
drc-seeds:
	@status=0; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/mstg_nak.toml --only drc --seed $$seed -j 4 --out build/signoff/drc_seed$$seed \
	    > build/signoff/drc_seed$$seed.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR) +drc" build/signoff/drc_seed$$seed.log || status=1; \
	  $(DRC_WINDOWS_PYTHON) scripts/drc_windows.py --drc build/signoff/drc_seed$$seed/drc --def $(ECO_NAK_FLOW)/final.def \
	    --nets $(ECO_NAK_FLOW)/fix/rerouted.txt --report $(ECO_NAK_FLOW)/drc_windows_seed$$seed.txt > /dev/null || status=1; \
	  tail -1 $(ECO_NAK_FLOW)/drc_windows_seed$$seed.txt; \
	done; exit $$status
drc-windows-case:
	@if $(drc_windows) --nets tests/cases/drc_windows_unknown_net.txt --report $(ECO_NAK_FLOW)/drc_windows_case.txt; then \
	  echo "drc windows passed a net that the layout does not have"; exit 1; fi

# Fix plan: the registers that change and the base netlist's points, then the fixed netlist against the
# patched RTL (scripts/fix_plan.py). The case gives the unfixed base netlist, which must fail.
# The plan reads the base and the final netlist as they stand, and names neither as a prerequisite, so
# that a checkout newer than its build runs no flow stage again.
FIX_PLAN_OUT := build/fix_plan
fix_rtl_gates = @mkdir -p $(FIX_PLAN_OUT); FIX_LIBS="$(FLOW_LIBS)" FIX_FILES="$(1)" FIX_JSON=$@ \
  $(YOSYS) -c scripts/fix_rtl_gates.tcl > $@.log 2>&1 || { tail -10 $@.log; exit 1; }

$(FIX_PLAN_OUT)/old_rtl.json: $(DESIGN_FILES) scripts/fix_rtl_gates.tcl | $(FLOW_LIBS)
	$(call fix_rtl_gates,$(DESIGN_FILES))
$(FIX_PLAN_OUT)/new_rtl.json: $(ECO_NAK_SRC)/design.json scripts/fix_rtl_gates.tcl | $(FLOW_LIBS)
	$(call fix_rtl_gates,$(ECO_NAK_FILES))

fix-plan: $(FIX_PLAN_OUT)/old_rtl.json $(FIX_PLAN_OUT)/new_rtl.json
	@test -s $(BASE_OK) && test -s $(ECO_NAK_FLOW)/final.v || { echo "fix plan: build the base and the ECO first (make eco-nak-final)"; exit 1; }
	python3 scripts/fix_plan.py diff --old-rtl $(FIX_PLAN_OUT)/old_rtl.json --new-rtl $(FIX_PLAN_OUT)/new_rtl.json \
	  --netlist $(FLOW_OUT)/final.v --libs $(FLOW_LIBS) --report $(FIX_PLAN_OUT)/diff.txt
	python3 scripts/fix_plan.py verify --new-rtl $(FIX_PLAN_OUT)/new_rtl.json --netlist $(ECO_NAK_FLOW)/final.v \
	  --libs $(FLOW_LIBS) --report $(FIX_PLAN_OUT)/verify.txt
fix-plan-case: $(FIX_PLAN_OUT)/new_rtl.json
	@test -s $(BASE_OK) || { echo "fix plan: build the base first (make base)"; exit 1; }
	@if python3 scripts/fix_plan.py verify --new-rtl $(FIX_PLAN_OUT)/new_rtl.json --netlist $(FLOW_OUT)/final.v \
	    --libs $(FLOW_LIBS) --report $(FIX_PLAN_OUT)/case.txt > /dev/null; then \
	  echo "fix plan passed release 1.2's netlist against the patched RTL"; exit 1; fi
	@grep -E "^fix plan: [0-9]+ of" $(FIX_PLAN_OUT)/case.txt

# The fix stage must stop on a base whose gate before aux_tx_data[4] has another function, before any edit
fix-case: | $(FLOW_LIBS) $(BACKEND_FAST_LIBS)
	@test -s $(BASE_OK) || { echo "fix case: build the base first (make base)"; exit 1; }
	@mkdir -p build/fix_case/logs
	@CASE_IN=$(FLOW_OUT)/final.odb CASE_OUT=build/fix_case/base.odb $(OPENROAD) -exit -no_init tests/cases/fix_swapped_gate.tcl > build/fix_case/logs/case.log 2>&1 \
	  || { tail -5 build/fix_case/logs/case.log; exit 1; }
	@if FIX_BASE=build/fix_case/base.odb FIX_STOP_BEFORE_ROUTE=1 FLOW_OUT=build/fix_case $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	    $(ECO_NAK_DIR)/fix.tcl > build/fix_case/logs/fix.log 2>&1; then \
	  echo "fix stage passed a base with a swapped gate"; exit 1; fi
	@grep -E "fix: .* not a AOI21x1" build/fix_case/logs/fix.log || { tail -5 build/fix_case/logs/fix.log; exit 1; }
	@test ! -e build/fix_case/fix/unrouted.odb || { echo "fix stage edited the swapped base"; exit 1; }

endif
