# Top level flow

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= build/gru_top
TOP_THREADS ?= 4
TOP_RESULTS = $(TOP_WORK)/results/asap7/gru_top/base
SLICE_VIEWS ?= build/gru_slice/views

# The platform sets DONT_USE_CELLS after the design's settings, so only the
# command line can add DFFHQx4, which has no scan twin.
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/gru_top/config.mk WORK_HOME=$(TOP_WORK) \
	SLICE_VIEWS=$(SLICE_VIEWS) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" $(TOP_FLOW_OPTIONS)

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-final top-views-final top-check top-early top-clean

top-views:
	test -f $(SLICE_VIEWS)/gru_slice.lef || $(MAKE) slice-views
	test -f $(SLICE_VIEWS)/gru_slice_scan.txt || $(MAKE) slice-scan-lengths

top-synth: top-views
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

top-check: top-place
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(TOP_FLOW) run \
		RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

top-early: top-place
	signoff run signoff/gru_top.toml --early $(TOP_RESULTS)/3_place.odb

top-clean:
	rm -rf $(TOP_WORK)

# Write the top's views for chip integration, one corner a session. They are
# written again only when the layout or their scripts change. The LEF comes
# from the first session and is dated again after the last, so that a stopped
# run writes every view again.
TOP_VIEWS = $(TOP_WORK)/views
TOP_VIEW_CORNERS = slow fast typical

top-views-final: top-final
	$(MAKE) --no-print-directory $(TOP_VIEWS)/gru_top.lef

$(TOP_VIEWS)/gru_top.lef: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/scripts/write_views.tcl \
		flow/gru_top/flow_constraints.tcl constraints/gru_top_func.sdc
	mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
		$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/write_views.tcl \
			VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) VIEW_SDC=flow/gru_top/flow_constraints.tcl \
			VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
			RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	touch $@
