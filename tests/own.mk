# The project's own measurements on the layout and the scan netlist, included from the top Makefile

.PHONY: own own-cases trunk-report trunk-report-case shares shares-case sram-hold sram-hold-case scan-shift scan-shift-case scan-phy-case
.PHONY: worst-paths worst-paths-case

OWN_DB ?= $(FLOW_OUT)/final.odb
OWN_SCAN_NETLIST ?= $(FLOW_OUT)/final.v
OWN_OUT ?= build/own
OWN_SESSIONS := ss_func ss_shift ff_func ff_shift

# One OpenROAD session of a script: $(1) script, $(2) report without .txt, $(3) corner, $(4) mode, $(5) case file
own_session = OWN_DB=$(OWN_DB) OWN_REPORT=$(2).txt OWN_CORNER=$(3) OWN_MODE=$(4) OWN_CASE=$(5) \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/$(1).tcl > $(2).log 2>&1

own: trunk-report clock-slew shares sram-hold scan-shift worst-paths
own-cases: trunk-report-case clock-slew-case shares-case sram-hold-case scan-shift-case scan-phy-case phy-table-case worst-paths-case revision-pairs-case

# Trunk report: the region table at SS in func, the SRAM gates and the gate enables in both modes at both corners
# The sessions read sign-off's views of the sequential libraries, as the hand-off's do, because with the
# kit's views no shift clock edge passes a gate that scan_en holds open and the SRAM gates have no arrival.
trunk_libs = FLOW_LIBS="$(HANDOFF_LIBS_SS)" BACKEND_FAST_LIBS="$(HANDOFF_LIBS_FF)"

trunk-report: | $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_FF)
	@mkdir -p $(OWN_OUT)/trunk
	@rm -f $(OWN_OUT)/trunk/*.txt
	@status=0; for session in $(OWN_SESSIONS); do \
	  $(trunk_libs) $(call own_session,trunk_report,$(OWN_OUT)/trunk/$$session,$${session%_*},$${session#*_},) || status=1; \
	  test -s $(OWN_OUT)/trunk/$$session.txt || { echo "trunk report: the $$session session wrote no report"; tail -5 $(OWN_OUT)/trunk/$$session.log; status=1; }; \
	done; \
	cat $(addprefix $(OWN_OUT)/trunk/,$(addsuffix .txt,$(OWN_SESSIONS))) > $(OWN_OUT)/trunk_report.txt 2>/dev/null; \
	grep -hE "^(trunk report|FAIL)" $(OWN_OUT)/trunk_report.txt; exit $$status

# The planted faults must each give a FAIL line. The SRAM faults need a database with the SRAM gates.
trunk-report-case: | $(HANDOFF_LIBS_SS)
	@mkdir -p $(OWN_OUT)/trunk_case
	@rm -f $(OWN_OUT)/trunk_case/*.txt
	@if $(trunk_libs) $(call own_session,trunk_report,$(OWN_OUT)/trunk_case/ss_func,ss,func,tests/cases/trunk_planted.tcl); then \
	  echo "trunk report passed the planted faults"; exit 1; fi
	@test -s $(OWN_OUT)/trunk_case/ss_func.txt || { grep -v STA-1212 $(OWN_OUT)/trunk_case/ss_func.log | tail -5; echo "trunk report: the planted case wrote no report"; exit 1; }
	@for miss in "skew under" "PHY row" "insertion of" "u_gate_ctl.*/ENA setup" "SRAM clock pin g_stream.3..u_stream.u_tile_ram.u_macro/clk has no SRAM gate" \
	    "SRAM gate g_stream.3..u_stream.u_tile_ram.u_gate clocks no SRAM" "SRAM clock pin g_stream.1..u_stream.u_queue_ram.u_macro/rclk: insertion" \
	    "SRAM gate u_sdp.u_sdp_ram.u_gate/ENA setup" "SRAM clock pin g_stream.2..u_stream.u_queue_ram.u_macro/wclk (queue write): .*outside" \
	    "SRAM clock pin g_stream.1..u_stream.u_queue_ram.u_macro/rclk (queue read): .*outside"; do \
	  grep -q "^FAIL: .*$$miss" $(OWN_OUT)/trunk_case/ss_func.txt || { echo "trunk report: no FAIL for $$miss"; exit 1; }; \
	done
	@grep -E "^FAIL" $(OWN_OUT)/trunk_case/ss_func.txt

