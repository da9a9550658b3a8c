# Hand-off views of mstg for chip integration, from the final database of a flow run

# The layout handed off: the tree's, or with HANDOFF_FLOW a metal-only fix's flow folder, whose final
# views HANDOFF_FINAL_SCRIPT wrote
HANDOFF_FLOW ?= $(FLOW_OUT)
HANDOFF_FINAL_SCRIPT ?= flow/final.tcl

# Metal revision of the layout handed off (hex), which the spare list's read-back expects
REVISION_METAL ?= 00
export CHECK_METAL_REVISION := $(REVISION_METAL)

.PHONY: handoff handoff-check handoff-check-cases handoff-record phy-table-case spare-picture
comma := ,
space := $(subst ,, )

HANDOFF_OUT = $(HANDOFF_FLOW)/handoff
HANDOFF_DB = $(HANDOFF_FLOW)/final.odb
HANDOFF_PHY_OUT = $(HANDOFF_FLOW)/handoff_phy
HANDOFF_TRUNK_OUT = $(HANDOFF_FLOW)/handoff_trunk
HANDOFF_LIB_OUT = $(HANDOFF_FLOW)/handoff_lib
HANDOFF_MODEL_OUT = $(HANDOFF_FLOW)/handoff_model
HANDOFF_CHECK_OUT = $(HANDOFF_FLOW)/handoff_check
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),mstg_$(corner).$(mode).sdc))
HANDOFF_VIEWS := mstg.gds mstg.v mstg.scan_chains.txt mstg.lef mstg_ss.spef mstg_ff.spef mstg_ss.lib mstg_ff.lib \
  $(HANDOFF_SDCS) phy_timing.rst phy_timing.csv trunk_report.txt spares.csv mstg.patterns fault_summary.txt
HANDOFF_TRUNK_SESSIONS := ss_func ss_shift ff_func ff_shift

# Sign-off's views of the kit's libraries
# Sign-off times with copies of the sequential libraries in which the clock gates' falling-only arcs have
# no condition, since with the kit's condition a gate that scan_en holds open passes no rising edge. Every
# hand-off session reads the same views, so shift-mode figures count the gated registers as sign-off does.
handoff_lib = $(if $(findstring _SEQ_,$(notdir $(1))),$(HANDOFF_LIB_OUT)/$(notdir $(1)),$(1))
HANDOFF_LIBS_SS = $(foreach lib,$(FLOW_LIBS),$(call handoff_lib,$(lib)))
HANDOFF_LIBS_FF = $(foreach lib,$(BACKEND_FAST_LIBS),$(call handoff_lib,$(lib)))
export HANDOFF_OUT HANDOFF_DB HANDOFF_LIBS_SS HANDOFF_LIBS_FF HANDOFF_MODEL_OUT

$(HANDOFF_LIB_OUT)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.partial && mv $@.partial $@

# One OpenROAD session of a hand-off stage: $(1) script in flow/, $(2) log name, $(3) environment
run_handoff = @mkdir -p $(HANDOFF_OUT) $(HANDOFF_FLOW)/logs; start=$$(date +%s); echo "handoff: $(2)"; \
  $(3) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/$(1).tcl > $(HANDOFF_FLOW)/logs/$(2).log 2>&1 \
  || { grep -v STA-1212 $(HANDOFF_FLOW)/logs/$(2).log | tail -20; exit 1; }; \
  echo "handoff: $(2) took $$(( $$(date +%s) - start )) s"

# One session of the PHY table: $(1) report without extension, $(2) corner, $(3) case file
phy_session = OWN_DB=$(HANDOFF_DB) OWN_SPEF=$(HANDOFF_OUT)/mstg_$(2).spef OWN_REPORT=$(1) OWN_CORNER=$(2) OWN_CASE=$(3) \
  FLOW_LIBS="$(HANDOFF_LIBS_SS)" BACKEND_FAST_LIBS="$(HANDOFF_LIBS_FF)" \
  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/phy_table.tcl > $(1).log 2>&1

handoff: $(HANDOFF_OUT)/MANIFEST
	@cat $<

