# Fix plan and DRC windows of the CRC8 NAK fix, included from eco/crcnak/eco.mk after its variables

.PHONY: fix-plan fix-plan-diff fix-plan-case drc-fix-windows drc-fix-windows-case drc-fix-seeds

# Logical check
# The diff reads the base netlist before the edit; verify reads the fixed netlist. Neither names a flow
# stage as a prerequisite, so that a checkout newer than its build runs no stage again.
FIX_PLAN_OUT ?= $(ECO_CRCNAK_OUT)/fix_plan
FIX_PLAN_BASE ?= $(FLOW_OUT)/final.v
FIX_PLAN_FIXED ?= $(ECO_CRCNAK_FLOW)/final.v
fix_plan = python3 scripts/fix_plan.py
fix_rtl_gates = @mkdir -p $(FIX_PLAN_OUT); FIX_LIBS="$(FLOW_LIBS)" FIX_FILES="$(1)" FIX_JSON=$@ \
  $(YOSYS) -c scripts/fix_rtl_gates.tcl > $@.log 2>&1 || { tail -10 $@.log; exit 1; }

$(FIX_PLAN_OUT)/old_rtl.json: $(DESIGN_FILES) scripts/fix_rtl_gates.tcl | $(FLOW_LIBS)
	$(call fix_rtl_gates,$(DESIGN_FILES))
$(FIX_PLAN_OUT)/new_rtl.json: $(ECO_CRCNAK_SRC)/design.json scripts/fix_rtl_gates.tcl | $(FLOW_LIBS)
	$(call fix_rtl_gates,$(ECO_CRCNAK_FILES))

fix-plan-diff: $(FIX_PLAN_OUT)/old_rtl.json $(FIX_PLAN_OUT)/new_rtl.json
	@test -s $(FIX_PLAN_BASE) || { echo "fix plan: no base netlist $(FIX_PLAN_BASE)"; exit 1; }
	$(fix_plan) diff --old-rtl $(FIX_PLAN_OUT)/old_rtl.json --new-rtl $(FIX_PLAN_OUT)/new_rtl.json \
	  --netlist $(FIX_PLAN_BASE) --libs $(FLOW_LIBS) --report $(FIX_PLAN_OUT)/diff.txt --points $(FIX_PLAN_OUT)/points.md

# The spare flop that holds reply_crc keeps its own instance name and an output net of no RTL name
FIX_PLAN_PAIRS ?= u_sideband.reply_crc_reg=u_sideband.spare_g46_SDFHx1_0

fix-plan: fix-plan-diff
	@test -s $(FIX_PLAN_FIXED) || { echo "fix plan: no fixed netlist $(FIX_PLAN_FIXED)"; exit 1; }
	$(fix_plan) verify --new-rtl $(FIX_PLAN_OUT)/new_rtl.json --netlist $(FIX_PLAN_FIXED) \
	  --libs $(FLOW_LIBS) --report $(FIX_PLAN_OUT)/verify.txt $(addprefix --pair ,$(FIX_PLAN_PAIRS))

# Two planted cases must fail: the unfixed base against the patched RTL, on sideband registers, and the
# base with revision bit 0 moved to its other tie against the tree's RTL, on REVISION's read data alone.
fix_plan_case = if $(fix_plan) verify --new-rtl $(FIX_PLAN_OUT)/$(1) --netlist $(2) --libs $(FLOW_LIBS) \
    --report $(FIX_PLAN_OUT)/$(3).txt > /dev/null; then echo "fix plan passed the $(3) case"; exit 1; fi; \
  grep -E "^fix plan: [0-9]+ of" $(FIX_PLAN_OUT)/$(3).txt

fix-plan-case: $(FIX_PLAN_OUT)/old_rtl.json $(FIX_PLAN_OUT)/new_rtl.json
	@test -s $(FIX_PLAN_BASE) || { echo "fix plan: no base netlist $(FIX_PLAN_BASE)"; exit 1; }
	@$(call fix_plan_case,new_rtl.json,$(FIX_PLAN_BASE),unfixed)
	@grep -qE "^  differs u_sideband\." $(FIX_PLAN_OUT)/unfixed.txt \
	  || { echo "fix plan: the unfixed case found no sideband register"; exit 1; }
	@python3 tests/cases/fix_plan_revision_swapped.py $(FIX_PLAN_BASE) $(FIX_PLAN_OUT)/revision_swapped.v
	@$(call fix_plan_case,old_rtl.json,$(FIX_PLAN_OUT)/revision_swapped.v,revision_swapped)
	@test "$$(grep -E '^  (differs|unpaired) ' $(FIX_PLAN_OUT)/revision_swapped.txt | cut -d' ' -f4)" = "u_cfg.rsp_value[0]_reg" \
	  || { echo "fix plan: the revision case should differ in u_cfg.rsp_value[0] alone"; exit 1; }
	@rm -f $(FIX_PLAN_OUT)/revision_swapped.v

# DRC windows of the changed nets
# A window of sign-off's grid that holds a pin or a via of a changed net must be checked by some draw.
# Further draws run two at a time until every such window is checked or DRC_FIX_MAX_DRAWS draws are in,
# sign-off's own draw counted, and the window report ends the rule either way.
DRC_FIX_NETS ?= $(ECO_CRCNAK_FLOW)/fix/changed.txt
DRC_FIX_DEF ?= $(ECO_CRCNAK_FLOW)/final.def
DRC_FIX_GDS ?= $(ECO_CRCNAK_FLOW)/final.gds
DRC_FIX_SIGNOFF ?= $(ECO_CRCNAK_SIGNOFF)
DRC_FIX_SEED_OUT ?= build/signoff
DRC_FIX_REPORT ?= $(ECO_CRCNAK_FLOW)/drc_fix_windows.txt
DRC_FIX_MAX_DRAWS ?= 20
DRC_FIX_JOBS ?= 2
DRC_FIX_CORES ?= 4
DRC_FIX_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_FIX_OWN = $(if $(wildcard $(DRC_FIX_SIGNOFF)/drc/window*.gds),$(DRC_FIX_SIGNOFF))
DRC_FIX_DRAWS ?= $(DRC_FIX_OWN) $(patsubst %/report.json,%,$(wildcard $(addsuffix /report.json,$(addprefix \
  $(DRC_FIX_SEED_OUT)/drc_fix_seed,$(shell seq 1 $(DRC_FIX_MAX_DRAWS))))))
