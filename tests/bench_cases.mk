# Gate bench, proofs of the bench's mutant survivors and planted cases of the testbench, included from the top Makefile

.PHONY: gate-check gate-check-rtl gate-check-synth gate-check-final gate-check-case sram-gate-cases survivor-proofs
.PHONY: survivor-proofs-case
.PHONY: run-decision-cases

GATE_CHECK_OUT ?= build/gates
GATE_CHECK_SYNTH ?= $(FLOW_OUT)/synth/mstg.v
GATE_CHECK_FINAL ?= $(FLOW_OUT)/final.v
GATE_CHECK_JOBS ?= 4

# Regional and SRAM gates on the RTL and on both netlists
gate-check: gate-check-rtl gate-check-synth gate-check-final

gate-check-rtl:
	@GATE_CHECK_JOBS=$(GATE_CHECK_JOBS) bash tests/gates/run.sh rtl $(GATE_CHECK_OUT)/rtl

gate-check-synth: | $(FLOW_LIBS)
	@FLOW_LIBS="$(FLOW_LIBS)" GATE_CHECK_JOBS=$(GATE_CHECK_JOBS) bash tests/gates/run.sh $(GATE_CHECK_SYNTH) $(GATE_CHECK_OUT)/synth

gate-check-final: | $(FLOW_LIBS)
	@FLOW_LIBS="$(FLOW_LIBS)" GATE_CHECK_JOBS=$(GATE_CHECK_JOBS) bash tests/gates/run.sh $(GATE_CHECK_FINAL) $(GATE_CHECK_OUT)/final

# The SDP gate held open must fail the closed windows without the RTL's check of the enable terms, which must
# then fail it as well
GATE_CHECK_CASE := tests/cases/gate_sdp_open.sed

gate-check-case:
	@mkdir -p $(GATE_CHECK_OUT)/case
	@if GATE_CHECK_PLUSARGS=+terms_off GATE_CHECK_JOBS=$(GATE_CHECK_JOBS) bash tests/gates/run.sh rtl $(GATE_CHECK_OUT)/case \
	    $(GATE_CHECK_CASE) rtl/mstg_gate_ctl.sv > $(GATE_CHECK_OUT)/case/case.log 2>&1; then \
	  cat $(GATE_CHECK_OUT)/case/case.log; echo "gate check passed the SDP gate held open"; exit 1; fi
	@grep -q "^GATES FAIL .*SDP gate passed an edge with no SDP due" $(GATE_CHECK_OUT)/case/run.log || { \
	  cat $(GATE_CHECK_OUT)/case/case.log; echo "gate check: no closed window failed on the SDP gate"; exit 1; }
	@$(GATE_CHECK_OUT)/case/obj/Vmstg_gates_tb > $(GATE_CHECK_OUT)/case/terms.log 2>&1 || true
	@grep -q "^GATES FAIL .*SDP gate enable 1, its terms give 0" $(GATE_CHECK_OUT)/case/terms.log || { \
	  echo "gate check: the enable terms did not fail on the SDP gate"; exit 1; }
	@grep -hE "^GATES FAIL: " $(GATE_CHECK_OUT)/case/run.log $(GATE_CHECK_OUT)/case/terms.log

# A tile or SDP SRAM gate held open, or an SRAM gate's test enable tied high, must fail the SRAM wrapper's check of
# the macro's clock edges in functional mode, and the tile wrapper's scan_en tied high, which that check reads as
# the shift, the gate bench's own check of every SRAM clock edge
SRAM_GATE_CASES := tests/cases/gate_tile_sram_open.sed:rtl/mstg_tile_ram.sv tests/cases/gate_sdp_sram_open.sed:rtl/mstg_sdp_ram.sv \
  tests/cases/gate_tile_sram_test_enable.sed:rtl/mstg_tile_ram.sv tests/cases/gate_queue_sram_test_enable.sed:rtl/mstg_queue_ram.sv \
  tests/cases/gate_tile_scan_enable.sed:rtl/mstg_stream.sv

