include = "signoff/gru_slice.limits.toml"
design = "designs/gru_slice.json"

[files]
synth = "build/gru_slice/results/asap7/gru_slice/base/1_2_yosys.v"
odb = "build/gru_slice/results/asap7/gru_slice/base/6_final.odb"
gds = "build/gru_slice/results/asap7/gru_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gru_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gru_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# One budget for every slice port, used by all four copies: 60% of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The same share of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[coverage.exclude]]
module = "gru_drain_engine"
text = ["default: begin"]
reason = "the state register is reset to START and every transition names one of the six states, so the two spare codes of its three bits are never entered"

# Scan flip-flops are swapped in after synthesis and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop after synthesis and stitches the chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every partition port is wired the same way at the top; the slice has no reset synchronizer, so nothing inside reads test_mode"
