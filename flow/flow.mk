# mstg physical flow through placement, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_THREADS ?= 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS_VERSION = $(shell $(YOSYS) -V | tr -d ,)
OPENROAD_VERSION = $(shell $(OPENROAD) -version | tr -d ,)
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

design_key = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d.get("$(1)") or []; print(" ".join(v) if isinstance(v,list) else v)' 2>/dev/null)
DESIGN_TOP ?= $(or $(call design_key,top),mstg)
DESIGN_FILES ?= $(call design_key,files)
DESIGN_INCLUDES ?= $(call design_key,inc)
DESIGN_DEFINES ?= $(call design_key,defines)
DESIGN_PARAMS ?=

# Libraries: LVT is the base flavour, RVT and SLVT are there for repair
FLOW_FLAVOURS := LVT RVT SLVT
MACROS := fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
std_libs = $(foreach group,AO_$(1)_SS_nldm_211120 INVBUF_$(1)_SS_nldm_220122 OA_$(1)_SS_nldm_211120 SIMPLE_$(1)_SS_nldm_211120,$(FLOW_OUT)/lib/asap7sc7p5t_$(group).lib) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
FLOW_LIBS := $(foreach flavour,$(FLOW_FLAVOURS),$(call std_libs,$(flavour))) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_SDC := flow/sdc/mstg.flow.sdc
FLOW_SDC_FILES := flow/sdc/mstg.flow.sdc flow/sdc/mstg.func.sdc /opt/signoff/sdc.tcl
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Synthesis
SYNTH_PERIOD_PS := 825
SYNTH_SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SYNTH_STD_LIBS := $(call std_libs,LVT)
SYNTH_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Floorplan
FP_UTILIZATION := 53
FP_ASPECT := 1.2
# The outline is frozen with the RTL: the core that 53% utilization and 1.2:1 gave for the netlist of the
# frozen RTL (562 rows by 3,372 sites), so later netlists no longer move it.
FP_CORE_SIZE := 182.088 151.74
# Release 4.0's rate terms bring the starting utilization at that outline to 54.2%, which the floorplan check
# reports as a listed miss up to this figure
FP_UTILIZATION_LISTED := 54.3
FP_CORE_MARGIN := 2.16
FP_NORTH_BAND := 36
FP_SOUTH_BAND := 16
FP_SDP_LOGIC := 12
FP_PIN_CHANNEL := 4
FP_SDP_PIN_CHANNEL := 8
FP_MACRO_HALO := 2
FP_PIN_CORNER := 10
FP_TAP_DISTANCE := 25

# Power grid
PDN_STRAP_PITCH := 5.4
PDN_SRAM_STRAP_PITCH := 2.7

# Placement
ROUTE_SIGNAL_LAYERS := M2-M7
ROUTE_CLOCK_LAYERS := M4-M7
PLACE_DENSITY := 0.62
PLACE_PAD := 1
PLACE_REPAIR_TNS := 100

# Spares: groups by unit, release 1.2's plan (48 by share of the cells, at least two a unit)
SPARE_UNIT_GROUPS := stream0 5 stream1 5 stream2 5 stream3 5 multiplexer 6 control 2 phy 2 sdp 4 load 7 host 2 sideband 9
SPARE_PHY_FLOP := SDFHx4_ASAP7_75t_SL

# Revision pairs: the tie cells of the mstg_revision_bit instances, one pair a bit of the metal revision
REVISION_CELLS := u_cfg.*.u_tie*
REVISION_BITS := 8
# Each bit net's one load: a buffer placed between the pair's two cells and kept like them, so that a metal fix
# that moves the bit routes the bit net again only inside the group
REVISION_BUFFER := BUFx2_ASAP7_75t_L

