# mstg back end from the placed database: scan chains, clock trees, routing, ECO, GDS and sign-off

.PHONY: spares stitch cts shift-hold route eco-shift eco eco-lead eco-report eco-report-case eco-branch-case final

ROUTE_THREADS ?= 6
BACKEND_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))

# Clock trees: planned nominal arrivals at SS from the lclk pin (ps), and the tree's cells
# The PHY row aims below the middle of its window (65 to 130 ps), since its outputs have the least margin
# and the strobe input's hold is padded anyway.
CTS_PLAN_PHY := 90
CTS_PLAN_GATE := 135
CTS_PLAN_UNGATED := 200
CTS_PLAN_QUEUE_READ := 150
CTS_PLAN_GATED := 280
CTS_PAD_LIMIT := 12
CTS_TRUNK_PITCH := 80
CTS_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_BRANCH_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_PAD_BUFFER := BUFx4_ASAP7_75t_SL
# Each stream's 19 run copies hang on leaf buffers of CTS_RUN_CLUSTER copies below a buffer from the gates'
# branch, padded with slow cells to the arrival of the stream's gated region (some 140 ps after the gates'
# clock pins)
CTS_RUN_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_RUN_PAD_BUFFER := BUFx2_ASAP7_75t_R
CTS_RUN_CLUSTER := 7
# A register more than CTS_EARLY_SPREAD ps ahead of its regional tree's mean gets up to CTS_EARLY_PADS pads
# (the SDP region's two lone registers stood some 48 ps ahead; at 12 ps the tile-load region took 288 pads)
CTS_EARLY_SPREAD := 25
CTS_EARLY_PADS := 4
CTS_EARLY_PAD_DELAY := 10

# SRAM clock branches: the buffer for an SRAM clock pin without a gate, the leaf buffer that drives the wire
# from the gate to the SRAM, the pin buffer beside the SRAM, and how far the gate may stand from its root
# driver (um)
CTS_SRAM_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_SRAM_PAD_BUFFER := BUFx2_ASAP7_75t_L

# SRAM clock lead: low, aim and high end of the lead on the region's earliest register (ps, early at SS),
# for the tree stage on placement estimates and for the ECO round's routed parasitics. A pad's step is
# one of three flavours of BUFx2 (about 12, 15 and 21 ps at SS), and the ECO round trims the last few ps
# by the pin buffer's flavour. The lead stops where the skew under the gate, SRAM pin counted, would pass
# SRAM_LEAD_SKEW, 5 ps inside the trunk report's limit of 80.
CTS_SRAM_LEAD := 35 45 55
ECO_SRAM_LEAD := 10 20 30
ECO_SDP_LEAD := 0 20 30
SRAM_LEAD_SKEW := 75
SRAM_PAD_CELLS := BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R
SRAM_TRIM_CELLS := BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
CTS_SRAM_LEAF_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_SRAM_PIN_BUFFER := BUFx12f_ASAP7_75t_SL
CTS_SRAM_GATE_REACH := 12
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_PHY_CLUSTER := 8
CTS_PHY_LEAF_BUFFER := BUFx12f_ASAP7_75t_SL
# The tree aims 5 ps under the constraints' 50 ps clock-path limit, since routing moved clock slews by up to
# +12% of their estimate (up to +30% on a few nets).
CTS_MAX_SLEW := 45
# clknet_4_5__leaf_lclk_mux, estimated at 41.8 ps, routed to 51.6 ps at SS in a development build
CTS_REACH_SLEW := 38
CTS_REACH := 40
CTS_REACH_BUFFER := BUFx24_ASAP7_75t_SL
CTS_SETUP_MARGIN := 25
CTS_HOLD_MARGIN := 10

export ROUTE_THREADS BACKEND_FAST_LIBS
export CTS_PLAN_PHY CTS_PLAN_GATE CTS_PLAN_UNGATED CTS_PLAN_QUEUE_READ CTS_PLAN_GATED
export CTS_SRAM_LEAD ECO_SRAM_LEAD ECO_SDP_LEAD SRAM_LEAD_SKEW SRAM_PAD_CELLS SRAM_TRIM_CELLS
export CTS_SRAM_BUFFER CTS_SRAM_PAD_BUFFER CTS_SRAM_LEAF_BUFFER CTS_SRAM_PIN_BUFFER CTS_SRAM_GATE_REACH
export CTS_PAD_LIMIT CTS_TRUNK_PITCH CTS_TRUNK_BUFFER CTS_BRANCH_BUFFER CTS_PAD_BUFFER CTS_RUN_BUFFER CTS_RUN_PAD_BUFFER CTS_RUN_CLUSTER CTS_EARLY_SPREAD CTS_EARLY_PADS CTS_EARLY_PAD_DELAY
export CTS_PHY_CLUSTER CTS_PHY_LEAF_BUFFER CTS_BUFFERS CTS_MAX_SLEW CTS_REACH_SLEW CTS_REACH CTS_REACH_BUFFER CTS_SETUP_MARGIN CTS_HOLD_MARGIN

