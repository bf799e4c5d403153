# Four-state reset check and latency check

XCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: xcheck latency-check

xcheck:
	bash $(XCHECK_ROOT)/scripts/xcheck.sh four-state

latency-check:
	bash $(XCHECK_ROOT)/scripts/xcheck.sh latency