# Planned lclk arrivals for timing before the tree (ps)
CLOCK_PLAN_PHY := 100
CLOCK_PLAN_GATE := 135
CLOCK_PLAN_UNGATED := 200
CLOCK_PLAN_GATED := 280
CLOCK_PLAN_SRAM_GATE := 185
CLOCK_PLAN_GATED_SRAM := 215
CLOCK_PLAN_READ_GATE := 135
CLOCK_PLAN_QUEUE_READ := 165
CLOCK_PLAN := $(CLOCK_PLAN_PHY) $(CLOCK_PLAN_GATE) $(CLOCK_PLAN_UNGATED) $(CLOCK_PLAN_GATED) $(CLOCK_PLAN_SRAM_GATE) \
  $(CLOCK_PLAN_GATED_SRAM) $(CLOCK_PLAN_READ_GATE) $(CLOCK_PLAN_QUEUE_READ)

export FLOW_HOME FLOW_OUT DESIGN_TOP DESIGN_FILES DESIGN_INCLUDES DESIGN_DEFINES DESIGN_PARAMS
export FLOW_LIBS FLOW_LEFS FLOW_SDC FLOW_DONT_USE
export SYNTH_PERIOD_PS SYNTH_SEQ_LIB SYNTH_STD_LIBS SYNTH_MACRO_LIBS
export FP_UTILIZATION FP_UTILIZATION_LISTED FP_ASPECT FP_CORE_SIZE FP_CORE_MARGIN FP_NORTH_BAND FP_SOUTH_BAND FP_SDP_LOGIC FP_PIN_CHANNEL FP_SDP_PIN_CHANNEL FP_MACRO_HALO FP_PIN_CORNER FP_TAP_DISTANCE
export PDN_STRAP_PITCH PDN_SRAM_STRAP_PITCH
export ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS PLACE_DENSITY PLACE_PAD PLACE_REPAIR_TNS SPARE_UNIT_GROUPS SPARE_PHY_FLOP
export REVISION_CELLS REVISION_BITS REVISION_BUFFER
export CLOCK_PLAN_PHY CLOCK_PLAN_GATE CLOCK_PLAN_UNGATED CLOCK_PLAN_GATED CLOCK_PLAN_SRAM_GATE CLOCK_PLAN_GATED_SRAM
export CLOCK_PLAN_READ_GATE CLOCK_PLAN_QUEUE_READ

# Stage stamps
# A stamp holds the hash of a stage's input database or netlist, scripts and settings, and is rewritten
# only when that hash changes, so a stage reruns when the content of its inputs changes and not their dates.
# A missing input stops make before the hash, which would otherwise pass without it.
define stamp
	@mkdir -p $(dir $@)
	@cat $(1) > /dev/null
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "flow: $(notdir $@) changed"; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_OUT)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@.partial && mv $@.partial $@

$(FLOW_OUT)/stamps/synth: flow-force
	$(call stamp,flow/synth.tcl $(DESIGN_FILES) $(wildcard $(DESIGN_JSON)),$(DESIGN_TOP) $(DESIGN_FILES) $(DESIGN_INCLUDES) $(DESIGN_DEFINES) $(DESIGN_PARAMS) $(SYNTH_PERIOD_PS) $(SYNTH_STD_LIBS) $(SYNTH_MACRO_LIBS) $(YOSYS_VERSION))
$(FLOW_OUT)/stamps/floorplan: $(FLOW_OUT)/synth/mstg.v flow-force
	$(call stamp,$< flow/floorplan.tcl flow/revision.tcl flow/common.tcl,$(FLOW_LIBS) $(FLOW_LEFS) $(FLOW_DONT_USE) $(FP_UTILIZATION) $(FP_ASPECT) $(FP_CORE_SIZE) $(FP_CORE_MARGIN) $(FP_NORTH_BAND) $(FP_SOUTH_BAND) $(FP_SDP_LOGIC) $(FP_PIN_CHANNEL) $(FP_SDP_PIN_CHANNEL) $(FP_MACRO_HALO) $(FP_PIN_CORNER) $(FP_TAP_DISTANCE) $(REVISION_CELLS) $(REVISION_BITS) $(REVISION_BUFFER) $(OPENROAD_VERSION))