# Shift-mode hold repair after the trees, with the shift constraints alone
SHIFT_SDC := flow/sdc/mstg.shift_flow.sdc
# Routing and the post-route rounds' reroutes moved shift-mode hold by up to 6.4 ps (scan_in[4] into
# u_sdp.image_header[41] at SS, 8.0 ps before the shift round and 1.6 ps after it, in a development build),
# so the shift repairs aim higher than the functional ones: 16 ps on placement estimates and 14 ps on the
# routed wires.
SHIFT_HOLD_MARGIN := 16
ECO_SHIFT_HOLD_MARGIN := 14
export SHIFT_SDC SHIFT_HOLD_MARGIN ECO_SHIFT_HOLD_MARGIN

# Routing
# Decap cells are placed beside each clock driver and PHY register within DECAP_REACH um, before global routing
DECAP_REACH := 3
ROUTE_LAYER_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.2 M7 0.2
ROUTE_OVERFLOW_LIMIT := 0
# Repair with global-route parasitics, before detailed routing
# The hold margin is the post-route round's (ECO_HOLD_MARGIN) with the widening from the global-route
# estimate to the routed extraction on top (the gap table of the run record).
# On release 2.0's build the gap reached -12.3 ps at a register pin and -9.0 ps at an SRAM input, among the
# endpoints within 30 ps, and aims of 16 and 27 ps left no endpoint under the round's margins of 8 and 17.
ROUTE_SETUP_MARGIN := 25
ROUTE_HOLD_MARGIN := 14
ROUTE_SRAM_HOLD_MARGIN := 26
export ROUTE_LAYER_ADJUSTMENTS ROUTE_OVERFLOW_LIMIT DECAP_REACH ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SRAM_HOLD_MARGIN

# ECO rounds on the routed database, shift mode first, each on the flow's own extraction
# Hold repair reached its 5 ps margin and then lost about 4 ps to the new wires and to sign-off's
# extraction, so it aims at 8 ps. SRAM inputs, whose timing view is typical only, keep 10 ps at sign-off:
# an aim of 15 ps left 10.9 ps by the flow's extraction in a trial, and sign-off's reads some 1.6 ps less.
ECO_SETUP_MARGIN := 25
ECO_HOLD_MARGIN := 8
ECO_SRAM_HOLD_MARGIN := 17
ECO_REPORT_MIN_HOLD := 0

# The delay buffer of both rounds' hold repair, its delay taken low for hold and high for setup
# (BUFx2_ASAP7_75t_R gave 12 ps at FF and 26 to 49 ps at SS on the routed layout)
ECO_HOLD_BUFFER := BUFx2_ASAP7_75t_R
ECO_HOLD_BUFFER_FF := 10
ECO_HOLD_BUFFER_SS := 20
ECO_HOLD_BUFFER_SETUP_SS := 50
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SRAM_HOLD_MARGIN ECO_REPORT_MIN_HOLD
export ECO_HOLD_BUFFER ECO_HOLD_BUFFER_FF ECO_HOLD_BUFFER_SS ECO_HOLD_BUFFER_SETUP_SS
SIGNOFF_OUT := build/signoff/mstg

# Final views
FINAL_FILL_CELLS := $(foreach tag,L R SL,FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag))
FINAL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export FINAL_FILL_CELLS FINAL_GDS PLATFORM_DIR

# The project's own checks after sign-off, as make targets
OWN_CHECKS := trunk-report clock-slew shares sram-hold scan-shift worst-paths xcheck numbered-flops revision-pairs

# Stage stamps, hashed as in the flow
$(FLOW_OUT)/stamps/stitch: $(FLOW_OUT)/5_spares.odb flow-force
	$(call stamp,$< flow/scan_stitch.tcl flow/common.tcl,$(PLACE_PAD) $(OPENROAD_VERSION))
