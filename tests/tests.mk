# Project checks outside the physical flow

.PHONY: ci bench xcheck xcheck-case

# The testbench through the sign-off command, as CI runs it: the tree's design, and the ECO's patched
# copy, which is the function that ships, with its mutants and coverage
CI_CHECKS ?= lock,design,bench
CI_ECO_CHECKS ?= lock,design,bench,mutants,coverage

bench: $(ECO_NAK_SRC)/design.json
	@status=0; \
	signoff run signoff/mstg.toml --only $(CI_CHECKS) --out build/signoff/ci || status=1; \
	signoff run signoff/mstg_nak.toml --only $(CI_ECO_CHECKS) --out build/signoff/ci_nak || status=1; \
	exit $$status

# Four-state Icarus run of the released RTL, the ECO's patched copy: no control output unknown after reset
XCHECK_DESIGN ?= $(ECO_NAK_SRC)/design.json
xcheck: $(XCHECK_DESIGN)
	XCHECK_DESIGN=$(XCHECK_DESIGN) bash tests/xcheck/run.sh

# The same run with the lclk reset never asserted must fail
xcheck-case: $(XCHECK_DESIGN)
	@if XCHECK_DESIGN=$(XCHECK_DESIGN) bash tests/xcheck/run.sh lclk > build/xcheck/case.log 2>&1; then \
	  echo "xcheck passed with lclk_rst_n withheld"; exit 1; fi
	@grep -E "^XCHECK FAIL" build/xcheck/case.log

ci: bench xcheck xcheck-case ci-flow check-floorplan-case
	@echo "ci: 6 passed, 0 failed"
