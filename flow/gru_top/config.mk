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

# Clock tree. The hooks read the flow constraints again after the tree is
# built, under their own name, since the flow has unset SDC_FILE by then.
export TOP_SDC = $(SDC_FILE)
export PRE_CTS_TCL = flow/gru_top/pre_cts.tcl
export POST_CTS_TCL = flow/gru_top/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Clock the return ports' skid registers this much (ps) ahead of the spine's
# mean (post_cts.tcl)
export RETURN_CLOCK_LEAD = 20
# The slice branch is balanced on the placement estimate to this offset (ps)
# of the slices' registers from the spine's at each corner. Routed, the
# slices read later: T17's routed top read 22 ps (SS) and 19 ps (FF) later
# than T13's tree stage, over and above the change of slice insertion.
export SLICE_CLOCK_AIM = slow -22 fast -19
# The balance weighs each corner's distance from the aim against the slice
# clock offset limit of the specification (ps)
export SLICE_CLOCK_LIMIT = slow 20 fast 15
# Drives tried for the slice trunk buffer, which trims the balance
export SLICE_TRUNK_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L \
	BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/gru_top/pre_global_route.tcl
# The repair after global routing runs with a setup margin of its own
# (ROUTE_SETUP_MARGIN, applied in the stage's hook, since SETUP_SLACK_MARGIN
# would reach the floorplan's and the tree stage's repairs). In run T11 it
# found 3,902 hold endpoints under the margin, behind the return port clock
# gates on the root net (DR-27), spent 36 minutes on hold buffers and stopped
# at its parasitic estimate (EST-0005), so T11 was routed without it. The gates
# have a repeated branch of their own since.
#
# In run T12 the repair ended at +12.3 ps setup and +10.0 ps hold on global
# route parasitics, and the routed block read -14.6 ps and -7.7 ps at sign-off
# (the port counters against the crossbar, and the ret3_valid inputs at FF),
# with 15 pins up to 11% over the slew limit. The setup and slew margins below
# cover those differences. A hold margin of 20 ps found 11,596 endpoints under
# it in T13, most of them the scan hops that the tree stage had held at 10 ps,
# so hold keeps 10 ps and the last misses are left to the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 0
export ROUTE_SETUP_MARGIN = 30
export ROUTE_HOLD_MARGIN = 10
export ROUTE_SLEW_MARGIN = 15
# Global routing finishes even with congestion, so that a run reaches GDS and
# sign-off counts what is left (T6 to T8 overflowed beside the return ports and
# then the north beat pins; with the scan chains ordered by clock leaf and the
# slice's beat pins spread, the trial T10 routed in 25 seconds without).
# Detailed routing is bounded at 30 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 30
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Threshold voltage swaps on the routed database, before the filler cells
# (flow/scripts/eco.tcl). On T12's routed database they took setup from
# -14.6 ps to +12.3 ps with 39 cells to LVT, and moved 13 cells to RVT on hold
# paths. Set ECO=0 to leave them out.
ECO ?= 1
ifeq ($(ECO),1)
export PRE_FILLCELL_TCL = flow/gru_top/eco_stage.tcl
endif
export ECO_SDC = $(TOP_SDC)
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_HOLD_GUARD = 15
export ECO_SETUP_GUARD = 30
export ECO_ROUNDS = 10
# Buffers on the routed database for what the swaps cannot mend: in run T13
# hold at the RVT input buffers of the dense ports, the transition on four long
# APB port nets and the output setup of scan_out[22]. In runs T14 and T15
# (runs/t14_t15_top_eco_buffers.rst) the router stopped on a pin without access
# (DRT-1231) that no edit had touched, and, once that net was routed again,
# ended at 723 violations around the placement buffer trees that had lost their
# wires as neighbours of a new buffer. So no neighbour loses its wires now
# (ECO_NEIGHBOUR = 0), the named pin's net is routed again from the start, and
# an input port's buffer stands near the port, since T15's midway buffers on
# input nets put 19 pins over the slew limit.
export ECO_BUFFERS ?= 1
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_COST = 40
export ECO_PORT_CELL = BUFx6f_ASAP7_75t_R
export ECO_PORT_LENGTH = 100
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 15
export ECO_PORT_SETUP_MARGIN = 20
# Port nets within ECO_SLEW_MARGIN of the transition limit get a buffer (T17:
# 13, five of them scan inputs). The channels between the slices are closed to
# cells, so an input port's buffer lands at the spine's edge, about 108 um from
# its pin. T17's buffer on scan_in[16] then cost flat timing 14.4 ps of setup
# at SS in mode func; T18 buffered only the four nets over the limit
# (ECO_PORT_SLEW_MARGIN = 0) and flat timing read -20.9 ps at scan_in[31],
# which had lost its buffer, so T17's choice stands.
export ECO_PORT_INPUT_FRACTION = 0.1
export ECO_NEIGHBOUR = 0
export ECO_UNROUTE_PINS = beat_count[4]$$_SDFF_PP0_/SE
# Transition buffers after the stage above (flow/gru_top/eco_slew.tcl): T21
# left 126 pins over the 320 ps limit after it, 113 of them scan enable pins
# of crossbar entries on placement buffer trees of 50 loads whose routed wires
# slowed the edge (634 ps at worst). Nets with a pin over the limit less the
# margin are cut into groups of at most ECO_SLEW_FANOUT loads, each with a
# buffer, or buffered at the driver where they have fewer loads.
export ECO_SLEW_BUFFERS = 1
export ECO_SLEW_BUFFER_MARGIN = 10
export ECO_SLEW_FANOUT = 12
export ECO_SLEW_CELL = BUFx6f_ASAP7_75t_R
# Ahead of those, the slice clock trim (flow/gru_top/eco_clock.tcl) swaps a
# slice copy's own clock buffers between LVT and RVT where its routed clock
# offset lies within ECO_CLOCK_GUARD (4 ps by default) of the specification's
# limit (T21: u_slice_se -21.0 ps at SS against 20). ECO_CLOCK_TRIM = 0 leaves
# it out.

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
$(STAGE_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) flow/scripts/scan_stitch.tcl $(SCAN_TAILS_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/scripts/scan_restitch.tcl
$(STAGE_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) flow/scripts/eco.tcl flow/gru_top/eco_slew.tcl flow/gru_top/eco_clock.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_report.log: $(PRE_FINAL_REPORT_TCL)