$(FLOW_OUT)/stamps/cts: $(FLOW_OUT)/6_stitch.odb flow-force
	$(call stamp,$< flow/cts.tcl flow/cts_reach.tcl flow/sram_lead.tcl flow/common.tcl $(FLOW_SDC_FILES),$(BACKEND_FAST_LIBS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(PLACE_PAD) \
	  $(CTS_PLAN_PHY) $(CTS_PLAN_GATE) $(CTS_PLAN_UNGATED) $(CTS_PLAN_QUEUE_READ) $(CTS_PLAN_GATED) \
	  $(CTS_SRAM_LEAD) $(SRAM_LEAD_SKEW) $(SRAM_PAD_CELLS) $(CTS_SRAM_BUFFER) $(CTS_SRAM_PAD_BUFFER) $(CTS_SRAM_LEAF_BUFFER) $(CTS_SRAM_PIN_BUFFER) $(CTS_SRAM_GATE_REACH) \
	  $(CTS_PAD_LIMIT) $(CTS_TRUNK_PITCH) $(CTS_TRUNK_BUFFER) $(CTS_BRANCH_BUFFER) $(CTS_PAD_BUFFER) $(CTS_RUN_BUFFER) $(CTS_RUN_PAD_BUFFER) $(CTS_RUN_CLUSTER) $(CTS_EARLY_SPREAD) $(CTS_EARLY_PADS) $(CTS_EARLY_PAD_DELAY) \
	  $(CTS_PHY_CLUSTER) $(CTS_PHY_LEAF_BUFFER) $(CTS_BUFFERS) $(CTS_MAX_SLEW) $(CTS_REACH_SLEW) $(CTS_REACH) $(CTS_REACH_BUFFER) $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) \
	  $(ROUTE_HOLD_MARGIN) $(ROUTE_SRAM_HOLD_MARGIN) $(ECO_SRAM_LEAD) $(ECO_SDP_LEAD))
$(FLOW_OUT)/stamps/shift_hold: $(FLOW_OUT)/7_cts.odb flow-force
	$(call stamp,$< flow/shift_hold.tcl flow/common.tcl $(SHIFT_SDC) flow/sdc/mstg.shift.sdc /opt/signoff/sdc.tcl,$(BACKEND_FAST_LIBS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(PLACE_PAD) $(SHIFT_HOLD_MARGIN))
$(FLOW_OUT)/stamps/route: $(FLOW_OUT)/7_shift.odb flow-force
	$(call stamp,$< flow/route.tcl flow/decap.tcl flow/sram_lead.tcl flow/revision.tcl flow/common.tcl $(FLOW_SDC_FILES),$(BACKEND_FAST_LIBS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_OVERFLOW_LIMIT) $(PLACE_PAD) $(DECAP_REACH) \
	  $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_SRAM_HOLD_MARGIN) $(ECO_SRAM_LEAD) $(ECO_SDP_LEAD))
