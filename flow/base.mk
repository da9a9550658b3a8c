# The base of a metal-only fix: release 1.2's layout, rebuilt from that release's commit in the
# repository's own history, and compared with the checksums that run signoff_08_spares recorded.
# The fix stage reads only a base that passed the comparison.

.PHONY: base base-check

BASE_COMMIT := f3a66f725a2589ebf9a415085bd790ef02c489e0
BASE_DIR := build/base
BASE_TREE := $(BASE_DIR)/tree
BASE_FLOW := $(BASE_TREE)/build/flow
# Full checksums of release 1.2's final.odb, final.def and final.v; their first 16 digits are the ones
# that the run record gives, and base-check compares both.
BASE_SUMS := flow/base_1_2.sha256
BASE_RECORD := runs/signoff_08_spares.rst
# The base build sees only these variables of the calling environment, so that none of this flow's
# settings reach release 1.2's make.
# A dry run (make -n) stays dry in the base's make too.
BASE_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)
BASE_ENV := env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" $(if $(PYTHON_EXE),PYTHON_EXE="$(PYTHON_EXE)")

$(BASE_TREE)/.commit:
	@rm -rf $(BASE_TREE); mkdir -p $(BASE_TREE)
	git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	@git rev-parse $(BASE_COMMIT) > $@

$(BASE_FLOW)/final.gds: $(BASE_TREE)/.commit
	@mkdir -p $(BASE_TREE)/build
	@echo "base: building release 1.2 from $(BASE_COMMIT) in $(BASE_TREE)"
	cd $(BASE_TREE) && $(BASE_ENV) $(MAKE) --no-print-directory $(BASE_DRY_RUN) final > ../build.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/build.log; exit 1; }

$(BASE_DIR)/base.ok: $(BASE_FLOW)/final.gds $(BASE_SUMS) $(BASE_RECORD) scripts/base_check.py
	python3 scripts/base_check.py --flow $(BASE_FLOW) --sums $(BASE_SUMS) --record $(BASE_RECORD) --out $@

base: $(BASE_DIR)/base.ok
base-check:
	python3 scripts/base_check.py --flow $(BASE_FLOW) --sums $(BASE_SUMS) --record $(BASE_RECORD) --out $(BASE_DIR)/base.ok