# Gated and SLVT shares
shares: | $(FLOW_LIBS)
	@mkdir -p $(OWN_OUT)
	@rm -f $(OWN_OUT)/shares.txt
	@$(call own_session,shares,$(OWN_OUT)/shares,ss,func,) || { tail -5 $(OWN_OUT)/shares.log; grep -E "^FAIL" $(OWN_OUT)/shares.txt; exit 1; }
	@grep -E "^(lclk flops behind|SLVT logic|shares:)" $(OWN_OUT)/shares.txt

# The planted shares must give both FAIL lines
shares-case: | $(FLOW_LIBS)
	@mkdir -p $(OWN_OUT)/shares_case
	@rm -f $(OWN_OUT)/shares_case/shares.txt
	@if $(call own_session,shares,$(OWN_OUT)/shares_case/shares,ss,func,tests/cases/shares_planted.tcl); then \
	  echo "shares passed the planted case"; exit 1; fi
	@for miss in "behind regional gates" "SLVT logic cells"; do \
	  grep -q "^FAIL: .*$$miss" $(OWN_OUT)/shares_case/shares.txt || { echo "shares: no FAIL for $$miss"; exit 1; }; \
	done
	@grep -E "^FAIL" $(OWN_OUT)/shares_case/shares.txt

# SRAM input buffers, PHY port slack and lclk windows, at SS and FF
sram-hold: | $(FLOW_LIBS) $(BACKEND_FAST_LIBS)
	@mkdir -p $(OWN_OUT)/sram_hold
	@rm -f $(OWN_OUT)/sram_hold/*.txt
	@status=0; for corner in ss ff; do \
	  $(call own_session,sram_hold,$(OWN_OUT)/sram_hold/$$corner,$$corner,func,) || status=1; \
	  test -s $(OWN_OUT)/sram_hold/$$corner.txt || { echo "sram hold: the $$corner session wrote no report"; tail -5 $(OWN_OUT)/sram_hold/$$corner.log; status=1; }; \
	done; \
	cat $(OWN_OUT)/sram_hold/ss.txt $(OWN_OUT)/sram_hold/ff.txt > $(OWN_OUT)/sram_hold.txt 2>/dev/null; \
	grep -hE "^(sram hold|FAIL)" $(OWN_OUT)/sram_hold.txt; exit $$status

# With the PHY outputs left untimed, the report must fail on the missing section, and with 30 ps more hold
# uncertainty on the SRAM inputs at FF
sram-hold-case: | $(FLOW_LIBS) $(BACKEND_FAST_LIBS)
	@mkdir -p $(OWN_OUT)/sram_hold_case
	@rm -f $(OWN_OUT)/sram_hold_case/*.txt
	@if $(call own_session,sram_hold,$(OWN_OUT)/sram_hold_case/ss,ss,func,tests/cases/sram_hold_untimed_phy.tcl); then \
	  echo "sram hold passed with the PHY outputs untimed"; exit 1; fi
	@grep -E "^FAIL: PHY outputs" $(OWN_OUT)/sram_hold_case/ss.txt
	@if $(call own_session,sram_hold,$(OWN_OUT)/sram_hold_case/ff,ff,func,tests/cases/sram_hold_uncertainty.tcl); then \
	  echo "sram hold passed with 30 ps more hold uncertainty"; exit 1; fi
	@grep -E "^FAIL: .* input hold .* under 10" $(OWN_OUT)/sram_hold_case/ff.txt | head -3

# Scan shift through every chain of the scan netlist
scan-shift: | $(FLOW_LIBS)
	@bash tests/scan/run.sh $(OWN_SCAN_NETLIST) $(OWN_OUT)/scan

# The same netlist with one chain cut must fail in simulation
scan-shift-case: | $(FLOW_LIBS)
	@mkdir -p $(OWN_OUT)/scan_case
	@rm -f $(OWN_OUT)/scan_case/case.log
	@python3 tests/scan/scan_chains.py cut $(OWN_SCAN_NETLIST) 3 $(OWN_OUT)/scan_case/mstg.cut.v
	@if bash tests/scan/run.sh $(OWN_OUT)/scan_case/mstg.cut.v $(OWN_OUT)/scan_case > $(OWN_OUT)/scan_case/case.log 2>&1; then \
	  cat $(OWN_OUT)/scan_case/case.log; echo "scan shift passed with chain 3 cut"; exit 1; fi
	@grep -q "^SCAN FAIL: chain 3, " $(OWN_OUT)/scan_case/run.log || { cat $(OWN_OUT)/scan_case/case.log; echo "scan shift: chain 3 not seen broken in simulation"; exit 1; }
	@grep -E "FAIL|cut" $(OWN_OUT)/scan_case/case.log

# With one PHY output ungated and the beat outputs tied low, both PHY checks must fail
scan-phy-case: | $(FLOW_LIBS)
	@mkdir -p $(OWN_OUT)/scan_phy_case
	@rm -f $(OWN_OUT)/scan_phy_case/case.log
	@python3 tests/cases/scan_phy_planted.py $(OWN_SCAN_NETLIST) $(OWN_OUT)/scan_phy_case/mstg.planted.v
	@if bash tests/scan/run.sh $(OWN_OUT)/scan_phy_case/mstg.planted.v $(OWN_OUT)/scan_phy_case > $(OWN_OUT)/scan_phy_case/case.log 2>&1; then \
	  cat $(OWN_OUT)/scan_phy_case/case.log; echo "scan shift passed the planted PHY faults"; exit 1; fi
	@for miss in "phy_tx_valid is 1 at shift edge" "phy_tx_data\[[0-9]*\] is 0 with scan_en at 0"; do \
	  grep -q "^SCAN FAIL: $$miss" $(OWN_OUT)/scan_phy_case/run.log || { cat $(OWN_OUT)/scan_phy_case/case.log; echo "scan shift: no FAIL for $$miss"; exit 1; }; \
	done
	@grep -E "FAIL" $(OWN_OUT)/scan_phy_case/case.log

# Worst paths: the five worst setup endpoints at SS and hold endpoints at FF in each mode, on sign-off's
# parasitics of the corner and its views of the sequential libraries
# Each session times one corner in one mode, as sign-off does, because sign-off's constraint procedures let
# a session set a port's reference-pin input delay only once.
WORST_PATHS_SESSIONS := ss_func ss_shift ff_func ff_shift

# One session: $(1) report without .txt, $(2) corner, $(3) mode, $(4) case file
worst_paths_session = OWN_SPEF=$(SIGNOFF_OUT)/parasitics/$$(echo $(2) | tr a-z A-Z).spef $(trunk_libs) \
  $(call own_session,worst_paths,$(1),$(2),$(3),$(4))

worst-paths: | $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_FF)
	@mkdir -p $(OWN_OUT)/worst_paths
	@rm -f $(OWN_OUT)/worst_paths/*.txt $(OWN_OUT)/worst_paths/*.rpt
	@status=0; for session in $(WORST_PATHS_SESSIONS); do \
	  $(call worst_paths_session,$(OWN_OUT)/worst_paths/$$session,$${session%_*},$${session#*_},) || status=1; \
	  test -s $(OWN_OUT)/worst_paths/$$session.txt || { echo "worst paths: the $$session session wrote no report"; grep -v STA-1212 $(OWN_OUT)/worst_paths/$$session.log | tail -5; status=1; }; \
	done; \
	cat $(addprefix $(OWN_OUT)/worst_paths/,$(addsuffix .txt,$(WORST_PATHS_SESSIONS))) > $(OWN_OUT)/worst_paths.txt 2>/dev/null; \
	grep -hE "^(worst paths [a-z]+ [a-z]+:|FAIL)" $(OWN_OUT)/worst_paths.txt; exit $$status

# With 100 ps more setup uncertainty on every clock, the worst setup slack at SS in each mode must fall by
# that much
WORST_PATHS_CASE ?= tests/cases/worst_paths_uncertainty.tcl
WORST_PATHS_CASE_FALL := 100
worst_paths_worst = sed -n 's/^worst paths ss [a-z]*: [0-9]* setup paths, worst \(-\{0,1\}[0-9.]*\) ps at .*/\1/p' $(1)