sram-gate-cases:
	@for pair in $(SRAM_GATE_CASES); do \
	  case_file=$${pair%%:*}; name=$$(basename $$case_file .sed); mkdir -p $(GATE_CHECK_OUT)/$$name; \
	  if GATE_CHECK_JOBS=$(GATE_CHECK_JOBS) bash tests/gates/run.sh rtl $(GATE_CHECK_OUT)/$$name $$case_file $${pair#*:} \
	      > $(GATE_CHECK_OUT)/$$name/case.log 2>&1; then \
	    echo "gate check passed $$name"; exit 1; fi; \
	  grep -m1 -E "clock edge with [a-z]* low in functional mode|SRAM clock +rose with its region .* access pin at 0" \
	    $(GATE_CHECK_OUT)/$$name/run.log || { echo "$$name: no SRAM clock check failed"; exit 1; }; \
	done

# Proofs that two survivors change nothing at the ports, and their planted cases: a reset synchronizer that
# clears only its first flop lets a one-cycle write reset through, and a queue write gate held open lets the
# macro see edges with wen_in low, which the proof's own assertion or the wrapper's functional-mode check names
SURVIVORS_OUT ?= build/survivors

survivor-proofs:
	@bash formal/survivors.sh $(SURVIVORS_OUT)

survivor-proofs-case:
	@mkdir -p $(SURVIVORS_OUT)/case_fifo $(SURVIVORS_OUT)/case_queue
	@if bash formal/survivors.sh $(SURVIVORS_OUT)/case_fifo tests/cases/reset_sync_one_clear.sed rtl/mstg_reset_sync.sv \
	    fifo_full > $(SURVIVORS_OUT)/case_fifo/case.log 2>&1; then \
	  cat $(SURVIVORS_OUT)/case_fifo/case.log; echo "survivor proof passed a one-cycle write reset"; exit 1; fi
	@grep -q "^fifo_full: FAIL, not proved: full_equal" $(SURVIVORS_OUT)/case_fifo/case.log || { \
	  cat $(SURVIVORS_OUT)/case_fifo/case.log; echo "survivor proof: the full flags did not differ"; exit 1; }
	@if bash formal/survivors.sh $(SURVIVORS_OUT)/case_queue tests/cases/queue_write_gate_open.sed rtl/mstg_queue_ram.sv \
	    queue_write > $(SURVIVORS_OUT)/case_queue/case.log 2>&1; then \
	  cat $(SURVIVORS_OUT)/case_queue/case.log; echo "survivor proof passed a queue write gate held open"; exit 1; fi
	@grep -q -E "^queue_write: FAIL, not proved: (write_enable_high|.* at rtl/mstg_queue_ram.sv)" $(SURVIVORS_OUT)/case_queue/case.log || { \
	  cat $(SURVIVORS_OUT)/case_queue/case.log; echo "survivor proof: no write edge with wen_in low"; exit 1; }
	@grep -hE "^(fifo_full|queue_write):" $(SURVIVORS_OUT)/case_fifo/case.log $(SURVIVORS_OUT)/case_queue/case.log

# Sign-off's bench on a staged copy of the tree, with a sed script applied to rtl/mstg_gate_ctl.sv or none:
# $(1) folder, $(2) sed script. It prints the bench verdict line and leaves the logs under $(1)/signoff.
BENCH_CASES_OUT ?= build/bench_cases
BENCH_CASES_JOBS ?= 4
RUN_NEXT_CASES := $(sort $(wildcard tests/cases/run_next_*.sed))

bench_on_stage = rm -rf $(1) && mkdir -p $(1)/tree && cp -r design.json signoff rtl tb model doc $(1)/tree/ && \
  if [ -n "$(2)" ]; then \
    sed -f $(2) rtl/mstg_gate_ctl.sv > $(1)/tree/rtl/mstg_gate_ctl.sv && \
    ! cmp -s rtl/mstg_gate_ctl.sv $(1)/tree/rtl/mstg_gate_ctl.sv || { echo "$(2) changes nothing in rtl/mstg_gate_ctl.sv"; false; }; \
  fi && \
  (cd $(1)/tree && signoff run signoff/mstg.toml --only bench -j $(BENCH_CASES_JOBS) --out $(abspath $(1))/signoff > $(abspath $(1))/signoff.log 2>&1; true) && \
  grep -E "^(PASS|FAIL) +bench" $(1)/signoff.log

# Wrong next-state forms of the run decision must each fail the bench, and the unplanted design must pass it
run-decision-cases:
	@mkdir -p $(BENCH_CASES_OUT)
	@status=0; \
	verdict=$$($(call bench_on_stage,$(BENCH_CASES_OUT)/run_next_none,)) || verdict="no verdict"; \
	echo "unplanted: $$verdict"; \
	case "$$verdict" in PASS*) ;; *) status=1 ;; esac; \
	for case_file in $(RUN_NEXT_CASES); do \
	  name=$$(basename $$case_file .sed); \
	  verdict=$$($(call bench_on_stage,$(BENCH_CASES_OUT)/$$name,$$case_file)) || verdict="no verdict"; \
	  runs=$$(grep -lE "^BENCH FAIL" $(BENCH_CASES_OUT)/$$name/signoff/bench/run.*.log 2>/dev/null | sed -E 's/.*run\.(.*)\.log/\1/' | tr '\n' ' '); \
	  echo "$$name: $$verdict$${runs:+, failing runs: $$runs}"; \
	  case "$$verdict" in FAIL*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status
