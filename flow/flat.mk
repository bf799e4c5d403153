# Flat timing across both levels

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
FLAT_OUT ?= build/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_JOBS ?= 2
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_TOP_RESULTS ?= build/gru_top/results/asap7/gru_top/base
FLAT_SLICE_RESULTS ?= build/gru_slice/results/asap7/gru_slice/base

# ASAP7 has one extraction rule set, so the flow writes one SPEF for each
# level and both corners read it
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_SDC ?= constraints/gru_top_{mode}.sdc

# The layouts tell a driver that has no wire from one whose parasitics are missing
FLAT_TOP_DEF ?= $(FLAT_TOP_RESULTS)/6_final.def
FLAT_SLICE_DEF ?= $(FLAT_SLICE_RESULTS)/6_final.def

.PHONY: flat-timing flat-timing-placed

flat-timing:
	$(PYTHON) scripts/flat_timing.py --out $(FLAT_OUT) --jobs $(FLAT_JOBS) \
		--modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --lib-dir $(FLAT_LIB_DIR) \
		--top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
		--slice-netlist $(FLAT_SLICE_NETLIST) --slice-spef $(FLAT_SLICE_SPEF) \
		--top-def $(FLAT_TOP_DEF) --slice-def $(FLAT_SLICE_DEF) --sdc '$(FLAT_SDC)'

# Placed levels without parasitics, for a first look before routing. Wires
# have no delay and the clocks have no tree yet, so the figures are estimates.
FLAT_PLACED_OUT ?= build/flat-placed

flat-timing-placed:
	mkdir -p $(FLAT_PLACED_OUT)
	FLAT_ODB=$(FLAT_TOP_RESULTS)/3_place.odb FLAT_NETLIST=$(FLAT_PLACED_OUT)/gru_top.v \
		openroad -no_init -exit -threads 1 scripts/flat_timing_netlist.tcl
	FLAT_ODB=$(FLAT_SLICE_RESULTS)/3_place.odb FLAT_NETLIST=$(FLAT_PLACED_OUT)/gru_slice.v \
		openroad -no_init -exit -threads 1 scripts/flat_timing_netlist.tcl
	$(PYTHON) scripts/flat_timing.py --parasitics none --out $(FLAT_PLACED_OUT) --jobs $(FLAT_JOBS) \
		--modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --lib-dir $(FLAT_LIB_DIR) \
		--top-netlist $(FLAT_PLACED_OUT)/gru_top.v --slice-netlist $(FLAT_PLACED_OUT)/gru_slice.v --sdc '$(FLAT_SDC)'
