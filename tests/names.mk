# Register names of the final netlist, included from the top Makefile

.PHONY: numbered-flops numbered-flops-case

NAMES_LIBS := $(foreach flavour,$(FLOW_FLAVOURS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
NAMES_NETLIST ?= $(FLOW_OUT)/final.v

numbered-flops:
	@python3 scripts/numbered_flops.py $(NAMES_NETLIST) --liberty $(NAMES_LIBS)

# The planted netlist holds one flop with a generated name, which must fail the check
numbered-flops-case:
	@mkdir -p $(FLOW_OUT)
	@if python3 scripts/numbered_flops.py tests/cases/numbered_flops_planted.v --liberty $(NAMES_LIBS) > $(FLOW_OUT)/numbered_flops_case.txt; then \
	  cat $(FLOW_OUT)/numbered_flops_case.txt; echo "numbered flops passed the planted netlist"; exit 1; fi
	@grep -q "^numbered flop: _114612_ " $(FLOW_OUT)/numbered_flops_case.txt || { cat $(FLOW_OUT)/numbered_flops_case.txt; echo "numbered flops: the planted flop is not named"; exit 1; }
	@cat $(FLOW_OUT)/numbered_flops_case.txt
