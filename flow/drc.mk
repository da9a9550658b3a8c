# Further draws of sign-off's DRC windows on the tree's layout, and the windows that the draws cover together

.PHONY: drc-seeds drc-coverage drc-coverage-case

# Draws
# Sign-off checks a sample of the die's windows, and --seed draws another sample. Each draw runs in its own
# folder with its log beside it, two at a time on four cores each, and must pass.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
DRC_SEED_JOBS ?= 2
DRC_SEED_CORES ?= 4
DRC_SEED_OUT ?= build/signoff

drc-seeds:
	@test -s $(FLOW_OUT)/final.gds && test -s $(FLOW_OUT)/final.def || { echo "drc seeds: no final.gds or final.def in $(FLOW_OUT)"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(DRC_SEED_JOBS) $(addprefix drc-seed-,$(DRC_SEEDS)) || status=1; \
	$(MAKE) --no-print-directory drc-coverage || status=1; \
	exit $$status

drc-seed-%:
	@mkdir -p $(DRC_SEED_OUT)
	@signoff run signoff/mstg.toml -D flow_out=$(FLOW_OUT) --only drc --seed $* -j $(DRC_SEED_CORES) --out $(DRC_SEED_OUT)/drc_seed$* \
	  > $(DRC_SEED_OUT)/drc_seed$*.log 2>&1 || { tail -5 $(DRC_SEED_OUT)/drc_seed$*.log; exit 1; }
	@grep -E "^PASS +drc " $(DRC_SEED_OUT)/drc_seed$*.log || { echo "drc seed $*: drc did not pass, see $(DRC_SEED_OUT)/drc_seed$*.log"; exit 1; }

# Coverage
# The union of the draws over the die's grid of windows, with the content of the unchecked windows from the
# DEF. The record run's own draw counts too, when its folder holds one.
DRC_COVERAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_COVERAGE_REPORT ?= $(FLOW_OUT)/drc_coverage.txt
DRC_DRAWS = $(if $(wildcard $(SIGNOFF_OUT)/drc/window*.gds),$(SIGNOFF_OUT)) $(addprefix $(DRC_SEED_OUT)/drc_seed,$(DRC_SEEDS))
drc_coverage = $(DRC_COVERAGE_PYTHON) scripts/drc_coverage.py --def $(FLOW_OUT)/final.def --gds $(FLOW_OUT)/final.gds \
  --lefs $(subst $(space),$(comma),$(strip $(FLOW_LEFS)))

drc-coverage:
	@$(drc_coverage) $(addprefix --draw ,$(DRC_DRAWS)) --report $(DRC_COVERAGE_REPORT)

# A draw folder without windows and one with a window cut short, made from a real draw, must both fail
DRC_CASE_DRAW ?= $(firstword $(DRC_DRAWS))
DRC_CASE_OUT ?= $(FLOW_OUT)/drc_coverage_case
drc_coverage_case = if $(drc_coverage) --draw $(DRC_CASE_OUT)/$(1) --report $(DRC_CASE_OUT)/$(1).txt > $(DRC_CASE_OUT)/$(1).log 2>&1; then \
    echo "drc coverage passed the $(1) draw"; exit 1; fi; \
  grep -E "^drc coverage: FAIL: $(2)" $(DRC_CASE_OUT)/$(1).log || { tail -3 $(DRC_CASE_OUT)/$(1).log; exit 1; }

drc-coverage-case:
	@rm -rf $(DRC_CASE_OUT)
	@CASE_DRAW=$(DRC_CASE_DRAW) CASE_OUT=$(DRC_CASE_OUT) $(DRC_COVERAGE_PYTHON) tests/cases/drc_coverage_bad_draws.py
	@$(call drc_coverage_case,empty,no window)
	@$(call drc_coverage_case,truncated,cannot read .*window1\.gds)
