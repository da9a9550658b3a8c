# REVISION read with the metal revision set by parameter, included from the top Makefile

.PHONY: revision-sim revision-sim-case

REVISION_OUT ?= build/revision

revision-sim:
	@bash tests/revision/run.sh $(REVISION_OUT)

# Bit 3 of the read data stuck at 1 must fail the 8'hA5 build
revision-sim-case:
	@mkdir -p $(REVISION_OUT)/case
	@if bash tests/revision/run.sh $(REVISION_OUT)/case tests/cases/revision_bit_stuck.sed > $(REVISION_OUT)/case/case.log 2>&1; then \
	  cat $(REVISION_OUT)/case/case.log; echo "revision sim passed with bit 3 of REVISION stuck at 1"; exit 1; fi
	@grep -q "^REVISION FAIL: response .*40ad, expected .*40a5" $(REVISION_OUT)/case/run_A5.log || { \
	  cat $(REVISION_OUT)/case/case.log; echo "revision sim: the stuck bit was not seen"; exit 1; }
	@grep -E "^REVISION (PASS|FAIL)" $(REVISION_OUT)/case/case.log
