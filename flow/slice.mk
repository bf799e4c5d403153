# Slice partition flow targets

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SLICE_WORK = $(SLICE_ROOT)/build/gru_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/gru_slice/base
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_THREADS ?= 4

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 is kept out because it has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(SLICE_ROOT)/flow/gru_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) \
	NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)" $(SLICE_FLOW_OPTIONS)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final \
	slice-views slice-views-trial slice-scan-lengths slice-gpl slice-gpl-check slice-clean

slice-synth:
	TMPDIR=/tmp $(SLICE_FLOW) synth

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan

slice-gpl: slice-floorplan
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place: slice-floorplan
	$(SLICE_FLOW) place

slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-route: slice-cts
	$(SLICE_FLOW) route

slice-final: slice-route
	$(SLICE_FLOW) finish

# Write the hand-off views of the routed slice, one corner a session. With
# several corners loaded, the fast view got the slow clock-to-output. Each
# view comes from the constraints without the driving cell, which the timing
# model would count into every arc.
# The views are written again only when the layout or their script changes,
# since the top's stages are redone whenever the slice views change. The
# flow merges the GDS again on every call, so the rule follows the database.
# The GDS beside the views is then the one just merged, byte for byte, since
# the slice's sign-off judges that file and the top's levels check compares
# them (T21's sign-off failed it on a copy from an earlier merge). No top
# stage names the slice GDS as an input; the top's merge reads it.
SLICE_VIEW_CORNERS = slow fast typical

slice-views: slice-final
	$(MAKE) --no-print-directory $(SLICE_VIEWS)/gru_slice.gds
	cmp -s $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/gru_slice.gds || cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/gru_slice.gds

$(SLICE_VIEWS)/gru_slice.gds: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(SLICE_ROOT)/flow/scripts/write_views.tcl \
		$(SLICE_ROOT)/flow/scripts/scan_lengths.tcl $(SLICE_ROOT)/constraints/gru_slice_func.sdc
	mkdir -p $(SLICE_VIEWS)
	for corner in $(SLICE_VIEW_CORNERS); do \
		$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/scripts/write_views.tcl \
			VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) VIEW_SDC=$(SLICE_ROOT)/constraints/gru_slice_func.sdc \
			VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
			RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(MAKE) --no-print-directory slice-scan-lengths
	cp $(SLICE_RESULTS)/6_final.gds $@

# Write the length of each slice chain beside the views, for the top's
# chain balance
SLICE_SCAN_SOURCE ?= 6_final

slice-scan-lengths:
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/scripts/scan_lengths.tcl \
		SCAN_ODB=$(SLICE_RESULTS)/$(SLICE_SCAN_SOURCE).odb SCAN_LENGTHS=$(SLICE_VIEWS)/gru_slice_scan.txt \
		RUN_LOG_NAME_STEM=scan_lengths

# Write trial views of a placed slice for the top's placement. They carry
# placement parasitics and an ideal clock, so the top's timing against them is
# an estimate; the hand-off views come from the routed slice.
SLICE_TRIAL_SOURCE ?= 3_place

slice-views-trial:
	mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
		$(SLICE_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(SLICE_TRIAL_SOURCE) CORNERS=$$corner || exit 1; \
		cp $(SLICE_RESULTS)/gru_slice_$$corner.lib $(SLICE_VIEWS)/ || exit 1; \
	done
	cp $(SLICE_RESULTS)/gru_slice.lef $(SLICE_VIEWS)/
	$(MAKE) --no-print-directory slice-scan-lengths SLICE_SCAN_SOURCE=$(SLICE_TRIAL_SOURCE)

# Check the globally placed slice for unconstrained endpoints, unmatched names,
# illegal macros and open supplies. The check makes its own reports, so the
# stages skip theirs (about a minute and a half).
slice-gpl-check: SLICE_FLOW_OPTIONS = SKIP_REPORT_METRICS=1
slice-gpl-check: slice-gpl
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/scripts/check_placed.tcl \
		CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb \
		CHECK_SDC=$(SLICE_ROOT)/constraints/gru_slice_func.sdc SLICE_SDC_MODE=func \
		RUN_LOG_NAME_STEM=3_3_check

slice-clean:
	rm -rf $(SLICE_WORK)
