# Release 2.1 fix as an ECO on release 2.0's routed database
# A sideband request whose body CRC8 fails is answered with a NAK of reason 03, and metal revision bit 0
# moves to its pair's TIEHI. The patches change a copy of rtl/, model/, tb/ and doc/ under the build folder
# and never the tree. The fix stage wires spare cells of the sideband on the base that passed the base
# check, and synthesis of the patched copy is sign-off's reference netlist (signoff/mstg_crcnak.toml).

.PHONY: eco-crcnak-copy eco-crcnak-synth eco-crcnak-fix eco-crcnak-report eco-crcnak-final eco-crcnak-signoff eco-crcnak-own fix-case

ECO_CRCNAK_DIR := eco/crcnak
ECO_CRCNAK_OUT ?= build/eco/crcnak
ECO_CRCNAK_SRC := $(ECO_CRCNAK_OUT)/src
ECO_CRCNAK_FLOW := $(ECO_CRCNAK_OUT)/flow
ECO_CRCNAK_PATCHES := $(wildcard $(ECO_CRCNAK_DIR)/*.patch)
ECO_CRCNAK_TREE := $(shell find rtl model tb doc -type f 2>/dev/null)
ECO_CRCNAK_FILES := $(addprefix $(ECO_CRCNAK_SRC)/,$(DESIGN_FILES))
ECO_CRCNAK_MODES := func shift

# Sign-off's folder of the fixed layout, which its own checks and the hand-off read
ECO_CRCNAK_SIGNOFF := build/signoff/mstg_crcnak
ECO_CRCNAK_OWN := build/own_crcnak

# A make of the ECO's own flow folder (as the hand-off's scan simulation runs) must not see these rules
ifneq ($(abspath $(FLOW_OUT)),$(abspath $(ECO_CRCNAK_FLOW)))

# Patched copy
# patch runs without fuzz, so that a tree which no longer matches the patches stops here.
$(ECO_CRCNAK_SRC)/design.json: $(ECO_CRCNAK_PATCHES) $(ECO_CRCNAK_TREE) design.json scripts/eco_design.py
	@rm -rf $(ECO_CRCNAK_SRC)
	@mkdir -p $(ECO_CRCNAK_SRC)
	cp -r rtl model tb doc $(ECO_CRCNAK_SRC)/
	@for patch in $(ECO_CRCNAK_PATCHES); do \
	  echo "eco crcnak: $$patch"; \
	  patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(ECO_CRCNAK_SRC) < $$patch || { echo "eco crcnak: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO_CRCNAK_SRC) > $@.partial
	@mv $@.partial $@

# Synthesis of the patched copy, with the tree's script and settings
$(ECO_CRCNAK_FLOW)/stamps/synth: $(ECO_CRCNAK_SRC)/design.json flow-force
	$(call stamp,flow/synth.tcl $(ECO_CRCNAK_FILES) $<,$(DESIGN_TOP) $(ECO_CRCNAK_FILES) $(DESIGN_INCLUDES) $(DESIGN_DEFINES) $(DESIGN_PARAMS) $(SYNTH_PERIOD_PS) $(SYNTH_STD_LIBS) $(SYNTH_MACRO_LIBS) $(YOSYS_VERSION))
$(ECO_CRCNAK_FLOW)/synth/mstg.v: $(ECO_CRCNAK_FLOW)/stamps/synth | $(SYNTH_STD_LIBS)
	@mkdir -p $(ECO_CRCNAK_FLOW)/synth $(ECO_CRCNAK_FLOW)/logs
	FLOW_OUT=$(ECO_CRCNAK_FLOW) DESIGN_FILES="$(ECO_CRCNAK_FILES)" $(YOSYS) -c flow/synth.tcl > $(ECO_CRCNAK_FLOW)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_CRCNAK_FLOW)/logs/synth.log; exit 1; }
	@grep -E "^synth:" $(ECO_CRCNAK_FLOW)/logs/synth.log

# One OpenROAD session of an ECO script: $(1) script in eco/crcnak/, $(2) threads
eco_crcnak_run = @mkdir -p $(ECO_CRCNAK_FLOW)/logs; start=$$(date +%s); echo "eco crcnak: $(1)"; \
  FLOW_OUT=$(ECO_CRCNAK_FLOW) FIX_BASE=$(FLOW_OUT)/final.odb $(OPENROAD) -exit -no_init -threads $(2) $(ECO_CRCNAK_DIR)/$(1).tcl \
    > $(ECO_CRCNAK_FLOW)/logs/$(1).log 2>&1 \
  || { grep -v STA-1212 $(ECO_CRCNAK_FLOW)/logs/$(1).log | tail -20; exit 1; }; \
  echo "eco crcnak: $(1) took $$(( $$(date +%s) - start )) s"

# Fix stage on the base that passed its check
$(ECO_CRCNAK_FLOW)/stamps/fix: $(BASE_OK) flow-force
	$(call stamp,$(BASE_OK) $(ECO_CRCNAK_DIR)/fix.tcl flow/eco_common.tcl flow/common.tcl,$(BACKEND_FAST_LIBS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS))
$(ECO_CRCNAK_FLOW)/fix/fix.odb: $(ECO_CRCNAK_FLOW)/stamps/fix | $(FLOW_LIBS) $(BACKEND_FAST_LIBS)
	$(call eco_crcnak_run,fix,$(ROUTE_THREADS))
	@grep -E "^fix: ([0-9]+ (spares|nets)|accept|detailed)" $(ECO_CRCNAK_FLOW)/logs/fix.log

# Timing of the fixed layout on its own extraction, one session a mode
$(ECO_CRCNAK_FLOW)/fix/timing.txt: $(ECO_CRCNAK_FLOW)/fix/fix.odb $(ECO_CRCNAK_DIR)/fix_report.tcl
	@rm -f $@.partial
	@for mode in $(ECO_CRCNAK_MODES); do \
	  FIX_MODE=$$mode FLOW_OUT=$(ECO_CRCNAK_FLOW) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) $(ECO_CRCNAK_DIR)/fix_report.tcl \
	    > $(ECO_CRCNAK_FLOW)/logs/fix_report_$$mode.log 2>&1 \
	    || { grep -v STA-1212 $(ECO_CRCNAK_FLOW)/logs/fix_report_$$mode.log | tail -20; exit 1; }; \
	  grep -E "^fix report:" $(ECO_CRCNAK_FLOW)/logs/fix_report_$$mode.log >> $@.partial; \
	done
	@mv $@.partial $@
	@cat $@

# Final views; the chain list and the spare log are the base's, since the fix changes neither
$(ECO_CRCNAK_FLOW)/final.gds: $(ECO_CRCNAK_FLOW)/fix/timing.txt $(ECO_CRCNAK_DIR)/fix_final.tcl | $(ECO_CRCNAK_FLOW)/synth/mstg.v
	@mkdir -p $(ECO_CRCNAK_FLOW)/scan $(ECO_CRCNAK_FLOW)/logs
	cp $(FLOW_OUT)/scan/mstg.scan_chains.txt $(ECO_CRCNAK_FLOW)/scan/mstg.scan_chains.txt
	cp $(FLOW_OUT)/logs/spares.log $(ECO_CRCNAK_FLOW)/logs/spares.log
	$(call eco_crcnak_run,fix_final,$(FLOW_THREADS))
	@grep -E "^final:" $(ECO_CRCNAK_FLOW)/logs/fix_final.log
$(ECO_CRCNAK_FLOW)/final.odb $(ECO_CRCNAK_FLOW)/final.def $(ECO_CRCNAK_FLOW)/final.v: $(ECO_CRCNAK_FLOW)/final.gds
	@test -s $@ || { echo "eco crcnak: the final stage wrote no $@"; exit 1; }

eco-crcnak-copy: $(ECO_CRCNAK_SRC)/design.json
eco-crcnak-synth: $(ECO_CRCNAK_FLOW)/synth/mstg.v
eco-crcnak-fix: $(ECO_CRCNAK_FLOW)/fix/fix.odb
eco-crcnak-report: $(ECO_CRCNAK_FLOW)/fix/timing.txt
eco-crcnak-final: $(ECO_CRCNAK_FLOW)/final.gds

# Sign-off of the fixed layout
ECO_CRCNAK_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
eco-crcnak-signoff: $(ECO_CRCNAK_FLOW)/final.gds $(ECO_CRCNAK_SRC)/design.json
	signoff run signoff/mstg_crcnak.toml -D flow_out=$(ECO_CRCNAK_FLOW) -D base_flow=$(FLOW_OUT) -D eco_src=$(ECO_CRCNAK_SRC) \
	  --out $(ECO_CRCNAK_SIGNOFF) $(ECO_CRCNAK_SIGNOFF_FLAGS)

# The project's own checks on the fixed layout, with its sign-off output, its hand-off folder and the
# patched copy's RTL
eco_crcnak_own = OWN_DB=$(ECO_CRCNAK_FLOW)/final.odb OWN_SCAN_NETLIST=$(ECO_CRCNAK_FLOW)/final.v OWN_OUT=$(ECO_CRCNAK_OWN) \
  SIGNOFF_OUT=$(ECO_CRCNAK_SIGNOFF) HANDOFF_FLOW=$(ECO_CRCNAK_FLOW) HANDOFF_FINAL_SCRIPT=$(ECO_CRCNAK_DIR)/fix_final.tcl \
  HANDOFF_FIX_NAME=crcnak NAMES_NETLIST=$(ECO_CRCNAK_FLOW)/final.v XCHECK_DESIGN=$(ECO_CRCNAK_SRC)/design.json \
  XCHECK_OUT=$(ECO_CRCNAK_OWN)/xcheck REVISION_METAL=01
eco-crcnak-own: $(ECO_CRCNAK_FLOW)/final.gds $(ECO_CRCNAK_SRC)/design.json
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(eco_crcnak_own)

# The fix stage must stop on a base whose gate before aux_tx_data[2] has another function, before any edit
FIX_CASE_OUT ?= build/fix_case
fix-case: | $(FLOW_LIBS) $(BACKEND_FAST_LIBS)
	@test -s $(FLOW_OUT)/final.odb || { echo "fix case: build the base first (make base)"; exit 1; }
	@rm -rf $(FIX_CASE_OUT)
	@mkdir -p $(FIX_CASE_OUT)/logs
	@CASE_IN=$(FLOW_OUT)/final.odb CASE_OUT=$(FIX_CASE_OUT)/base.odb $(OPENROAD) -exit -no_init tests/cases/fix_crcnak_swapped_gate.tcl \
	    > $(FIX_CASE_OUT)/logs/case.log 2>&1 || { tail -5 $(FIX_CASE_OUT)/logs/case.log; exit 1; }
	@if FIX_BASE=$(FIX_CASE_OUT)/base.odb FIX_STOP_BEFORE_ROUTE=1 FLOW_OUT=$(FIX_CASE_OUT) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	    $(ECO_CRCNAK_DIR)/fix.tcl > $(FIX_CASE_OUT)/logs/fix.log 2>&1; then \
	  echo "fix stage passed a base with a swapped gate"; exit 1; fi
	@grep -E "fix: .* not a AOI21x1" $(FIX_CASE_OUT)/logs/fix.log || { tail -5 $(FIX_CASE_OUT)/logs/fix.log; exit 1; }
	@test ! -e $(FIX_CASE_OUT)/fix/unrouted.odb || { echo "fix stage edited the swapped base"; exit 1; }

endif

-include $(ECO_CRCNAK_DIR)/plan.mk

# The fix's wiring over the sideband's spare groups, for the run record: the routed nets and the nets
# that the router moved
.PHONY: fix-picture
fix-picture: $(ECO_CRCNAK_FLOW)/final.def
	@test -s $(ECO_CRCNAK_FLOW)/handoff/spares.csv || { echo "fix picture: make the fixed layout's spare list first (make handoff with HANDOFF_FLOW=$(ECO_CRCNAK_FLOW))"; exit 1; }
	@cat $(ECO_CRCNAK_FLOW)/fix/rerouted.txt $(ECO_CRCNAK_FLOW)/fix/moved.txt | grep -v "tie_low" > $(ECO_CRCNAK_FLOW)/fix/pictured.txt
	@klayout -zz -r scripts/fix_picture.py -rd layout_file=$(ECO_CRCNAK_FLOW)/final.def -rd lefs=$(subst $(space),$(comma),$(strip $(FLOW_LEFS))) \
	  -rd spares=$(ECO_CRCNAK_FLOW)/handoff/spares.csv -rd nets=$(ECO_CRCNAK_FLOW)/fix/pictured.txt -rd out=$(ECO_CRCNAK_FLOW)/fix.png
