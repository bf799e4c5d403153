# Slice partition flow settings

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_FLOW_DIR = $(PROJECT_DIR)/flow/gru_slice
export SHARED_FLOW_DIR = $(PROJECT_DIR)/flow/scripts

# Design
export DESIGN_NAME = gru_slice
export DESIGN_NICKNAME = gru_slice
export PLATFORM = asap7
export FLOW_VARIANT = base

export SLICE_RTL = gru_clock_gate gru_sram_256x128 gru_fp32_add gru_beat_input gru_product \
                   gru_segment_tree gru_acc_bank gru_drain_engine gru_dense_stage gru_slice
export VERILOG_FILES ?= $(foreach module,$(SLICE_RTL),$(PROJECT_DIR)/rtl/$(module).sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/gru_slice_func.sdc

# Hooks run after the flow has unset SDC_FILE, so they read the constraints by
# this name. The flow times mode func with the test inputs free.
export SLICE_SDC = $(SDC_FILE)
export SLICE_SDC_MODE ?= flow

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical corner, read only when the views are written
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Floorplan: 105.000 um wide, so that the mirrored copy lands on the M5 tracks
# of the top (x + width = 0.024 um modulo 0.048 um). The first synthesis with
# scan flip-flops and taps gives 9,777 um2 of cells and macros, so 54% needs
# 18,100 um2 of core: 172.26 um of rows. The SRAM band sits on a multiple of
# 2.16 um (row height and M4 pitch) and ends 0.24 um below the core, which
# keeps 0.54 um clear at the top and bottom edges for the outer rails.
export DIE_AREA = 0 0 105.000 173.340
export CORE_AREA = 0 0.540 104.976 172.800
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/post_floorplan.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid: a VDD and VSS pair of straps every 5.376 um on M5 and M6 (112 M5
# and 84 M6 tracks), each strap centred on a track. Straps are given as width,
# spacing and offset from the core edge. The pin placement keeps clear of them.
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export SLICE_STRAP_PITCH = 5.376
export SLICE_M5_STRAPS = 0.120 0.072 0.336
export SLICE_M6_STRAPS = 0.288 0.096 0.036

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_global_place.tcl
export SCAN_CHAINS = clk 0 8

# Clock tree
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/pre_global_route.tcl
# Repair setup and hold again on the global route's parasitics, with 10 ps of
# setup margin. The margin is set in the global route stage's own hook
# (ROUTE_SETUP_MARGIN), since SETUP_SLACK_MARGIN would reach the floorplan's
# and the tree stage's repairs too. The
# routed slice S9, without this repair, missed setup by 55.1 ps and hold by
# 13.3 ps. In run S10 the repair took global routing's worst slack from -72.9
# to +11.8 ps (setup, 12 buffers) and from -15.9 to +9.4 ps (hold, 68 buffers)
# in 14 minutes. An earlier trial had stopped it after 18 minutes.
export SKIP_INCREMENTAL_REPAIR = 0
export ROUTE_SETUP_MARGIN = 10
export ROUTE_SLEW_MARGIN = 15
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Threshold voltage swaps on the routed database, before the filler cells
# (flow/scripts/eco.tcl), which move no wire. The stage was off for S10, which
# closed without it. S11, with the dense inputs' revised hold budget, read at
# sign-off -6.6 ps of hold at FF on a scan hop from a flip-flop straight to the
# next scan input, and three pins up to 0.3247 ns against the 0.32 ns slew
# limit, so the slice swaps flip-flops and the drivers of slow nets too.
# S12 and S13 then missed setup at sign-off by 3.3 and 2.4 ps on bank 0's
# adder, whose first flip-flop a hold swap had made RVT: the stage now reads
# the setup slack again after each hold swap and takes back a swap that
# leaves it under the setup margin, and the swaps aim 15 ps above zero.
# S12 also missed hold by 0.07 ps at a dense input whose path is RVT hold
# buffers already, and the top read -6.1 ps on the same input of the
# south-west copy: the buffer step puts a delay buffer in front of each
# endpoint under the hold margin and routes only the nets it touches. (An
# earlier form that resized cells and routed every net again, run S8, broke
# the deck in 12,500 places and the routing rules in 3,400.) The slice's port
# nets pass the slew limit, so the step adds no port buffers here.
ECO ?= 1
ifeq ($(ECO),1)
export PRE_FILLCELL_TCL = $(SHARED_FLOW_DIR)/eco.tcl
endif
export ECO_SDC = $(SLICE_SDC)
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 10
export ECO_HOLD_GUARD = 15
export ECO_SETUP_GUARD = 30
export ECO_SWAP_FLOPS = 1
export ECO_SWAPS_PER_PATH = 1
export ECO_SLEW_SWAPS = 1
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 10
export ECO_BUFFERS ?= 1
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_HOLD_COST = 40
export ECO_PORT_CELL = BUFx6f_ASAP7_75t_R
export ECO_PORT_LENGTH = 100000
export ECO_PORT_SETUP_MARGIN = 0
export ECO_NEIGHBOUR = 0
export ECO_ROUNDS = 10

# Run
export NUM_CORES ?= 4
export OR_SEED = 7

# Stage hooks
# The flow's rules name only the previous stage's results and a few hooks, so
# each stage is also redone when one of its other hooks changes, and the whole
# level when these settings change
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
$(STAGE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(SLICE_FLOW_DIR)/config.mk
$(STAGE_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(SHARED_FLOW_DIR)/scan_swap.tcl
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(SHARED_FLOW_DIR)/scan_stitch.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SHARED_FLOW_DIR)/scan_restitch.tcl
$(STAGE_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL)