worst-paths-case: | $(HANDOFF_LIBS_SS)
	@mkdir -p $(OWN_OUT)/worst_paths_case
	@rm -f $(OWN_OUT)/worst_paths_case/*.txt $(OWN_OUT)/worst_paths_case/*.rpt
	@for mode in func shift; do \
	  $(call worst_paths_session,$(OWN_OUT)/worst_paths_case/$${mode}_plain,ss,$$mode,) \
	    || { grep -v STA-1212 $(OWN_OUT)/worst_paths_case/$${mode}_plain.log | tail -5; exit 1; }; \
	  $(call worst_paths_session,$(OWN_OUT)/worst_paths_case/$${mode}_case,ss,$$mode,$(WORST_PATHS_CASE)) \
	    || { grep -v STA-1212 $(OWN_OUT)/worst_paths_case/$${mode}_case.log | tail -5; exit 1; }; \
	  plain=$$($(call worst_paths_worst,$(OWN_OUT)/worst_paths_case/$${mode}_plain.txt)); \
	  planted=$$($(call worst_paths_worst,$(OWN_OUT)/worst_paths_case/$${mode}_case.txt)); \
	  test -n "$$plain" -a -n "$$planted" || { echo "worst paths case: no worst setup slack in the $$mode reports"; exit 1; }; \
	  awk -v mode=$$mode -v plain=$$plain -v planted=$$planted -v fall=$(WORST_PATHS_CASE_FALL) 'BEGIN { \
	    printf "worst paths case %s: worst setup slack %.3f ps, %.3f ps with the case\n", mode, plain, planted; \
	    if (plain - planted < fall - 0.01 || plain - planted > fall + 0.01) { printf "worst paths case %s: it fell by %.3f ps, not %s ps\n", mode, plain - planted, fall; exit 1 } }' \
	    || exit 1; \
	done

# Spare list and revision pairs: the hand-off's spares.csv read back against the final database, every spare
# tied and unloaded and every revision pair whole (scripts/handoff_spares_check.tcl, as make handoff-check
# runs it)
.PHONY: revision-pairs revision-pairs-case
revision-pairs: $(HANDOFF_OUT)/spares.csv
	@mkdir -p $(OWN_OUT)
	@CHECK_DB=$(OWN_DB) CHECK_VIEW=$< CHECK_GROUPS="$(HANDOFF_SPARE_GROUPS)" CHECK_METAL_REVISION=$(REVISION_METAL) \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_spares_check.tcl > $(OWN_OUT)/revision_pairs.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|spares|revision)" $(OWN_OUT)/revision_pairs.log; \
	  grep -q "^spares: PASS" $(OWN_OUT)/revision_pairs.log && test $$status -eq 0

# The same read-back against metal revision 8'hff, which no layout sets, must fail
revision-pairs-case: $(HANDOFF_OUT)/spares.csv
	@mkdir -p $(OWN_OUT)
	@CHECK_DB=$(OWN_DB) CHECK_VIEW=$< CHECK_GROUPS="$(HANDOFF_SPARE_GROUPS)" CHECK_METAL_REVISION=ff \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_spares_check.tcl > $(OWN_OUT)/revision_pairs_case.log 2>&1 || true
	@if grep -q "^spares: PASS" $(OWN_OUT)/revision_pairs_case.log; then \
	  echo "revision pairs passed against metal revision 8'hff"; exit 1; fi
	@grep -E "^FAIL: metal revision" $(OWN_OUT)/revision_pairs_case.log
