# Project checks outside the physical flow

.PHONY: ci bench xcheck xcheck-case shift-models

# The testbench through the sign-off command, as CI runs it, with its mutants and coverage
SIGNOFF_CONFIG := signoff/mstg.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci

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

# A scan shift on the RTL with the SRAM and clock gate models, which fails on any error that a model reports
SHIFT_OUT ?= build/shift
shift-models:
	SHIFT_OUT=$(SHIFT_OUT) bash tests/shift/run.sh

# The test views' planted cases and the gate bench on the RTL, which need no layout
CI_TEST_VIEWS := atpg-cases pattern-sim-case gate-check-rtl gate-check-case sram-gate-cases survivor-proofs survivor-proofs-case

ci: bench xcheck xcheck-case shift-models prove prove-case revision-sim revision-sim-case numbered-flops-case ci-flow \
    check-floorplan-case rate-check rate-check-case $(CI_TEST_VIEWS)
	@echo "ci: 21 passed, 0 failed"

# Rate accumulator and stop of one stream against their definitions, and the same on two planted wrong forms of the
# stream and with gate control's edge after a write kept for M and N alone, which leaves a stop's word pending
.PHONY: rate-check rate-check-case
rate-check:
	bash tests/rate/run.sh

RATE_CASES := rate_m_at_once rate_held_decision
rate-check-case:
	@mkdir -p build/rate_case
	@for case in $(RATE_CASES); do \
	  sed -f tests/cases/$$case.sed rtl/mstg_stream.sv > build/rate_case/$$case.sv; \
	  if cmp -s rtl/mstg_stream.sv build/rate_case/$$case.sv; then echo "rate case $$case: the sed changed nothing"; exit 1; fi; \
	  if RATE_STREAM=build/rate_case/$$case.sv RATE_OUT=build/rate_case/$$case bash tests/rate/run.sh > build/rate_case/$$case.log 2>&1; then \
	    echo "rate check passed the planted form $$case"; exit 1; fi; \
	  grep -m 1 "^RATE FAIL" build/rate_case/$$case.log | sed "s/^/$$case: /"; \
	done
	@if RATE_PLUSARGS=+rate_tail_only RATE_OUT=build/rate_case/tail bash tests/rate/run.sh > build/rate_case/tail.log 2>&1; then \
	  echo "rate check passed a stop with no edge after it"; exit 1; fi
	@grep -m 1 "^RATE FAIL.*queue write pending" build/rate_case/tail.log | sed "s/^/rate_tail_only: /"