drc_fix_windows = $(DRC_FIX_PYTHON) scripts/drc_fix_windows.py --def $(DRC_FIX_DEF) --gds $(DRC_FIX_GDS) \
  --lefs $(subst $(space),$(comma),$(strip $(FLOW_LEFS)))

# The nets that the fix routed again and those that the router moved
$(ECO_CRCNAK_FLOW)/fix/changed.txt: $(ECO_CRCNAK_FLOW)/fix/rerouted.txt $(ECO_CRCNAK_FLOW)/fix/moved.txt
	@cat $^ | grep -v '^$$' > $@.partial && mv $@.partial $@

drc-fix-windows: $(DRC_FIX_NETS)
	@$(drc_fix_windows) --nets $(DRC_FIX_NETS) $(addprefix --draw ,$(DRC_FIX_DRAWS)) --report $(DRC_FIX_REPORT)

drc-fix-windows-case:
	@mkdir -p $(dir $(DRC_FIX_REPORT))
	@if $(drc_fix_windows) --nets tests/cases/drc_fix_unknown_net.txt $(addprefix --draw ,$(DRC_FIX_DRAWS)) \
	    --report $(DRC_FIX_REPORT:.txt=_case.txt) > $(DRC_FIX_REPORT:.txt=_case.log) 2>&1; then \
	  echo "drc fix windows passed a net that the layout does not have"; exit 1; fi
	@grep -E "^drc fix windows: FAIL: .*not in" $(DRC_FIX_REPORT:.txt=_case.log) \
	  || { tail -3 $(DRC_FIX_REPORT:.txt=_case.log); exit 1; }

# A step stops the rule when a draw fails or the report fails for any reason but unchecked windows.
drc-fix-seeds: $(DRC_FIX_NETS) | $(ECO_CRCNAK_SRC)/design.json
	@test -s $(DRC_FIX_GDS) && test -s $(DRC_FIX_DEF) && test -s $(DRC_FIX_NETS) \
	  || { echo "drc fix seeds: no $(DRC_FIX_GDS), $(DRC_FIX_DEF) or $(DRC_FIX_NETS)"; exit 1; }
	@mkdir -p $(DRC_FIX_SEED_OUT) $(dir $(DRC_FIX_REPORT))
	@draws="$(DRC_FIX_OWN)"; count=$(words $(DRC_FIX_OWN)); seed=1; status=0; \
	while :; do \
	  rm -f $(DRC_FIX_REPORT); \
	  $(drc_fix_windows) --nets $(DRC_FIX_NETS) $$(for draw in $$draws; do printf -- '--draw %s ' $$draw; done) \
	    --report $(DRC_FIX_REPORT) > $(DRC_FIX_REPORT:.txt=.log) 2>&1 && break; \
	  grep -qE "^drc fix windows: FAIL: [0-9]+ of [0-9]+ windows" $(DRC_FIX_REPORT:.txt=.log) || { status=1; break; }; \
	  left=$$(( $(DRC_FIX_MAX_DRAWS) - count )); \
	  if [ $$left -le 0 ]; then status=1; break; fi; \
	  step=$$(( left < $(DRC_FIX_JOBS) ? left : $(DRC_FIX_JOBS) )); \
	  seeds=$$(seq $$seed $$(( seed + step - 1 ))); \
	  echo "drc fix seeds: $$count draws in, drawing seeds $$(echo $$seeds)"; \
	  $(MAKE) --no-print-directory -k -j $(DRC_FIX_JOBS) $$(for number in $$seeds; do printf 'drc-fix-seed-%s ' $$number; done) \
	    || { status=1; break; }; \
	  for number in $$seeds; do draws="$$draws $(DRC_FIX_SEED_OUT)/drc_fix_seed$$number"; done; \
	  count=$$(( count + step )); seed=$$(( seed + step )); \
	done; \
	if test -s $(DRC_FIX_REPORT); then cat $(DRC_FIX_REPORT); else cat $(DRC_FIX_REPORT:.txt=.log); fi; \
	exit $$status

drc-fix-seed-%: | $(ECO_CRCNAK_SRC)/design.json
	@mkdir -p $(DRC_FIX_SEED_OUT)
	@signoff run signoff/mstg_crcnak.toml -D eco_src=$(ECO_CRCNAK_SRC) -D flow_out=$(ECO_CRCNAK_FLOW) -D base_flow=$(FLOW_OUT) \
	  --only drc --seed $* -j $(DRC_FIX_CORES) --out $(DRC_FIX_SEED_OUT)/drc_fix_seed$* \
	  > $(DRC_FIX_SEED_OUT)/drc_fix_seed$*.log 2>&1 || { tail -5 $(DRC_FIX_SEED_OUT)/drc_fix_seed$*.log; exit 1; }
	@grep -E "^PASS +drc " $(DRC_FIX_SEED_OUT)/drc_fix_seed$*.log \
	  || { echo "drc fix seed $*: drc did not pass, see $(DRC_FIX_SEED_OUT)/drc_fix_seed$*.log"; exit 1; }
