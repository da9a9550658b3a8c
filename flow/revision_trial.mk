# Revision trials on a final database, included from the top Makefile

.PHONY: revision-trial revision-trial-case

# Two trials side by side at two router threads each, since the router's session of the whole design peaks
# near 11 GB and the frozen check that follows it runs two sessions of one thread
REVISION_TRIAL_DB ?= $(FLOW_OUT)/final.odb
REVISION_TRIAL_OUT ?= $(FLOW_OUT)/revision_trial
REVISION_TRIAL_JOBS ?= 2
REVISION_TRIAL_THREADS ?= 2
revision_trial = python3 scripts/revision_trial.py --jobs $(REVISION_TRIAL_JOBS) --threads $(REVISION_TRIAL_THREADS) \
  --openroad $(OPENROAD)

# Every bit moved alone on its own copy, each judged by sign-off's frozen check with only its bit net excepted.
# With the direction both, each bit is then moved back on a copy of its set trial's database and judged
# against that database. A clear can route its bit net across the bit's buffer, where no keep-out holds the
# path, so REVISION_CLEAR_REQUIRED=0 lists a failing clear without failing the target.
REVISION_TRIAL_DIRECTION ?= both
REVISION_TRIAL_BITS ?= 0 1 2 3 4 5 6 7
REVISION_TRIAL_SETS ?= $(REVISION_TRIAL_OUT)
REVISION_CLEAR_REQUIRED ?= 1
revision-trial:
	@$(revision_trial) --db $(REVISION_TRIAL_DB) --out $(REVISION_TRIAL_OUT) --bits $(REVISION_TRIAL_BITS) \
	  --direction $(REVISION_TRIAL_DIRECTION) --set-trials $(REVISION_TRIAL_SETS) --clear-required $(REVISION_CLEAR_REQUIRED)

# The trial of bit 0 must fail on a layout where the move of that bit moves other nets, such as release 2.0's,
# whose pin of bit 0's TIEHI lies under a wire of another net. It must fail at the frozen check, with a net
# other than the bit's own named on a layer, and not at the route.
REVISION_TRIAL_CASE_DB ?=
REVISION_TRIAL_CASE_OUT ?= $(FLOW_OUT)/revision_trial_case
revision-trial-case:
	@test -n "$(REVISION_TRIAL_CASE_DB)" || { echo "revision trial case: give REVISION_TRIAL_CASE_DB, a final database built at release 2.0's commit"; exit 1; }
	@mkdir -p $(REVISION_TRIAL_CASE_OUT)
	@if $(revision_trial) --bits 0 --db $(REVISION_TRIAL_CASE_DB) --out $(REVISION_TRIAL_CASE_OUT) > $(REVISION_TRIAL_CASE_OUT)/case.log 2>&1; then \
	  cat $(REVISION_TRIAL_CASE_OUT)/case.log; echo "revision trial case: bit 0 passed on a layout where its move moves other nets"; exit 1; fi
	@cat $(REVISION_TRIAL_CASE_OUT)/case.log
	@grep -q "^revision trial: bit 0 FAIL: .* routing violations; frozen fail" $(REVISION_TRIAL_CASE_OUT)/case.log \
	  || { echo "revision trial case: the trial did not fail at the frozen check"; exit 1; }
	@grep -q -E "^    layer/[A-Z0-9]+: [0-9]+ changes?: " $(REVISION_TRIAL_CASE_OUT)/case.log \
	  || { echo "revision trial case: the frozen check named no other net"; exit 1; }
