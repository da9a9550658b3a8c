# Base check: the tree's routed database against release 1.2's recorded checksums
# The tree is release 1.2's design, so make final rebuilds that release's layout. Metal-only fixes of
# eco/ start from this database only after it has passed the comparison.

.PHONY: base base-check

# Full checksums of release 1.2's final.odb, final.def and final.v; their first 16 digits are the ones
# that the run record gives, and the check compares both.
BASE_SUMS := flow/base_1_2.sha256
BASE_RECORD := runs/signoff_08_spares.rst
BASE_OK := $(FLOW_OUT)/base.ok
base_check = python3 scripts/base_check.py --flow $(FLOW_OUT) --sums $(BASE_SUMS) --record $(BASE_RECORD) \
  --release "release 1.2" --out $(BASE_OK)

$(BASE_OK): $(FLOW_OUT)/final.gds $(BASE_SUMS) $(BASE_RECORD) scripts/base_check.py
	$(base_check)

base: $(BASE_OK)
base-check:
	$(base_check)
