# Layout comparison of this flow run with another

.PHONY: compare-layout compare-layout-case

COMPARE_OUT ?= $(FLOW_OUT)/compare
COMPARE_PYTHON ?= $(or $(PYTHON_EXE),python3)
COMPARE_THREADS := 4

# The report ends in EQUAL or DIFFER, and the target fails unless it is EQUAL
compare-layout:
	@test -n "$(OTHER)" || { echo "compare-layout: name the other flow folder (OTHER=<folder>)"; exit 2; }
	@mkdir -p $(COMPARE_OUT)
	$(COMPARE_PYTHON) scripts/layout_compare.py $(FLOW_OUT) $(OTHER) --work $(COMPARE_OUT)/work \
	  --report $(COMPARE_OUT)/report.txt --openroad "$(OPENROAD)" --threads $(COMPARE_THREADS)

# The comparison must find a cell moved by one site and a wire removed from a copy of this run
compare-layout-case:
	@mkdir -p $(COMPARE_OUT)/case
	CASE_BASE=$(FLOW_OUT) CASE_OUT=$(COMPARE_OUT)/case OPENROAD="$(OPENROAD)" \
	  $(COMPARE_PYTHON) tests/cases/layout_compare_moved.py
