# Gate-level simulation of the scan patterns and the fault sample, included from the top Makefile

.PHONY: pattern-sim pattern-sim-case

PATTERN_SIM_NETLIST ?= $(FLOW_OUT)/final.v
PATTERN_SIM_PATTERNS ?= $(FLOW_OUT)/atpg/mstg.patterns
PATTERN_SIM_FAULTS ?= $(FLOW_OUT)/atpg/faults.sample
PATTERN_SIM_OUT ?= $(FLOW_OUT)/pattern_sim
PATTERN_SIM_SAMPLES ?= 16
PATTERN_SIM_THREADS ?= 4
PATTERN_SIM_CASES ?= $(PATTERN_SIM_OUT)/cases

pattern_sim = python3 tests/atpg/pattern_sim.py run --threads $(PATTERN_SIM_THREADS) --libs $(FLOW_LIBS)
pattern_sim_case = python3 $(CURDIR)/tests/atpg/pattern_sim.py run --threads 2 --libs $(abspath $(FLOW_LIBS))

# Fault-free sample and fault sample on the scan netlist
pattern-sim: | $(FLOW_LIBS)
	@mkdir -p $(PATTERN_SIM_OUT)
	@$(pattern_sim) --netlist $(PATTERN_SIM_NETLIST) --patterns $(PATTERN_SIM_PATTERNS) --faults $(PATTERN_SIM_FAULTS) \
	  --samples $(PATTERN_SIM_SAMPLES) --out $(PATTERN_SIM_OUT) > $(PATTERN_SIM_OUT)/run.log 2>&1; status=$$?; \
	  grep -E "^(pattern sim|FAIL)" $(PATTERN_SIM_OUT)/run.log | grep -v "^pattern sim: \([A-Z][A-Z] \|class \)"; exit $$status

# The five-flop netlist with hand-made patterns and faults must pass, and fail with one expected bit flipped
# and with three faults given the wrong class. Each planted netlist of the test generator must pass on the
# generator's own patterns and sample, and fail with one of their expected bits flipped.
pattern-sim-case: atpg-cases | $(FLOW_LIBS)
	@rm -rf $(PATTERN_SIM_CASES)
	@mkdir -p $(PATTERN_SIM_CASES)
	@python3 tests/cases/pattern_sim_tiny.py $(PATTERN_SIM_CASES)/tiny
	@cd $(PATTERN_SIM_CASES)/tiny && $(pattern_sim_case) --netlist tiny.v \
	  --patterns tiny.patterns --faults tiny.faults --out good > good.log 2>&1 \
	  || { cat good.log; echo "pattern sim case: the five-flop netlist failed its hand-made patterns"; exit 1; }
	@grep -E "^pattern sim: PASS" $(PATTERN_SIM_CASES)/tiny/good.log
	@cd $(PATTERN_SIM_CASES)/tiny && for chains in 1 2; do \
	  $(pattern_sim_case) --netlist tiny.v --patterns tiny.patterns --shift-only $$chains --out shift_$$chains \
	    > shift_$$chains.log 2>&1 || { cat shift_$$chains.log; echo "pattern sim case: failed shifting chains $$chains alone"; exit 1; }; \
	done
	@cd $(PATTERN_SIM_CASES)/tiny && $(pattern_sim_case) --netlist tiny.v --patterns tiny.patterns --faults tiny.faults \
	  --no-hold --out no_hold > no_hold.log 2>&1 || { cat no_hold.log; echo "pattern sim case: failed with live loads in shift"; exit 1; }
	@cd $(PATTERN_SIM_CASES)/tiny && python3 $(CURDIR)/tests/cases/pattern_sim_flipped.py tiny.patterns flipped.patterns \
	  > flipped.txt && cat flipped.txt
	@cd $(PATTERN_SIM_CASES)/tiny && if $(pattern_sim_case) --netlist tiny.v \
	  --patterns flipped.patterns --out flipped > flipped.log 2>&1; then \
	  cat flipped.log; echo "pattern sim case: passed with an expected bit flipped"; exit 1; fi
	@grep -qF "$$(sed 's/.*pattern \([0-9]*\) \(.*\) expected \([01]\), flipped to \([01]\)/pattern \1: \2 is \3, expected \4/' \
	  $(PATTERN_SIM_CASES)/tiny/flipped.txt)" $(PATTERN_SIM_CASES)/tiny/flipped.log \
	  || { cat $(PATTERN_SIM_CASES)/tiny/flipped.log; echo "pattern sim case: the flipped bit is not named"; exit 1; }
	@grep -E "^FAIL" $(PATTERN_SIM_CASES)/tiny/flipped.log
	@cd $(PATTERN_SIM_CASES)/tiny && sed -e '/^fault 2 /s/ DC 2/ ND 2/' -e '/^fault 3 /s/ ND 0,1,2,3/ DC 2/' -e '/^fault 7 /s/ UU 0,1,2,3/ DC 1/' \
	  tiny.faults > misclassed.faults && if $(pattern_sim_case) --netlist tiny.v \
	  --patterns tiny.patterns --faults misclassed.faults --out misclassed > misclassed.log 2>&1; then \
	  cat misclassed.log; echo "pattern sim case: passed three faults of the wrong class"; exit 1; fi
	@for fault in "fault 2 u_rst.sync_reg/RESETN stuck-at-1 (ND): an unmasked bit differs" \
	    "fault 3 u_rst.meta_reg/RESETN stuck-at-1 (DC) on pattern 2: no unmasked bit differs" \
	    "fault 7 spare_nand/A stuck-at-1 (DC) on pattern 1: no unmasked bit differs"; do \
	  grep -qF "FAIL: $$fault" $(PATTERN_SIM_CASES)/tiny/misclassed.log \
	    || { cat $(PATTERN_SIM_CASES)/tiny/misclassed.log; echo "pattern sim case: no FAIL for $$fault"; exit 1; }; \
	done
	@grep -E "^FAIL" $(PATTERN_SIM_CASES)/tiny/misclassed.log
	@for case in $(ATPG_CASES); do \
	  out=$(PATTERN_SIM_CASES)/$$case; mkdir -p $$out; \
	  $(pattern_sim_case) --netlist tests/cases/$$case.v --patterns $(ATPG_OUT)/cases/$$case/$$case.patterns \
	    --faults $(ATPG_OUT)/cases/$$case/faults.sample --out $$out/good > $$out/good.log 2>&1 \
	    || { cat $$out/good.log; echo "pattern sim case: $$case failed on the generator's patterns"; exit 1; }; \
	  echo "$$case: $$(grep -E '^pattern sim: PASS' $$out/good.log)"; \
	  python3 tests/cases/pattern_sim_flipped.py $(ATPG_OUT)/cases/$$case/$$case.patterns $$out/flipped.patterns \
	    > $$out/flipped.txt || exit 1; \
	  if $(pattern_sim_case) --netlist tests/cases/$$case.v --patterns $$out/flipped.patterns --out $$out/flipped \
	    > $$out/flipped.log 2>&1; then cat $$out/flipped.log; echo "pattern sim case: $$case passed with a flipped bit"; exit 1; fi; \
	  grep -qF "$$(sed 's/.*pattern \([0-9]*\) \(.*\) expected \([01]\), flipped to \([01]\)/pattern \1: \2 is \3, expected \4/' \
	    $$out/flipped.txt)" $$out/flipped.log \
	    || { cat $$out/flipped.log; echo "pattern sim case: $$case: the flipped bit is not named"; exit 1; }; \
	  echo "$$case: $$(cat $$out/flipped.txt)"; grep -E "^FAIL: fault-free run" $$out/flipped.log; \
	done
