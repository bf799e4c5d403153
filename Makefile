# Gismondine-GRU build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.PHONY: all test ci model-test bench bench-slice bench-top bench-snapshot faults-top \
	slice-early check-floorplan-slice top-synth-ci check-floorplan-top top-early-ci \
	check-floorplan-slice-final check-floorplan-top-final handoff signoff picture clean

all: test

# Flow stages by level, and the project's own checks of their results
include flow/slice.mk
include flow/top.mk
include flow/scan.mk
include flow/targets.mk
include flow/xcheck.mk
include flow/flat.mk

# Reference model
model-test:
	$(PYTHON) model/test_gru_model.py

# Benches and mutants at both levels
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/gru_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/gru_slice.bench

bench-top:
	$(SIGNOFF) run signoff/gru_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/gru_top.bench

# The snapshot bench of gru_top on its own (also an extra bench of the top's mutants and coverage)
bench-snapshot:
	bash scripts/snapshot_bench.sh

# The top's planted faults, each against the test that must catch it
faults-top:
	$(SIGNOFF) run signoff/gru_top.toml --only faults -j $(SIGNOFF_JOBS) --out build/signoff/gru_top.faults

test: model-test bench bench-snapshot

# Early sign-off of the globally placed slice
SLICE_GPL_ODB = build/gru_slice/results/asap7/gru_slice/base/3_3_place_gp.odb

slice-early: slice-gpl
	$(SIGNOFF) run signoff/gru_slice.toml --early $(SLICE_GPL_ODB) -j 2 --out build/signoff/gru_slice.early

# Floorplan and scan targets of the globally placed slice
check-floorplan-slice: slice-gpl
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/scripts/check_floorplan.tcl \
		CHECK_ODB=$(SLICE_ROOT)/$(SLICE_GPL_ODB) RUN_LOG_NAME_STEM=check_floorplan

# The top synthesized on trial views of the globally placed slice, which
# carry its ports and an unbuffered clock, and its early sign-off on that
# netlist. CI places the slice, the main partition; the top's placement and
# its floorplan check run in make signoff.
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v

top-synth-ci:
	$(MAKE) slice-views-trial SLICE_TRIAL_SOURCE=3_3_place_gp
	$(MAKE) top-synth TOP_THREADS=4

check-floorplan-top:
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb $(TOP_FLOW) run \
		RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

top-early-ci:
	$(SIGNOFF) run signoff/gru_top.toml --early $(TOP_SYNTH_NETLIST) -j 2 --out build/signoff/gru_top.early

# Everything that CI runs, in three lanes side by side
ci:
	bash scripts/ci.sh

# Floorplan and scan check of the routed levels
check-floorplan-slice-final:
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/scripts/check_floorplan.tcl \
		CHECK_ODB=$(SLICE_RESULTS)/6_final.odb RUN_LOG_NAME_STEM=check_floorplan_final

check-floorplan-top-final:
	CHECK_ODB=$(TOP_RESULTS)/6_final.odb $(TOP_FLOW) run \
		RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, parasitics and
# the constraints of each mode with their reference registers resolved
HANDOFF = build/handoff

# The run's scan map step rewrites doc/scan_chains.rst with the run's commit,
# so that file alone does not count as an uncommitted change here
handoff:
	mkdir -p $(HANDOFF)/gru_slice $(HANDOFF)/gru_top
	{ echo "Hand-off views of Gismondine-GRU"; \
	  echo "written $$(date -u +%FT%TZ) at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':(exclude)doc/scan_chains.rst' || echo ' with uncommitted changes')"; \
	  if [ -f build/signoff_steps/commit.txt ]; then echo "layouts from the make signoff $$(sed 's/^signoff: //' build/signoff_steps/commit.txt)"; \
	  else echo "layouts from build/, not from a make signoff run"; fi; \
	  echo "one extraction rule set: each level's SPEF serves the slow, fast and typical corners"; \
	  echo "dated views: the GDS headers and the SPEF *DATE line carry the date of the run that wrote them, so their checksums change on every rebuild"; \
	} > $(HANDOFF)/MANIFEST.txt
	cp $(SLICE_VIEWS)/gru_slice.lef $(SLICE_VIEWS)/gru_slice_*.lib $(SLICE_VIEWS)/gru_slice_*.insertion $(HANDOFF)/gru_slice/
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/gru_slice/gru_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/gru_slice/gru_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/gru_slice/gru_slice.spef
	cp $(TOP_VIEWS)/gru_top.lef $(TOP_VIEWS)/gru_top_*.lib $(TOP_VIEWS)/gru_top_*.insertion $(HANDOFF)/gru_top/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/gru_top/gru_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/gru_top/gru_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/gru_top/gru_top.spef
	for mode in func shift; do \
		$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/scripts/write_sdc.tcl SLICE_SDC_MODE=$$mode \
			VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
			VIEW_SDC=$(SLICE_ROOT)/constraints/gru_slice_$$mode.sdc \
			VIEW_OUTPUT=$(SLICE_ROOT)/$(HANDOFF)/gru_slice/gru_slice_$$mode.sdc \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
		$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/write_sdc.tcl \
			VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
			VIEW_SDC=constraints/gru_top_$$mode.sdc \
			VIEW_OUTPUT=$(HANDOFF)/gru_top/gru_top_$$mode.sdc \
			RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done
	$(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF)
	cd $(HANDOFF) && find gru_slice gru_top -type f | sort | xargs sha1sum >> MANIFEST.txt

# Every level from a clean checkout to GDS, the sign-off command on each and
# the project's own checks
# RELEASE=1 applies the release bars of the sign-off command at both levels, in
# place of writing the record, against the committed runs/signoff.csv
RELEASE ?= 0

signoff:
	SIGNOFF_RELEASE=$(RELEASE) bash scripts/signoff.sh

# Layout pictures of the routed slice and of the placed and routed top
picture:
	PICTURE_ODB=build/gru_slice/results/asap7/gru_slice/base/6_final.odb \
		PICTURE_PNG=doc/images/gru_slice_routed.png PICTURE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
		openroad -no_init scripts/layout_picture.tcl
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb \
		PICTURE_PNG=doc/images/gru_top_placed.png PICTURE_RESOLUTION=0.65 QT_QPA_PLATFORM=offscreen \
		openroad -no_init scripts/layout_picture.tcl
	PICTURE_ODB=$(TOP_RESULTS)/6_final.odb \
		PICTURE_PNG=doc/images/gru_top_routed.png PICTURE_RESOLUTION=0.65 QT_QPA_PLATFORM=offscreen \
		openroad -no_init scripts/layout_picture.tcl

clean:
	rm -rf build/*
