# Targets that sign-off does not measure

PYTHON ?= python3
SLICE_SIGNOFF_OUT ?= build/signoff/gru_slice
TOP_SIGNOFF_OUT ?= build/signoff/gru_top

.PHONY: check-targets-slice check-targets-top check-ir-split

# SLVT share and clock arrival of each routed level, with its extracted
# parasitics. Neither target builds the level, so an unbuilt one fails.
check-targets-slice:
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/scripts/check_targets.tcl \
		CHECK_ODB=$(SLICE_RESULTS)/6_final.odb CHECK_SPEF=$(SLICE_RESULTS)/6_final.spef \
		RUN_LOG_NAME_STEM=check_targets

check-targets-top:
	$(TOP_FLOW) run RUN_SCRIPT=scripts/check_targets.tcl \
		CHECK_ODB=$(TOP_RESULTS)/6_final.odb CHECK_SPEF=$(TOP_RESULTS)/6_final.spef \
		RUN_LOG_NAME_STEM=check_targets

# Drop of both levels together, from the figures of the last sign-off runs
check-ir-split:
	$(PYTHON) scripts/check_ir_split.py $(SLICE_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT)
