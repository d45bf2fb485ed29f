include = "signoff/alnair_lsu.limits.toml"
design = "design.json"

# The slice's views: the routed ones, or the placed ones for an early run.
[vars]
slice_views = "build/lsu_slice"

[files]
synth = "build/alnair_lsu/synth.v"
def = "build/alnair_lsu/6_final.def"
gds = "build/alnair_lsu/alnair_lsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/alnair_lsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alnair_lsu.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "lsu_slice"
lef = "$slice_views/lsu_slice.lef"
gds = "build/lsu_slice/lsu_slice.gds"
lib = { slow = "$slice_views/lsu_slice_slow.lib", fast = "$slice_views/lsu_slice_fast.lib", typical = "$slice_views/lsu_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_toggle", "u_register_port.ack_toggle"]
modes = ["func"]
reason = "the register port's request and acknowledge toggles, each taken into the other clock through a two-stage synchronizer (specification, Register port and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_wdata"]
to = ["u_register_port.access_write", "u_register_port.access_address", "u_register_port.access_wdata"]
modes = ["func"]
reason = "held in clk_cfg from the request toggle's change until the acknowledge returns, and loaded in clk_core only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.rdata_hold"]
to = ["u_register_port.cfg_rdata"]
modes = ["func"]
reason = "held in clk_core from the acknowledge toggle's change until the next request, and loaded in clk_cfg only once the synchronized acknowledge toggle has changed"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n", "rst_core_n", "u_register_port.crossing_reset_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer of the receiving clock (specification, Register port and resets)"

[[crossing]]
scheme = "static"
from = ["u_slice*.csr_rdata"]
to = ["u_register_port.rdata_hold"]
modes = ["func"]
reason = "bits 10 to 15 and 26 to 31 of each slice's csr_rdata are tied to 0 in the slice (its listed constant outputs), so its timing view gives them no clock"

[[retimed]]
registers = ["u_slot0.*", "u_slot1.*", "u_slot2.*", "u_slot3.*"]
reason = "6,045 registers of the four slot ports (the age matrix, which stores only older_than[i][j] for i < j, and the entries, issue and response registers behind it) do not compare one by one with the RTL in the register-by-register check, and 124 of the RTL have no partner; the equivalence proof of the synthesized top against the RTL with registers free and the slice as a box (make equiv-top) passes, and sign-off's equiv check holds the final netlist to the synthesized one"

[power]
workload = "test=workload"
from_ns = "mix_window_start_ns"
to_ns = "mix_window_end_ns"

[[coverage.exclude]]
module = "top_registers"
text = ["else if (dropped_sum[32])"]
reason = "DROPPED_PUSHES counts pushes to missing queue numbers, and at 32 queues per slice every queue number exists, so the count never reaches saturation"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "fab_in_tlast"]
reason = "register addresses are word addresses, so the two low address bits are ignored, and fab_in_tlast is accepted and ignored (interface specification, Register port and Fabric port)"
