# Analyses of a built layout for the next base, included from the top Makefile

# Hold buffers of the final database classed by the path that each serves and by the stage that added
# them, timed at FF in both modes on sign-off's parasitics where a sign-off run left them, else on the
# functional round's extraction. The case swaps one hold buffer for an inverter, which must fail.
.PHONY: hold-classes hold-classes-case
HOLD_CLASSES_OUT ?= $(FLOW_OUT)/hold_classes
HOLD_CLASSES_SPEF ?= $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/FF.spef) $(FLOW_OUT)/9_eco.spef)
HOLD_CLASSES_JOBS ?= 2
hold_classes = python3 scripts/hold_classes.py --flow $(FLOW_OUT) --spef $(HOLD_CLASSES_SPEF) --jobs $(HOLD_CLASSES_JOBS) \
  --openroad $(OPENROAD) $(if $(wildcard $(BUFFER_STAGES_OUT)/buffer_stages.txt),--buffer-stages $(BUFFER_STAGES_OUT)/buffer_stages.txt)

hold-classes: | $(BACKEND_FAST_LIBS)
	$(hold_classes) --out $(HOLD_CLASSES_OUT)

hold-classes-case: | $(BACKEND_FAST_LIBS)
	@mkdir -p $(HOLD_CLASSES_OUT)_case
	@if $(hold_classes) --out $(HOLD_CLASSES_OUT)_case --case tests/cases/hold_classes_inverter.tcl \
	    > $(HOLD_CLASSES_OUT)_case/case.log 2>&1; then \
	  echo "hold classes passed a hold buffer swapped for an inverter"; exit 1; fi
	@grep -E "^hold classes: FAIL, .* is a INVx2_ASAP7_75t_R, not a buffer" $(HOLD_CLASSES_OUT)_case/case.log