$(FLOW_OUT)/stamps/pdn: $(FLOW_OUT)/1_floorplan.odb flow-force
	$(call stamp,$< flow/pdn.tcl flow/common.tcl,$(PDN_STRAP_PITCH) $(PDN_SRAM_STRAP_PITCH))
$(FLOW_OUT)/stamps/scan: $(FLOW_OUT)/2_pdn.odb flow-force
	$(call stamp,$< flow/scan_swap.tcl flow/common.tcl,)
$(FLOW_OUT)/stamps/global_place: $(FLOW_OUT)/3_scan.odb flow-force
	$(call stamp,$< flow/global_place.tcl flow/clock_plan.tcl flow/common.tcl $(FLOW_SDC_FILES),$(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(PLACE_DENSITY) $(PLACE_PAD) $(CLOCK_PLAN))
$(FLOW_OUT)/stamps/place: $(FLOW_OUT)/4_global_place.odb flow-force
	$(call stamp,$< flow/place.tcl flow/revision.tcl flow/clock_plan.tcl flow/common.tcl $(FLOW_SDC_FILES),$(PLACE_REPAIR_TNS) $(PLACE_PAD) $(CLOCK_PLAN) $(REVISION_CELLS) $(REVISION_BITS) $(REVISION_BUFFER))
$(FLOW_OUT)/stamps/spares: $(FLOW_OUT)/5_place.odb flow-force
	$(call stamp,$< flow/spares.tcl flow/revision.tcl flow/common.tcl,$(SPARE_UNIT_GROUPS) $(SPARE_PHY_FLOP) $(PLACE_PAD) $(REVISION_CELLS) $(REVISION_BITS) $(REVISION_BUFFER))
$(FLOW_OUT)/stamps/report: $(FLOW_OUT)/5_place.odb flow-force
	$(call stamp,$< flow/report.tcl flow/clock_plan.tcl flow/common.tcl $(FLOW_SDC_FILES),$(CLOCK_PLAN))

# Stages
run_openroad = @mkdir -p $(FLOW_OUT)/logs; start=$$(date +%s); echo "flow: $(1)"; \
  $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/$(1).tcl > $(FLOW_OUT)/logs/$(1).log 2>&1 \
  || { grep -v STA-1212 $(FLOW_OUT)/logs/$(1).log | tail -20; exit 1; }; \
  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"

$(FLOW_OUT)/synth/mstg.v: $(FLOW_OUT)/stamps/synth | $(SYNTH_STD_LIBS)
	@test -n "$(DESIGN_FILES)" || { echo "flow: no RTL files (design.json or DESIGN_FILES)"; exit 1; }
	@mkdir -p $(FLOW_OUT)/synth $(FLOW_OUT)/logs
	$(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/logs/synth.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/synth.log; exit 1; }
	@grep -E "^synth:" $(FLOW_OUT)/logs/synth.log

$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/stamps/floorplan | $(FLOW_LIBS)
	$(call run_openroad,floorplan)
	@grep -E "^floorplan: cells" $(FLOW_OUT)/logs/floorplan.log
$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/stamps/pdn
	$(call run_openroad,pdn)
$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/stamps/scan
	$(call run_openroad,scan_swap)
	@grep -E "^scan swap:" $(FLOW_OUT)/logs/scan_swap.log
$(FLOW_OUT)/4_global_place.odb: $(FLOW_OUT)/stamps/global_place
	$(call run_openroad,global_place)
$(FLOW_OUT)/5_place.odb: $(FLOW_OUT)/stamps/place
	$(call run_openroad,place)
$(FLOW_OUT)/5_spares.odb: $(FLOW_OUT)/stamps/spares
	$(call run_openroad,spares)
	@grep -E "^spares: [0-9]+ spares" $(FLOW_OUT)/logs/spares.log
$(FLOW_OUT)/reports/place_timing.rpt: $(FLOW_OUT)/stamps/report
	$(call run_openroad,report)
	@grep -E "^report:" $(FLOW_OUT)/logs/report.log
