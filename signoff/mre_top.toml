include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"

[files]
synth = "build/mre_top/synth/mre_top.v"
def = "build/mre_top/final/mre_top.def"
gds = "build/mre_top/final/mre_top.gds"

# the hardened slice, by its own level's hand-off views
[[macro]]
name = "mre_slice"
lef = "build/mre_slice/views/mre_slice.lef"
gds = "build/mre_slice/final/mre_slice.gds"
lib = { slow = "build/mre_slice/views/mre_slice_slow.lib", typical = "build/mre_slice/views/mre_slice_typical.lib", fast = "build/mre_slice/views/mre_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name = "ram_1r1w_64x256"
lef = "views/ram_1r1w_64x256.lef"
lib = { slow = "views/ram_1r1w_64x256.lib", typical = "views/ram_1r1w_64x256.lib", fast = "views/ram_1r1w_64x256.lib" }
model = ["views/ram_1r1w_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

# scan ports carry nothing in the functional mode: 10% of the period there
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.069]
output_ns = [0.0, 0.069]

# shift mode keeps the functional budgets of the links and the register port
[[timing.port]]
name = ["hdr*", "cp*"]
modes = ["shift"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[mode]]
name = "func"
sdc = ["constraints/mre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops after the floorplan and stitched after placement into the chains on bits 32 to 35"

# each raw reset is asserted asynchronously and released through a synchronizer of its own clock
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "core_rst_n reaches the two asynchronous-reset flops of u_core_reset and the slices' own reset pins, reg_rst_n those of u_reg_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level"]
reason = "the register port's request level enters core_clk through u_register_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ack_level"]
gated_by = ["u_core_reset.*"]
reason = "the core's acknowledge level enters reg_clk through u_register_port.u_ack_sync, held low while the core's ports are closed by its reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_*"]
reason = "address, write flag and data are held from a request until its acknowledge, and the core takes them only after the request level has passed u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_table_writer.access_rdata*"]
reason = "read data is held by the core from its acknowledge until the next request, and the register port takes it only after the acknowledge level has passed u_ack_sync"