# The manifest is written when a view changes, with the commit of that build: the checkout's, or in a tree
# exported without history, the one that HANDOFF_COMMIT names
HANDOFF_COMMIT ?=
$(HANDOFF_OUT)/MANIFEST: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))
	@commit="$(HANDOFF_COMMIT)"; \
	test -n "$$commit" || commit="$$(git rev-parse HEAD 2>/dev/null)$$(git diff --quiet HEAD 2>/dev/null || echo ', with local changes')"; \
	test -n "$${commit%%, *}" || { echo "handoff: no git history here; name the commit of this tree with HANDOFF_COMMIT="; exit 1; }; \
	database=$$(sha256sum $(HANDOFF_DB) | cut -d' ' -f1); \
	cd $(HANDOFF_OUT) && { \
	  echo "mstg hand-off views from $(abspath $(HANDOFF_DB)), written by make handoff (flow/handoff.mk)"; \
	  echo "commit $$commit, OpenROAD $(strip $(OPENROAD_VERSION))"; \
	  echo "database $$database"; \
	  echo; \
	  for view in $(HANDOFF_VIEWS); do \
	    case $$view in \
	      mstg.gds) generator="$(HANDOFF_FINAL_SCRIPT) (final.gds)";; \
	      mstg.v) generator="$(HANDOFF_FINAL_SCRIPT) (final.v)";; \
	      mstg.scan_chains.txt) generator="scripts/handoff_chains.py";; \
	      mstg.lef) generator="flow/handoff_abstract.tcl";; \
	      mstg_*.spef) generator="flow/handoff_extract.tcl (one extraction for both corners)";; \
	      mstg_*.lib) generator="flow/handoff_model.tcl, scripts/handoff_model_arcs.py";; \
	      mstg_*.sdc) generator="flow/handoff_sdc.tcl";; \
	      phy_timing.*) generator="scripts/phy_table.tcl, scripts/handoff_phy.py";; \
	      trunk_report.txt) generator="scripts/handoff_trunk.tcl (scripts/trunk_report.tcl)";; \
	      spares.csv) generator="scripts/handoff_spares.tcl";; \
	      mstg.patterns) generator="atpg/ through make atpg (mstg.patterns)";; \
	      fault_summary.txt) generator="atpg/ through make atpg (fault_report.txt)";; \
	    esac; \
	    printf '%-21s %s  %s\n' $$view $$(sha256sum $$view | cut -d' ' -f1) "$$generator"; \
	  done; \
	} > MANIFEST.partial && mv MANIFEST.partial MANIFEST

# Layout and netlist, as the final stage wrote them
$(HANDOFF_OUT)/mstg.gds: $(HANDOFF_DB)
	@mkdir -p $(dir $@)
	@test -s $(HANDOFF_FLOW)/final.gds || { echo "handoff: no $(HANDOFF_FLOW)/final.gds"; exit 1; }
	cp $(HANDOFF_FLOW)/final.gds $@
$(HANDOFF_OUT)/mstg.v: $(HANDOFF_DB)
	@mkdir -p $(dir $@)
	@test -s $(HANDOFF_FLOW)/final.v || { echo "handoff: no $(HANDOFF_FLOW)/final.v"; exit 1; }
	cp $(HANDOFF_FLOW)/final.v $@

# Scan chain list, traced from the netlist and compared with the list that scan stitching wrote
$(HANDOFF_OUT)/mstg.scan_chains.txt: $(HANDOFF_OUT)/mstg.v $(HANDOFF_FLOW)/scan/mstg.scan_chains.txt scripts/handoff_chains.py tests/scan/scan_chains.py
	@python3 scripts/handoff_chains.py write $(HANDOFF_OUT)/mstg.v $(HANDOFF_FLOW)/scan/mstg.scan_chains.txt $@

# Abstract and parasitics
# The platform has one set of extraction rules, so the SS and FF files are one extraction.
$(HANDOFF_OUT)/mstg.lef: $(HANDOFF_DB) flow/handoff_abstract.tcl
	$(call run_handoff,handoff_abstract,handoff_abstract,)
