# Formal proof of the registered run decision, included from the top Makefile

.PHONY: prove prove-case

PROVE_OUT ?= build/prove
PROVE_CASE := tests/cases/run_copy_gated.sed

prove:
	@bash formal/prove.sh $(PROVE_OUT)

# The stream's run copies on its gated clock must fail the proof, and the reopening trace must show the step
prove-case:
	@mkdir -p $(PROVE_OUT)/case
	@if bash formal/prove.sh $(PROVE_OUT)/case $(PROVE_CASE) rtl/mstg_stream.sv > $(PROVE_OUT)/case/case.log 2>&1; then \
	  cat $(PROVE_OUT)/case/case.log; echo "prove passed the run copies on the gated clock"; exit 1; fi
	@grep -qE "^prove_yices: (UNKNOWN|FAIL), not proved: induction fails on [0-9]+ assertions, first .*run_copy_equal" $(PROVE_OUT)/case/case.log || { \
	  cat $(PROVE_OUT)/case/case.log; echo "prove case: the proof did not fail on a run copy"; exit 1; }
	@grep -qE "^cover: FAIL at step [0-9]+ .*first .*run_copy_equal" $(PROVE_OUT)/case/case.log || { \
	  cat $(PROVE_OUT)/case/case.log; echo "prove case: the reopening trace did not fail on a run copy"; exit 1; }
	@grep -E "^(prove_yices|cover|global):" $(PROVE_OUT)/case/case.log
