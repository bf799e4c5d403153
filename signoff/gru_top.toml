include = "signoff/gru_top.limits.toml"
design = "designs/gru_top.json"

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

[[coverage.exclude]]
module = "gru_drain_engine"
text = ["default: begin"]
reason = "the state register is reset to START and every transition names one of the six states, so the two spare codes of its three bits are never entered"

# Scan ports in mode func, where scan_en holds them idle: half the period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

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
