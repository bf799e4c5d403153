# Scan shift simulation of the final netlists

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SCAN_SLICE_NETLIST ?= build/gru_slice/results/asap7/gru_slice/base/6_final.v
SCAN_TOP_NETLIST ?= build/gru_top/results/asap7/gru_top/base/6_final.v
SCAN_WORK ?= build/scan
SCAN_SIMULATOR ?= verilator
SCAN_SEED ?= 1

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --platform $(FLOW_HOME)/platforms/asap7 \
	--simulator $(SCAN_SIMULATOR) --seed $(SCAN_SEED)

.PHONY: scan-check-slice scan-check-top scan-func-check scan-map

scan-check-slice:
	$(SCAN_SHIFT) --level slice --slice-netlist $(SCAN_SLICE_NETLIST) --work $(SCAN_WORK)/gru_slice

# The top netlist holds the slices as macros, so the slice netlist gives their body
scan-check-top:
	$(SCAN_SHIFT) --level top --top-netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
		--work $(SCAN_WORK)/gru_top

# Mode func on the same netlists: scan_in held at 0 and at random must leave
# every flip-flop, SRAM word and output alike. SCAN_FUNC_ENABLE = 1 runs it with
# scan_en at 1, which must fail.
SCAN_FUNC_ENABLE ?= 0

# The slices clear their macros for 512 cycles after the reset, so beats reach
# them only in the last few hundred cycles
SCAN_FUNC_CYCLES ?= 1000

scan-func-check:
	$(PYTHON) scripts/scan_func.py --platform $(FLOW_HOME)/platforms/asap7 --simulator $(SCAN_SIMULATOR) \
		--seed $(SCAN_SEED) --cycles $(SCAN_FUNC_CYCLES) --scan-en $(SCAN_FUNC_ENABLE) \
		--top-netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) --work $(SCAN_WORK)/func

# Map of the top's chains for chip integration, from the final database unless
# SCAN_MAP_ODB names another. SCAN_MAP_SOURCE names the run in the map's first line.
SCAN_MAP_ODB ?= $(TOP_RESULTS)/6_final.odb
SCAN_MAP_OUTPUT ?= doc/scan_chains.rst
SCAN_MAP_SOURCE ?=

scan-map:
	$(TOP_FLOW) run RUN_SCRIPT=flow/scripts/scan_map.tcl \
		SCAN_MAP_ODB=$(SCAN_MAP_ODB) SCAN_MAP_OUTPUT=$(SCAN_MAP_OUTPUT) SCAN_MAP_SOURCE="$(SCAN_MAP_SOURCE)" \
		RUN_LOG_NAME_STEM=scan_map