$(HANDOFF_OUT)/mstg_ss.spef $(HANDOFF_OUT)/mstg_ff.spef &: $(HANDOFF_DB) flow/handoff_extract.tcl
	$(call run_handoff,handoff_extract,handoff_extract,)

# Timing models and constraints
# The session writes write_timing_model's model and the PHY ports' early and late arcs, which are then
# merged into the one Liberty of the corner.
$(HANDOFF_OUT)/mstg_%.lib: $(HANDOFF_OUT)/mstg_%.spef flow/handoff_model.tcl scripts/handoff_model_arcs.py flow/sdc/mstg.func.sdc \
    /opt/signoff/sdc.tcl | $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_FF)
	$(call run_handoff,handoff_model,handoff_model_$*,HANDOFF_CORNER=$*)
	@python3 scripts/handoff_model_arcs.py $(HANDOFF_MODEL_OUT)/mstg_$*.base.lib $(HANDOFF_MODEL_OUT)/mstg_$*.arcs $@
# One file of constraints for each mode and corner, as sign-off resolves the mean-arrival budgets there
define handoff_sdc_rule
$(HANDOFF_OUT)/mstg_$(1).$(2).sdc: $(HANDOFF_OUT)/mstg_$(1).spef flow/handoff_sdc.tcl flow/sdc/mstg.$(2).sdc /opt/signoff/sdc.tcl \
    | $$(HANDOFF_LIBS_SS) $$(HANDOFF_LIBS_FF)
	$$(call run_handoff,handoff_sdc,handoff_sdc_$(1)_$(2),HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(corner),$(mode)))))

