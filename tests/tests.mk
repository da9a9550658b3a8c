# Project checks outside the physical flow

.PHONY: ci bench xcheck xcheck-case xcheck-crcnak

# The testbench through the sign-off command, as CI runs it, with its mutants and coverage: the tree's
# design (release 2.0) and the patched copy of eco/crcnak (release 2.1)
SIGNOFF_CONFIG := signoff/mstg.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage

bench: $(ECO_CRCNAK_SRC)/design.json
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci || status=1; \
	signoff run signoff/mstg_crcnak.toml -D eco_src=$(ECO_CRCNAK_SRC) --only $(CI_CHECKS) --out build/signoff/ci_crcnak || status=1; \
	exit $$status

# Four-state Icarus run of the RTL: no control output unknown after reset
XCHECK_DESIGN ?= design.json
XCHECK_OUT ?= build/xcheck
xcheck:
	XCHECK_DESIGN=$(XCHECK_DESIGN) XCHECK_OUT=$(XCHECK_OUT) bash tests/xcheck/run.sh

# The same run with the lclk reset never asserted must fail
xcheck-case:
	@mkdir -p build/xcheck
	@if bash tests/xcheck/run.sh lclk > build/xcheck/case.log 2>&1; then \
	  echo "xcheck passed with lclk_rst_n withheld"; exit 1; fi
	@grep -E "^XCHECK FAIL" build/xcheck/case.log

# The four-state run of the patched copy
xcheck-crcnak: $(ECO_CRCNAK_SRC)/design.json
	@$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(ECO_CRCNAK_SRC)/design.json XCHECK_OUT=build/xcheck_crcnak

ci: bench xcheck xcheck-case xcheck-crcnak revision-sim revision-sim-case numbered-flops-case ci-flow check-floorplan-case
	@echo "ci: 10 passed, 0 failed"
