# Top level

export DESIGN_NAME = gru_top
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix rtl/, \
  gru_sync.sv gru_clock_gate.sv gru_reset_sync.sv gru_cdc_handshake.sv \
  gru_apb_regs.sv gru_return_xbar.sv gru_drain_arbiter.sv gru_top.sv)
export SDC_FILE = flow/gru_top/flow_constraints.tcl

# Slice views
export SLICE_VIEWS ?= build/gru_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/gru_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/gru_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/gru_slice.gds

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/gru_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/gru_slice_fast.lib

# Typical corner, read only when the views are written
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/gru_slice_typical.lib

# Synthesis
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
# Leave adders to the parallel-prefix map, since the half-adder chains of the
# platform's map leave the 32-bit counters 120 ps short.
export ADDER_MAP_FILE =

# Floorplan
export SPINE_WIDTH = 100
export CHANNEL_WIDTH = 11
export EDGE_MARGIN = 2
export PORT_ROWS = 4
export PRE_FLOORPLAN_TCL = flow/gru_top/outline.tcl
export MACRO_PLACEMENT_TCL = flow/gru_top/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Power grid and pins
export PDN_TCL = flow/gru_top/pdn.tcl
export POST_PDN_TCL = flow/gru_top/pin_place.tcl

# Placement
export PRE_GLOBAL_PLACE_TCL = flow/gru_top/preplace.tcl
export POST_GLOBAL_PLACE_TCL = flow/gru_top/post_global_place.tcl
export SCAN_CHAINS = clk 32 8 pclk 40 1
# Each slice chain continues through a tail of spine flip-flops to the top's
# scan_out port, so that all 40 clk chains come out at one length
export SCAN_SLICE_CHAINS = u_slice_sw 0 u_slice_nw 8 u_slice_se 16 u_slice_ne 24
export SCAN_TAILS_TCL = flow/gru_top/scan_tails.tcl
export PLACE_DENSITY = 0.60
export OR_SEED = 7
# Bound the fanout of the placement repairs, which build the scan enable
# distribution, so that a routed column of loads stays under the transition
# limit, and hold their slice pins and ports to that limit too
# (flow/gru_top/place_limits.tcl)
export PLACE_MAX_FANOUT = 24
export PRE_RESIZE_TCL = flow/gru_top/place_limits.tcl
# Repeat the wires that the resize step left longer than this (um), which a
# BUFx2 drives to about 260 ps at SS on routed parasitics (place_wires.tcl)
export PLACE_MAX_WIRE_LENGTH = 140
export POST_RESIZE_TCL = flow/gru_top/place_wires.tcl
# Hold the spine's bottom band (um) to this density (%) in global placement,
# to leave room beside the return ports for their hold cells
export RETURN_BAND_HEIGHT = 12
export RETURN_BAND_DENSITY = 30

# Clock tree. The hooks read the flow constraints again after the tree is
# built, under their own name, since the flow has unset SDC_FILE by then.
export TOP_SDC = $(SDC_FILE)
export PRE_CTS_TCL = flow/gru_top/pre_cts.tcl
export POST_CTS_TCL = flow/gru_top/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Delay cells freed for the hold repairs, which the platform's dont-use list
# bars with every other xp cell
export HOLD_CELLS = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R
# Port buffer of the return data inputs, which carries most of their hold delay
export RETURN_PORT_CELL = HB4xp67_ASAP7_75t_R
# Lead (ps) of the return skid registers' clock on the spine's mean, which
# moves hold from the return ports onto the crossbar entries
export RETURN_CLOCK_LEAD = 15
# Keep each clock gate's registers together in the scan chains
export SCAN_RESTITCH_GATES = 1
# Slice registers' offset (ps) from the spine's that the balance aims at on
# the placement estimate, at each corner
export SLICE_CLOCK_AIM = slow -22 fast -19
# The balance weighs each corner's distance from the aim against the slice
# clock offset limit of the specification (ps)
export SLICE_CLOCK_LIMIT = slow 20 fast 15
# Drives tried for the slice trunk buffer, which trims the balance
export SLICE_TRUNK_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
	BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/gru_top/pre_global_route.tcl
# Margins of the repair after global routing, applied in its hook, since the
# flow's own margins would reach the earlier stages' repairs too. Setup and
# transition keep room for the change from global to detailed routes.
export SKIP_INCREMENTAL_REPAIR = 0
export ROUTE_SETUP_MARGIN = 30
export ROUTE_HOLD_MARGIN = 10
export ROUTE_SLEW_MARGIN = 15
# Finish global routing with congestion, so that a run reaches the sign-off
# that counts what is left
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 30
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# ECO stage on the routed database, before the filler cells (flow/scripts/eco.tcl,
# then flow/gru_top/eco_slew.tcl). ECO=0 leaves it out.
ECO ?= 1
ifeq ($(ECO),1)
export PRE_FILLCELL_TCL = flow/gru_top/eco_stage.tcl
endif
export ECO_SDC = $(TOP_SDC)
# Threshold voltage swaps
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_HOLD_GUARD = 15
export ECO_SETUP_GUARD = 30
export ECO_ROUNDS = 10
# Buffers for what the swaps cannot mend: hold, and transition and setup on
# port nets. An input port's buffer stands near its port, and no neighbour
# of a new buffer loses its wires, since rerouted placement trees broke the
# router's convergence.
export ECO_BUFFERS = 1
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_COST = 40
export ECO_PORT_CELL = BUFx6f_ASAP7_75t_R
export ECO_PORT_LENGTH = 100
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 15
export ECO_PORT_SETUP_MARGIN = 20
export ECO_PORT_INPUT_FRACTION = 0.1
export ECO_NEIGHBOUR = 0
# This pin's net is routed again from the start, since the router found no
# access to it after the buffers
export ECO_UNROUTE_PINS = beat_count[4]$$_SDFF_PP0_/SE
# Transition buffers for pins still over the limit less the margin (%), in
# groups of at most ECO_SLEW_FANOUT loads. They guard the placement repairs'
# fanout bound and should find nothing.
export ECO_SLEW_BUFFERS = 1
export ECO_SLEW_BUFFER_MARGIN = 10
export ECO_SLEW_FANOUT = 12
export ECO_SLEW_CELL = BUFx6f_ASAP7_75t_R
# Swap a slice copy's branch buffers between LVT and RVT where its routed
# clock offset comes within 4 ps of the specification's limit, since the
# balance works on the placement estimate (flow/gru_top/eco_clock.tcl)
export ECO_CLOCK_TRIM = 1

# Final report. The platform gives M8 and M9 no resistance, which stops the
# drop analysis, so they get the extraction rules' figures.
export PRE_FINAL_REPORT_TCL = flow/gru_top/pre_final_report.tcl

# Stage hooks
# The flow's rules name only the previous stage's results and a few hooks, so
# each stage is also redone when one of its other hooks changes, and the whole
# level when these settings change
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: constraints/gru_top_func.sdc flow/gru_top/config.mk
$(STAGE_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) flow/scripts/scan_stitch.tcl $(SCAN_TAILS_TCL) $(PRE_RESIZE_TCL)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PRE_RESIZE_TCL) $(POST_RESIZE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/scripts/scan_restitch.tcl
$(STAGE_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) flow/scripts/eco.tcl flow/gru_top/eco_slew.tcl flow/gru_top/eco_clock.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_report.log: $(PRE_FINAL_REPORT_TCL)