# PHY-interface timing table, at SS and FF in the functional mode
$(HANDOFF_OUT)/phy_timing.rst $(HANDOFF_OUT)/phy_timing.csv &: $(HANDOFF_OUT)/mstg_ss.spef $(HANDOFF_OUT)/mstg_ff.spef \
    scripts/phy_table.tcl scripts/handoff_phy.py flow/sdc/mstg.func.sdc /opt/signoff/sdc.tcl | $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_FF)
	@mkdir -p $(HANDOFF_PHY_OUT)
	@rm -f $(HANDOFF_PHY_OUT)/*.rst $(HANDOFF_PHY_OUT)/*.csv
	@status=0; for corner in ss ff; do \
	  start=$$(date +%s); \
	  $(call phy_session,$(HANDOFF_PHY_OUT)/$$corner,$$corner,) || { tail -5 $(HANDOFF_PHY_OUT)/$$corner.log; status=1; }; \
	  grep -hE "^(phy table|FAIL)" $(HANDOFF_PHY_OUT)/$$corner.log; \
	  echo "handoff: phy table $$corner took $$(( $$(date +%s) - start )) s"; \
	done; exit $$status
	@python3 scripts/handoff_phy.py $(HANDOFF_PHY_OUT) flow/sdc/mstg.func.sdc $(HANDOFF_OUT)/phy_timing.rst $(HANDOFF_OUT)/phy_timing.csv

# The table must fail on a PHY output left without its output delay
phy-table-case: $(HANDOFF_OUT)/mstg_ss.spef | $(HANDOFF_LIBS_SS)
	@mkdir -p $(OWN_OUT)/phy_table_case
	@rm -f $(OWN_OUT)/phy_table_case/*.rst $(OWN_OUT)/phy_table_case/*.csv
	@if $(call phy_session,$(OWN_OUT)/phy_table_case/ss,ss,tests/cases/phy_table_untimed_port.tcl); then \
	  echo "phy table passed with an untimed PHY output"; exit 1; fi
	@grep -q "^FAIL: phy_tx_data\[17\] " $(OWN_OUT)/phy_table_case/ss.log || { tail -5 $(OWN_OUT)/phy_table_case/ss.log; echo "phy table: no FAIL for phy_tx_data[17]"; exit 1; }
	@grep -E "^FAIL" $(OWN_OUT)/phy_table_case/ss.log

# Per-region trunk report at SS and FF in both modes, measured afresh on the same database
# Misses of its targets stay in the report that is handed over. A session that wrote no summary fails here.
$(HANDOFF_OUT)/trunk_report.txt: $(HANDOFF_DB) scripts/handoff_trunk.tcl scripts/trunk_report.tcl flow/sdc/mstg.func.sdc \
    flow/sdc/mstg.shift.sdc /opt/signoff/sdc.tcl | $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_FF)
	@mkdir -p $(HANDOFF_TRUNK_OUT)
	@rm -f $(HANDOFF_TRUNK_OUT)/*.txt
	@for session in $(HANDOFF_TRUNK_SESSIONS); do \
	  start=$$(date +%s); \
	  OWN_DB=$(HANDOFF_DB) OWN_REPORT=$(HANDOFF_TRUNK_OUT)/$$session.txt OWN_CORNER=$${session%_*} OWN_MODE=$${session#*_} OWN_CASE= \
	    FLOW_LIBS="$(HANDOFF_LIBS_SS)" BACKEND_FAST_LIBS="$(HANDOFF_LIBS_FF)" \
	    $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_trunk.tcl > $(HANDOFF_TRUNK_OUT)/$$session.log 2>&1; \
	  grep -q "^trunk report $${session%_*} $${session#*_}: " $(HANDOFF_TRUNK_OUT)/$$session.txt 2>/dev/null \
	    || { grep -v STA-1212 $(HANDOFF_TRUNK_OUT)/$$session.log | tail -5; echo "handoff: no trunk report summary for $$session"; exit 1; }; \
	  grep -hE "^(trunk report|FAIL)" $(HANDOFF_TRUNK_OUT)/$$session.txt; \
	  echo "handoff: trunk report $$session took $$(( $$(date +%s) - start )) s"; \
	done
	@{ echo "mstg lclk trunk report: regions and gate enables at SS and FF in both modes, by scripts/handoff_trunk.tcl"; \
	  echo "(scripts/trunk_report.tcl with its region table in every session; region limits judged at SS only)"; \
	  for session in $(HANDOFF_TRUNK_SESSIONS); do echo; cat $(HANDOFF_TRUNK_OUT)/$$session.txt; done; } > $@.partial
	@mv $@.partial $@

# Scan patterns and the fault summary, from the test generator's run on the same netlist
# The pattern file names the netlist that it was made from by its SHA-256, which must be the hand-off's.
HANDOFF_ATPG = $(HANDOFF_FLOW)/atpg
$(HANDOFF_OUT)/mstg.patterns $(HANDOFF_OUT)/fault_summary.txt &: $(HANDOFF_OUT)/mstg.v $(HANDOFF_ATPG)/mstg.patterns \
    $(HANDOFF_ATPG)/fault_report.txt
	@netlist=$$(sha256sum $(HANDOFF_OUT)/mstg.v | cut -d' ' -f1); \
	for file in mstg.patterns fault_report.txt; do \
	  head -5 $(HANDOFF_ATPG)/$$file | grep -q "sha256 $$netlist" \
	    || { echo "handoff: $(HANDOFF_ATPG)/$$file is not of the hand-off netlist"; exit 1; }; \
	done
	cp $(HANDOFF_ATPG)/mstg.patterns $(HANDOFF_OUT)/mstg.patterns
	cp $(HANDOFF_ATPG)/fault_report.txt $(HANDOFF_OUT)/fault_summary.txt

# Spare cells: place, unit, and for a flop its clock net and the regional gate or branch above it
# The fix column names the fix that wired a spare, from a metal-only fix stage's list (fix/spares_used.txt
# in its flow folder, with HANDOFF_FIX_NAME); the tree's own layout has none.
HANDOFF_FIX_USED = $(wildcard $(HANDOFF_FLOW)/fix/spares_used.txt)
HANDOFF_FIX_NAME ?=
$(HANDOFF_OUT)/spares.csv: $(HANDOFF_DB) $(HANDOFF_FIX_USED) scripts/handoff_spares.tcl scripts/handoff_spares_common.tcl
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_FLOW)/logs
	@HANDOFF_FIX_USED=$(HANDOFF_FIX_USED) HANDOFF_FIX_NAME="$(HANDOFF_FIX_NAME)" \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff_spares.tcl > $(HANDOFF_FLOW)/logs/handoff_spares.log 2>&1 \
	  || { tail -20 $(HANDOFF_FLOW)/logs/handoff_spares.log; exit 1; }
	@grep -E "^handoff spares: " $(HANDOFF_FLOW)/logs/handoff_spares.log

# Read-back of every view
# Each view is read once by the tool that will use it (KLayout, OpenROAD, OpenSTA, the scan shift test),
# and a summary with one PASS or FAIL line a view is written to $(HANDOFF_CHECK_OUT)/summary.txt, with
# what was read and what it gave in record.txt there. Sign-off's output of the same layout is read from
# HANDOFF_SIGNOFF; KLayout runs in HANDOFF_KLAYOUT (a Python with the klayout module, or klayout -b -r), and
# the timing models are read by OpenSTA's own command, HANDOFF_STA.
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_KLAYOUT ?= $(or $(PYTHON_EXE),klayout -b -r)
HANDOFF_STA ?= sta
# The read-back expects the plan's groups, the sum of the table, and not the spare stage's own count
HANDOFF_SPARE_GROUPS = $(shell echo '$(SPARE_UNIT_GROUPS)' | awk '{ for (i = 2; i <= NF; i += 2) sum += $$i; print sum }')
handoff_check = python3 scripts/handoff_check.py --views $(HANDOFF_OUT) --db $(HANDOFF_DB) --signoff $(HANDOFF_SIGNOFF) \
  --flow-out $(HANDOFF_FLOW) --platform $(PLATFORM_DIR) --threads $(HANDOFF_THREADS) --openroad "$(OPENROAD)" --sta "$(HANDOFF_STA)" \
  --klayout "$(HANDOFF_KLAYOUT)" --make "$(MAKE) --no-print-directory FLOW_THREADS=$(HANDOFF_THREADS)" \
  --spare-groups "$(HANDOFF_SPARE_GROUPS)"

handoff-check: $(HANDOFF_OUT)/MANIFEST | $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_FF)
	@$(handoff_check) --out $(HANDOFF_CHECK_OUT)

# Each check of the read-back must fail on its bad input from tests/cases/handoff_*
handoff-check-cases: $(HANDOFF_OUT)/MANIFEST | $(HANDOFF_LIBS_SS) $(HANDOFF_LIBS_FF)
	@$(handoff_check) --out $(OWN_OUT)/handoff_cases --cases tests/cases

# Spare groups over the floorplan, a small picture for the run record, and the routed layout with its pins
# for the README
spare-picture: $(HANDOFF_OUT)/spares.csv
	@klayout -zz -r scripts/spare_picture.py -rd layout_file=$(HANDOFF_FLOW)/final.def -rd lefs=$(subst $(space),$(comma),$(strip $(FLOW_LEFS))) \
	  -rd spares=$< -rd out=$(HANDOFF_FLOW)/spares.png

.PHONY: layout-picture
layout-picture: $(HANDOFF_FLOW)/final.gds
	@klayout -zz -r scripts/layout_picture.py -rd layout_file=$(HANDOFF_FLOW)/final.def -rd lefs=$(subst $(space),$(comma),$(strip $(FLOW_LEFS))) \
	  -rd out=$(HANDOFF_FLOW)/layout.png

# The metal-revision tie pairs of u_cfg and their bit nets up close, and a copy of the layout without the
# pair of bit 3 that the picture must refuse
.PHONY: revision-picture revision-picture-case
revision_picture = klayout -zz -r scripts/revision_picture.py -rd layout_file=$(1) -rd lefs=$(subst $(space),$(comma),$(strip $(FLOW_LEFS))) -rd out=$(2)
revision-picture: $(HANDOFF_FLOW)/final.def
	@$(call revision_picture,$<,$(HANDOFF_FLOW)/revision.png)

REVISION_CASE_OUT = $(OWN_OUT)/revision_picture_case
revision-picture-case: $(HANDOFF_FLOW)/final.def
	@rm -rf $(REVISION_CASE_OUT)
	@mkdir -p $(REVISION_CASE_OUT)
	@CASE_DEF=$< CASE_OUT=$(REVISION_CASE_OUT)/missing.def python3 tests/cases/revision_picture_missing.py
	@if $(call revision_picture,$(REVISION_CASE_OUT)/missing.def,$(REVISION_CASE_OUT)/revision.png) > $(REVISION_CASE_OUT)/picture.log 2>&1; then \
	  echo "revision picture: no failure without the pair of bit 3"; exit 1; fi
	@grep "found 14 revision cells (bits 0 1 2 4 5 6 7)" $(REVISION_CASE_OUT)/picture.log \
	  || { tail -5 $(REVISION_CASE_OUT)/picture.log; echo "revision picture: failed without naming the missing pair"; exit 1; }
	@test ! -e $(REVISION_CASE_OUT)/revision.png || { echo "revision picture: wrote a picture without the pair of bit 3"; exit 1; }

# Generated text of a released layout for runs/
# The PHY-interface timing table, the trunk report and the read-back's record are copied into runs/ under
# the release run's name, each under a first line that names its generator, the commit of the views (from
# the manifest) and the run. Run it with RUN=NAME after make handoff and make handoff-check.
HANDOFF_RECORD_DIR ?= runs
handoff-record: $(HANDOFF_OUT)/MANIFEST
	@test -n "$(RUN)" || { echo "handoff-record: name the run, as in make handoff-record RUN=signoff_05_release"; exit 1; }
	@cd $(HANDOFF_OUT) && for view in phy_timing.rst trunk_report.txt; do \
	  grep -q "^$$view .*$$(sha256sum $$view | cut -d' ' -f1)" MANIFEST || { echo "handoff-record: $$view is not the one in MANIFEST"; exit 1; }; \
	done
	@test -s $(HANDOFF_CHECK_OUT)/summary.txt || { echo "handoff-record: no $(HANDOFF_CHECK_OUT)/summary.txt; run make handoff-check first"; exit 1; }
	@grep -q "^database $$(sed -n 's/^database //p' $(HANDOFF_OUT)/MANIFEST)" $(HANDOFF_CHECK_OUT)/summary.txt \
	  || { echo "handoff-record: the read-back in $(HANDOFF_CHECK_OUT) is of another database"; exit 1; }
	@mkdir -p $(HANDOFF_RECORD_DIR)
	@commit=$$(sed -n 's/^commit \([^,]*\(, with local changes\)\{0,1\}\).*/\1/p' $(HANDOFF_OUT)/MANIFEST); \
	for entry in phy_timing.rst:"scripts/phy_table.tcl and scripts/handoff_phy.py through make handoff" \
	    trunk_report.txt:"scripts/handoff_trunk.tcl (scripts/trunk_report.tcl) through make handoff" \
	    record.txt:"scripts/handoff_check.py through make handoff-check"; do \
	  view=$${entry%%:*}; generator=$${entry#*:}; \
	  case $$view in \
	    record.txt) source=$(HANDOFF_CHECK_OUT)/record.txt; target=$(HANDOFF_RECORD_DIR)/$(RUN)_handoff_check.txt; mark="";; \
	    *.rst) source=$(HANDOFF_OUT)/$$view; target=$(HANDOFF_RECORD_DIR)/$(RUN)_$$view; mark=".. ";; \
	    *) source=$(HANDOFF_OUT)/$$view; target=$(HANDOFF_RECORD_DIR)/$(RUN)_$$view; mark="";; \
	  esac; \
	  { echo "$${mark}Generated by $$generator (flow/handoff.mk), commit $$commit, run $(RUN); not edited by hand."; \
	    if [ -n "$$mark" ]; then echo; fi; cat $$source; } > $$target.partial && mv $$target.partial $$target && echo "handoff-record: $$target"; \
	done

