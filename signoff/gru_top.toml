include = "signoff/gru_top.limits.toml"
design = "designs/gru_top.json"

# The timing audit took 58 min on T17 and passed its 60 min time-out on T21
# with the ECO stage beside it, so every time-out is six times the tool's own
patience = 6

[files]
synth = "build/gru_top/results/asap7/gru_top/base/1_2_yosys.v"
odb = "build/gru_top/results/asap7/gru_top/base/6_final.odb"
gds = "build/gru_top/results/asap7/gru_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gru_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gru_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "gru_slice"
lef = "build/gru_slice/views/gru_slice.lef"
gds = "build/gru_slice/views/gru_slice.gds"
lib = { slow = "build/gru_slice/views/gru_slice_slow.lib", typical = "build/gru_slice/views/gru_slice_typical.lib", fast = "build/gru_slice/views/gru_slice_fast.lib" }

# The snapshot bench: counter fields and STATUS.ERROR around a reset of either domain
[[extra_bench]]
top = "gru_top_snapshot_tb"
files = ["tests/gru_top_snapshot_tb.sv"]
plusargs = ["+test=core_reset", "+test=apb_reset"]
timescale = "1ns/1ps"

# The snapshot bench must see a snapshot-present flag that is set while no snapshot arrives:
# after a reset it would show the snapshot from before the reset
[[fault]]
name = "snapshot_present_inverted"
patch = "tests/faults/snapshot_present_inverted.patch"
command = "make bench-snapshot"
says = "snapshot bench FAIL"

[[coverage.exclude]]
module = "gru_drain_engine"
text = ["default: begin"]
reason = "the state register is reset to START and every transition names one of the six states, so the two spare codes of its three bits are never entered"

# The scan ports have no budget in mode func. With scan_en at 0 a value at scan_in is never
# captured and scan_out is read only while shifting, so the func SDC cuts their setup and keeps
# their hold check. Mode shift times them against the entry below.

# The func SDC's setup cut makes each scan_in an asynchronous input to the crossings check,
# which sees the slices' scan_in pins through their timing views as captured by clk (T21's
# sign-off: 32 unlisted crossings, scan_in[i] to u_slice_*.scan_in[i]).
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_ne.scan_in", "u_slice_nw.scan_in", "u_slice_se.scan_in", "u_slice_sw.scan_in"]
modes = ["func"]
reason = "in mode func scan_en is held at 0, so the first scan flip-flop of each slice chain takes its D input and a value at scan_in is never captured; make scan-func-check drives every scan_in at 0 and at random in mode func on the final netlists and finds every flip-flop, SRAM word and output alike"

# Mode shift: no port is given less outside delay than the tightest budget of mode func
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.440]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


# Scan flip-flops are swapped in after synthesis and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop after synthesis and stitches the chains after global placement"

# Unread APB inputs
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "every register is one 32-bit word and the register file decodes apb_addr[11:2] only, because the specification ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = [
    "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]",
    "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]",
    "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]",
    "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]",
    "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]",
]
reason = "CONTROL is the only writable register and uses bits 1:0 (DRAIN and CLEAR_ERRORS). The specification ignores its other bits and refuses a write to any other address, so write data bits 31:2 are never read"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each pin enters the two-stage synchronizer of its own domain. Its bypass to the registers in test_mode is closed in mode func, and its only other load is the gate on ret*_ready and wb_valid (rst_n) or on apb_ready (presetn), which drives an output"

# Synchronized resets into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.data_out", "u_apb_reset_sync.u_sync.data_out"]
reason = "each synchronized reset reaches the other domain through a gru_sync with no reset of its own, and the shortest reset of 8 pclk cycles (64 clk cycles) is sampled by the other clock several times"

# The command handshake's request and acknowledge registers lose their names in synthesis, so every handshake toggle is listed by the first stage of its synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = [
    "u_command_crossing.u_request_sync.stage_first", "u_command_crossing.u_acknowledge_sync.stage_first",
    "u_snapshot_crossing.u_request_sync.stage_first", "u_snapshot_crossing.u_acknowledge_sync.stage_first",
]
reason = "request and acknowledge of the command and snapshot handshakes are toggle levels, and each toggles again only after the other side has answered, so outside a reset every change is held for a round trip"

# Core status levels
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "core_idle"]
reason = "single-bit levels from clk registers that change only with a core reset, at the end of the post-reset clear and at the start and end of a drain, and pclk uses each as a separate status bit"

# Held handshake words
[[crossing]]
scheme = "qualified"
from = ["u_command_crossing.dst_data"]
reason = "the pclk half loads the command word only at a launch outside its own reset and holds it until the acknowledge has returned, and clk reads it only in the cycle of command_take, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_crossing.dst_data"]
to = ["u_apb_regs.snapshot"]
reason = "the clk half loads the snapshot word only at a launch and holds it until the acknowledge has returned, and pclk takes it through u_snapshot_gate, enabled by the synchronized request. The clk half launches no word during its own reset, so a core reset that pclk has not yet seen leaves the word unchanged"
