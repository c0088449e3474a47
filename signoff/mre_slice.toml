include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"

# the timing audit of the routed slice ran past its default time-out
patience = 4

[files]
synth = "build/mre_slice/synth/mre_slice.v"
def = "build/mre_slice/final/mre_slice.def"
gds = "build/mre_slice/final/mre_slice.gds"

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name = "ram_1r1w_64x256"
lef = "views/ram_1r1w_64x256.lef"
lib = { slow = "views/ram_1r1w_64x256.lib", typical = "views/ram_1r1w_64x256.lib", fast = "views/ram_1r1w_64x256.lib" }
model = ["views/ram_1r1w_64x256.sv"]

# the top's banks, for the bench, which runs the whole design
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.shift.sdc"]

# south links: the top's 275 ps plus its port buffer and straight wire
[[timing.port]]
name = ["hdr_*", "cp_*"]
modes = ["func"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]

# north links, registered on both sides: 40% of the period each side
[[timing.port]]
name = ["vtep_*", "seg_*", "tbl_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]

# shift mode keeps the south budgets and gives the north links 40% of 10 ns
[[timing.port]]
name = ["hdr_*", "cp_*"]
modes = ["shift"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]

[[timing.port]]
name = ["vtep_*", "seg_*", "tbl_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after placement"

# the raw reset is asserted asynchronously and released through the slice's own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n reaches only the two asynchronous-reset flops of u_reset_sync"
