include = "signoff/lsu_slice.limits.toml"
design = "designs/lsu_slice.json"

[files]
synth = "build/lsu_slice/synth.v"
def = "build/lsu_slice/6_final.def"
gds = "build/lsu_slice/lsu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_slice.shift.sdc"]

# Port budgets of the slice, derived in the specification (section Budgets)
# from the top's paths.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["squash_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "QUEUE_CONFIG takes base from bits 8:0 and size from bits 25:16 (interface specification, Address map); the other write bits are ignored by definition"
