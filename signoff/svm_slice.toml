include = "signoff/svm_slice.limits.toml"
design = "design.json"

# clk and ctrl_clk come from one source at 2:1 with aligned rising edges,
# so paths between them are timed as synchronous ones.
related_clocks = [["clk", "ctrl_clk"]]

# A stage and flow variant can be judged early with -D stage=4_cts.
[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/svm_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/svm_slice/$variant/$stage.odb"
gds = "build/flow/results/asap7/svm_slice/$variant/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/svm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svm_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# PORTS: DRIVERS, LOADS AND THE PROJECT'S OWN BUDGETS
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rd_req_*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rd_rsp_*"
modes = ["func", "shift"]
load_ff = 4
output_ns = [0.0, 0.420]

[[timing.port]]
name = "slot_strobe"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
input_ns = [0.0, 0.470]

[[timing.port]]
name = "axi_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 8
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
load_ff = 8
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_L"

# POWER AND DROP
# test=workload commits every quad before its steady window opens, so full
# load enables all eight macros in every cycle of the window. Each enabled
# macro adds the specified 5 mW. The window leaves out the reset, the fill
# and the drain. The feed points are every M9 strap of a rail under each
# 20 um bump pad; flow/post_pdn.tcl writes them for the built grid as
# power_sources.toml in the flow's reports, and they are copied here from it
# (make check-sources compares the two).
[power]
mode = "func"
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
macro_mw.fakeram_256x128 = 5.0
sources.VDD = [["M9", 25.115, 19.394], ["M9", 18.865, 19.394], ["M9", 12.615, 19.394], ["M9", 25.115, 119.394], ["M9", 18.865, 119.394], ["M9", 12.615, 119.394], ["M9", 25.115, 219.394], ["M9", 18.865, 219.394], ["M9", 12.615, 219.394], ["M9", 75.115, 69.394], ["M9", 68.865, 69.394], ["M9", 62.615, 69.394], ["M9", 75.115, 169.394], ["M9", 68.865, 169.394], ["M9", 62.615, 169.394], ["M9", 125.115, 19.394], ["M9", 118.865, 19.394], ["M9", 112.615, 19.394], ["M9", 125.115, 119.394], ["M9", 118.865, 119.394], ["M9", 112.615, 119.394], ["M9", 125.115, 219.394], ["M9", 118.865, 219.394], ["M9", 112.615, 219.394], ["M9", 175.115, 69.394], ["M9", 168.865, 69.394], ["M9", 162.615, 69.394], ["M9", 175.115, 169.394], ["M9", 168.865, 169.394], ["M9", 162.615, 169.394]]
sources.VSS = [["M9", 21.990, 69.394], ["M9", 15.740, 69.394], ["M9", 9.490, 69.394], ["M9", 21.990, 169.394], ["M9", 15.740, 169.394], ["M9", 9.490, 169.394], ["M9", 71.990, 19.394], ["M9", 65.740, 19.394], ["M9", 59.490, 19.394], ["M9", 71.990, 119.394], ["M9", 65.740, 119.394], ["M9", 59.490, 119.394], ["M9", 71.990, 219.394], ["M9", 65.740, 219.394], ["M9", 59.490, 219.394], ["M9", 121.990, 69.394], ["M9", 115.740, 69.394], ["M9", 109.490, 69.394], ["M9", 121.990, 169.394], ["M9", 115.740, 169.394], ["M9", 109.490, 169.394], ["M9", 171.990, 19.394], ["M9", 165.740, 19.394], ["M9", 159.490, 19.394], ["M9", 171.990, 119.394], ["M9", 165.740, 119.394], ["M9", 159.490, 119.394], ["M9", 171.990, 219.394], ["M9", 165.740, 219.394], ["M9", 159.490, 219.394]]

# STRUCTURE AND CROSSINGS
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.released", "u_reset_sync.stage1_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously into its two-flop synchroniser and is released through it"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_ctrl_reset_sync.released", "u_ctrl_reset_sync.stage1_n"]
modes = ["func"]
reason = "ctrl_rst_n asserts asynchronously into its two-flop synchroniser and is released through it"
