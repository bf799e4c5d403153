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

.PHONY: scan-check-slice scan-check-top

scan-check-slice:
	$(SCAN_SHIFT) --level slice --slice-netlist $(SCAN_SLICE_NETLIST) --work $(SCAN_WORK)/gru_slice

# The top netlist holds the slices as macros, so the slice netlist gives their body
scan-check-top:
	$(SCAN_SHIFT) --level top --top-netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
		--work $(SCAN_WORK)/gru_top
