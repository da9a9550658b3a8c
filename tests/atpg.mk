# Stuck-at patterns and fault coverage of the scan netlist from the project's own generator, included from the
# top Makefile

.PHONY: atpg atpg-cases atpg-tool

ATPG_NETLIST ?= $(FLOW_OUT)/final.v
ATPG_OUT ?= $(FLOW_OUT)/atpg
ATPG_BUILD ?= $(ATPG_OUT)/tool
ATPG_THREADS ?= 4
ATPG_SEED ?= 1
ATPG_BACKTRACKS ?= 1000
ATPG_CASES := atpg_redundant atpg_branch

ATPG_SOURCES := $(wildcard atpg/*.cpp)
ATPG_HEADERS := $(wildcard atpg/*.h)
ATPG_OBJECTS := $(patsubst atpg/%.cpp,$(ATPG_BUILD)/%.o,$(ATPG_SOURCES))
ATPG_TOOL := $(ATPG_BUILD)/atpg
ATPG_CXX ?= g++
ATPG_FLAGS := -std=c++17 -O2 -Wall -Wextra

$(ATPG_BUILD)/%.o: atpg/%.cpp $(ATPG_HEADERS)
	@mkdir -p $(ATPG_BUILD)
	$(ATPG_CXX) $(ATPG_FLAGS) -c $< -o $@

$(ATPG_TOOL): $(ATPG_OBJECTS)
	$(ATPG_CXX) $(ATPG_FLAGS) -pthread -o $@ $^

atpg-tool: $(ATPG_TOOL)

atpg_run = $(ATPG_TOOL) --netlist $(1) --liberty "$(FLOW_LIBS)" --out $(2) --threads $(ATPG_THREADS) \
  --seed $(ATPG_SEED) --backtracks $(ATPG_BACKTRACKS) $(3)

# The run fails on anything it cannot read and on an aborted share above 1%
atpg: $(ATPG_TOOL) | $(FLOW_LIBS)
	@mkdir -p $(ATPG_OUT)
	@rm -f $(ATPG_OUT)/atpg.log $(ATPG_OUT)/fault_report.txt $(ATPG_OUT)/faults.txt $(ATPG_OUT)/faults.sample \
	  $(ATPG_OUT)/*.patterns
	@$(call atpg_run,$(ATPG_NETLIST),$(ATPG_OUT),) > $(ATPG_OUT)/atpg.log 2>&1; status=$$?; \
	  grep -E "^atpg: (PASS|FAIL)" $(ATPG_OUT)/atpg.log || tail -5 $(ATPG_OUT)/atpg.log; exit $$status

# Each planted case must give its expected classes, and must fail once one expected class is changed
atpg-cases: $(ATPG_TOOL) | $(FLOW_LIBS)
	@for case in $(ATPG_CASES); do \
	  out=$(ATPG_OUT)/cases/$$case; mkdir -p $$out; rm -f $$out/*.log; \
	  $(call atpg_run,tests/cases/$$case.v,$$out,--expect tests/cases/$$case.expect) > $$out/expected.log 2>&1 \
	    || { cat $$out/expected.log; echo "atpg cases: $$case does not give its expected classes"; exit 1; }; \
	  grep -E "^atpg: .* is |^atpg: PASS" $$out/expected.log; \
	  sed '0,/^[^#].* \(UR\|DC\)$$/{s/ UR$$/ DC/;t;s/ DC$$/ UR/}' tests/cases/$$case.expect > $$out/changed.expect; \
	  if $(call atpg_run,tests/cases/$$case.v,$$out/changed,--expect $$out/changed.expect) > $$out/changed.log 2>&1; then \
	    cat $$out/changed.log; echo "atpg cases: $$case passed with a changed expected class"; exit 1; fi; \
	  grep -q "MISMATCH" $$out/changed.log || { cat $$out/changed.log; echo "atpg cases: $$case failed, but not on the changed class"; exit 1; }; \
	  echo "atpg cases: $$case fails as it must with one class changed:"; grep "MISMATCH" $$out/changed.log; \
	done