$(FLOW_OUT)/stamps/eco_shift: $(FLOW_OUT)/8_route.odb flow-force
	$(call stamp,$< $(FLOW_OUT)/8_route.spef flow/eco_shift.tcl flow/eco_common.tcl flow/common.tcl $(SHIFT_SDC) flow/sdc/mstg.shift.sdc /opt/signoff/sdc.tcl,$(BACKEND_FAST_LIBS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(ECO_HOLD_MARGIN) $(ECO_SHIFT_HOLD_MARGIN) $(ECO_SRAM_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_HOLD_BUFFER_FF) $(ECO_HOLD_BUFFER_SS) $(PLACE_PAD))
$(FLOW_OUT)/stamps/eco: $(FLOW_OUT)/8_shift.odb flow-force
	$(call stamp,$< $(FLOW_OUT)/8_shift.spef flow/eco.tcl flow/sram_lead.tcl flow/eco_report.tcl flow/eco_sram.tcl flow/eco_setup.tcl flow/eco_lead.tcl flow/eco_common.tcl flow/common.tcl $(FLOW_SDC_FILES) $(SHIFT_SDC) flow/sdc/mstg.shift.sdc,$(BACKEND_FAST_LIBS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SHIFT_HOLD_MARGIN) $(ECO_SRAM_HOLD_MARGIN) $(ECO_HOLD_BUFFER) $(ECO_HOLD_BUFFER_FF) $(ECO_HOLD_BUFFER_SS) $(ECO_HOLD_BUFFER_SETUP_SS) $(ECO_REPORT_MIN_HOLD) $(PLACE_PAD) $(ECO_SRAM_LEAD) $(ECO_SDP_LEAD) $(SRAM_LEAD_SKEW) $(SRAM_PAD_CELLS) $(SRAM_TRIM_CELLS) $(CTS_PAD_LIMIT))
$(FLOW_OUT)/stamps/final: $(FLOW_OUT)/9_eco.odb flow-force
	$(call stamp,$< flow/final.tcl flow/revision.tcl flow/common.tcl,$(FINAL_FILL_CELLS) $(FINAL_GDS) $(REVISION_CELLS) $(REVISION_BITS) $(REVISION_BUFFER) $(shell klayout -v))

# Stages
run_backend = @mkdir -p $(FLOW_OUT)/logs; start=$$(date +%s); echo "flow: $(1)"; \
  $(OPENROAD) -exit -no_init -threads $(2) flow/$(1).tcl > $(FLOW_OUT)/logs/$(1).log 2>&1 \
  || { grep -v STA-1212 $(FLOW_OUT)/logs/$(1).log | tail -20; exit 1; }; \
  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"

$(FLOW_OUT)/6_stitch.odb: $(FLOW_OUT)/stamps/stitch
	$(call run_backend,scan_stitch,$(FLOW_THREADS))
	@grep -E "^scan stitch:" $(FLOW_OUT)/logs/scan_stitch.log
$(FLOW_OUT)/7_cts.odb: $(FLOW_OUT)/stamps/cts | $(BACKEND_FAST_LIBS)
	$(call run_backend,cts,$(FLOW_THREADS))
	@grep -E "^cts: (ss|ff|root|arrivals)" $(FLOW_OUT)/logs/cts.log
$(FLOW_OUT)/7_shift.odb: $(FLOW_OUT)/stamps/shift_hold | $(BACKEND_FAST_LIBS)
	$(call run_backend,shift_hold,$(FLOW_THREADS))
	@grep -E "^shift hold:" $(FLOW_OUT)/logs/shift_hold.log
$(FLOW_OUT)/8_route.odb: $(FLOW_OUT)/stamps/route
	$(call run_backend,route,$(ROUTE_THREADS))
	@grep -E "^route:" $(FLOW_OUT)/logs/route.log
$(FLOW_OUT)/8_shift.odb: $(FLOW_OUT)/stamps/eco_shift
	$(call run_backend,eco_shift,$(ROUTE_THREADS))
	@grep -E "^eco shift:" $(FLOW_OUT)/logs/eco_shift.log
$(FLOW_OUT)/9_eco.odb: $(FLOW_OUT)/stamps/eco
	$(call run_backend,eco,$(ROUTE_THREADS))
	@grep -E "^eco:" $(FLOW_OUT)/logs/eco.log
	@if [ -f $(FLOW_OUT)/9_eco.second ]; then \
	  echo "flow: eco_sram"; \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/eco_sram.tcl > $(FLOW_OUT)/logs/eco_sram.log 2>&1 \
	    || { grep -v STA-1212 $(FLOW_OUT)/logs/eco_sram.log | tail -20; rm -f $@; exit 1; }; \
	  grep -E "^eco second:" $(FLOW_OUT)/logs/eco_sram.log; \
	fi
	@echo "flow: eco_setup"
	@$(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/eco_setup.tcl > $(FLOW_OUT)/logs/eco_setup.log 2>&1 \
	  || { grep -v STA-1212 $(FLOW_OUT)/logs/eco_setup.log | tail -20; rm -f $@; exit 1; }
	@grep -E "^eco setup:" $(FLOW_OUT)/logs/eco_setup.log
	@$(MAKE) --no-print-directory eco-lead || { rm -f $@; exit 1; }
	@$(MAKE) --no-print-directory eco-report || { rm -f $@; exit 1; }

# Gated SRAM clock leads read again on the round's routed extraction and brought into their bands by the
# flavours of their branches' buffers
eco-lead:
	$(call run_backend,eco_lead,$(ROUTE_THREADS))
	@grep -E "^eco lead:" $(FLOW_OUT)/logs/eco_lead.log

# Shift-mode timing after both rounds; a hold miss removes the round's database, so that it runs again
eco-report:
	$(call run_backend,eco_report,$(ROUTE_THREADS))
	@grep -E "^eco report:" $(FLOW_OUT)/logs/eco_report.log

# The report must stop on a hold figure under its limit: here a limit of 1 ns, which no path meets
eco-report-case: $(FLOW_OUT)/9_eco.odb
	@cp $(FLOW_OUT)/logs/eco_report.log $(FLOW_OUT)/logs/eco_report.kept
	@if $(MAKE) --no-print-directory eco-report ECO_REPORT_MIN_HOLD=1000 > $(FLOW_OUT)/logs/eco_report_case.out 2>&1; then \
	  mv $(FLOW_OUT)/logs/eco_report.kept $(FLOW_OUT)/logs/eco_report.log; echo "eco report passed with a hold limit of 1 ns"; exit 1; fi
	@cp $(FLOW_OUT)/logs/eco_report.log $(FLOW_OUT)/logs/eco_report_case.log
	@mv $(FLOW_OUT)/logs/eco_report.kept $(FLOW_OUT)/logs/eco_report.log
	@grep -E "^eco report: shift-mode hold at" $(FLOW_OUT)/logs/eco_report_case.log
# The ECO's SRAM branch tracing on planted branches: through a repeater, and a branch cut from its clock
eco-branch-case: $(FLOW_OUT)/7_cts.odb
	@mkdir -p $(FLOW_OUT)/logs
	@CASE_DB=$< $(OPENROAD) -exit -no_init tests/cases/eco_sram_branch.tcl > $(FLOW_OUT)/logs/eco_branch_case.log 2>&1 \
	  || { tail -5 $(FLOW_OUT)/logs/eco_branch_case.log; exit 1; }
	@grep -E "^case:" $(FLOW_OUT)/logs/eco_branch_case.log

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/stamps/final
	$(call run_backend,final,$(FLOW_THREADS))
	@grep -E "^final:" $(FLOW_OUT)/logs/final.log

spares: $(FLOW_OUT)/5_spares.odb
stitch: $(FLOW_OUT)/6_stitch.odb
cts: $(FLOW_OUT)/7_cts.odb
shift-hold: $(FLOW_OUT)/7_shift.odb
route: $(FLOW_OUT)/8_route.odb
eco-shift: $(FLOW_OUT)/8_shift.odb
eco: $(FLOW_OUT)/9_eco.odb
final: $(FLOW_OUT)/final.gds

# Hold gap at FF between the global-route estimate and the routed extraction, endpoint by endpoint, for the
# run record; the planted case leaves one register pin untimed on the routed side and must fail the pairing
.PHONY: hold-gap hold-gap-case
HOLD_GAP_OUT ?= $(FLOW_OUT)/hold_gap
hold-gap: $(FLOW_OUT)/8_route.odb | $(BACKEND_FAST_LIBS)
	python3 scripts/hold_gap.py --flow $(FLOW_OUT) --out $(HOLD_GAP_OUT) --threads $(FLOW_THREADS)

hold-gap-case: $(FLOW_OUT)/8_route.odb | $(BACKEND_FAST_LIBS)
	@if python3 scripts/hold_gap.py --flow $(FLOW_OUT) --out $(HOLD_GAP_OUT)_case --threads $(FLOW_THREADS) \
	    --case tests/cases/hold_gap_unpaired.tcl > $(FLOW_OUT)/logs/hold_gap_case.log 2>&1; then \
	  echo "hold gap passed with a register pin untimed"; exit 1; fi
	@grep -E "cannot be paired" $(FLOW_OUT)/logs/hold_gap_case.log

# Buffers and delay cells of the final database by the stage that added them, all and those on the SRAM
# inputs, for the run record; the case gives a folder without the stages' databases, which must fail
.PHONY: buffer-stages buffer-stages-case
BUFFER_STAGES_OUT ?= $(FLOW_OUT)/buffer_stages
buffer-stages:
	python3 scripts/buffer_stages.py --flow $(FLOW_OUT) --out $(BUFFER_STAGES_OUT) --openroad $(OPENROAD)

buffer-stages-case:
	@rm -rf $(BUFFER_STAGES_OUT)_case && mkdir -p $(BUFFER_STAGES_OUT)_case/flow
	@ln -s $(abspath $(FLOW_OUT))/final.odb $(BUFFER_STAGES_OUT)_case/flow/final.odb
	@if python3 scripts/buffer_stages.py --flow $(BUFFER_STAGES_OUT)_case/flow --out $(BUFFER_STAGES_OUT)_case \
	    --openroad $(OPENROAD) > $(BUFFER_STAGES_OUT)_case/case.log 2>&1; then \
	  echo "buffer stages passed a folder without the stages' databases"; exit 1; fi
	@grep -E "^buffer stages: no .*5_spares.odb" $(BUFFER_STAGES_OUT)_case/case.log
