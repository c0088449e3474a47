include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"

# the timing audit passes the 7,344 ports twice a mode at about 100 ports a minute at SS
# (whole run of the first routed top), about 2.5 hours a mode; 12 gives 4 hours
patience = 12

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

# scan_en is held at 1 in the shift mode and takes no budget there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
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

# the slices' reset pins lead to each slice's own synchronizer, which the slice's own sign-off judges
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*"]
modes = ["func"]
reason = "inside each slice, core_rst_n reaches only the two asynchronous-reset flops of its u_reset_sync (the slice's own crossings check)"

# each raw reset is asserted asynchronously and released through a synchronizer of its own clock
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "at the top, core_rst_n reaches the two asynchronous-reset flops of u_core_reset, and reg_rst_n those of u_reg_reset"

# the core's reset closes its acknowledge before u_ack_sync
[[crossing]]
scheme = "reset"
from = ["u_core_reset.clear_done", "u_core_reset.rst_gate_n"]
reason = "the core's port-open level, from its reset synchronizer, gates the acknowledge level into u_register_port.u_ack_sync, so a core reset reads as no acknowledge in reg_clk"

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

# fed at the bump pads of the 50 um array, as scripts/top_power_sources.py finds them in the top's layout
[power]
sources.VDD = [
  ["M9", 31.606, 25.330],
  ["M9", 31.606, 31.330],
  ["M9", 31.606, 37.330],
  ["M9", 37.606, 25.330],
  ["M9", 37.606, 31.330],
  ["M9", 37.606, 37.330],
  ["M9", 43.606, 25.330],
  ["M9", 43.606, 31.330],
  ["M9", 43.606, 37.330],
  ["M9", 31.606, 125.330],
  ["M9", 31.606, 131.330],
  ["M9", 31.606, 137.330],
  ["M9", 37.606, 125.330],
  ["M9", 37.606, 131.330],
  ["M9", 37.606, 137.330],
  ["M9", 43.606, 125.330],
  ["M9", 43.606, 131.330],
  ["M9", 43.606, 137.330],
  ["M9", 31.606, 225.330],
  ["M9", 31.606, 231.330],
  ["M9", 31.606, 237.330],
  ["M9", 37.606, 225.330],
  ["M9", 37.606, 231.330],
  ["M9", 37.606, 237.330],
  ["M9", 43.606, 225.330],
  ["M9", 43.606, 231.330],
  ["M9", 43.606, 237.330],
  ["M9", 81.606, 75.330],
  ["M9", 81.606, 81.330],
  ["M9", 81.606, 87.330],
  ["M9", 87.606, 75.330],
  ["M9", 87.606, 81.330],
  ["M9", 87.606, 87.330],
  ["M9", 93.606, 75.330],
  ["M9", 93.606, 81.330],
  ["M9", 93.606, 87.330],
  ["M9", 81.606, 175.330],
  ["M9", 81.606, 181.330],
  ["M9", 81.606, 187.330],
  ["M9", 87.606, 175.330],
  ["M9", 87.606, 181.330],
  ["M9", 87.606, 187.330],
  ["M9", 93.606, 175.330],
  ["M9", 93.606, 181.330],
  ["M9", 93.606, 187.330],
  ["M9", 81.606, 275.330],
  ["M9", 81.606, 281.330],
  ["M9", 81.606, 287.330],
  ["M9", 87.606, 275.330],
  ["M9", 87.606, 281.330],
  ["M9", 87.606, 287.330],
  ["M9", 93.606, 275.330],
  ["M9", 93.606, 281.330],
  ["M9", 93.606, 287.330],
  ["M9", 131.606, 25.330],
  ["M9", 131.606, 31.330],
  ["M9", 131.606, 37.330],
  ["M9", 137.606, 25.330],
  ["M9", 137.606, 31.330],
  ["M9", 137.606, 37.330],
  ["M9", 143.606, 25.330],
  ["M9", 143.606, 31.330],
  ["M9", 143.606, 37.330],
  ["M9", 131.606, 125.330],
  ["M9", 131.606, 131.330],
  ["M9", 131.606, 137.330],
  ["M9", 137.606, 125.330],
  ["M9", 137.606, 131.330],
  ["M9", 137.606, 137.330],
  ["M9", 143.606, 125.330],
  ["M9", 143.606, 131.330],
  ["M9", 143.606, 137.330],
  ["M9", 131.606, 225.330],
  ["M9", 131.606, 231.330],
  ["M9", 131.606, 237.330],
  ["M9", 137.606, 225.330],
  ["M9", 137.606, 231.330],
  ["M9", 137.606, 237.330],
  ["M9", 143.606, 225.330],
  ["M9", 143.606, 231.330],
  ["M9", 143.606, 237.330],
  ["M9", 181.606, 75.330],
  ["M9", 181.606, 81.330],
  ["M9", 181.606, 87.330],
  ["M9", 187.606, 75.330],
  ["M9", 187.606, 81.330],
  ["M9", 187.606, 87.330],
  ["M9", 193.606, 75.330],
  ["M9", 193.606, 81.330],
  ["M9", 193.606, 87.330],
  ["M9", 181.606, 175.330],
  ["M9", 181.606, 181.330],
  ["M9", 181.606, 187.330],
  ["M9", 187.606, 175.330],
  ["M9", 187.606, 181.330],
  ["M9", 187.606, 187.330],
  ["M9", 193.606, 175.330],
  ["M9", 193.606, 181.330],
  ["M9", 193.606, 187.330],
  ["M9", 181.606, 275.330],
  ["M9", 181.606, 281.330],
  ["M9", 181.606, 287.330],
  ["M9", 187.606, 275.330],
  ["M9", 187.606, 281.330],
  ["M9", 187.606, 287.330],
  ["M9", 193.606, 275.330],
  ["M9", 193.606, 281.330],
  ["M9", 193.606, 287.330],
  ["M9", 231.606, 25.330],
  ["M9", 231.606, 31.330],
  ["M9", 231.606, 37.330],
  ["M9", 237.606, 25.330],
  ["M9", 237.606, 31.330],
  ["M9", 237.606, 37.330],
  ["M9", 243.606, 25.330],
  ["M9", 243.606, 31.330],
  ["M9", 243.606, 37.330],
  ["M9", 231.606, 125.330],
  ["M9", 231.606, 131.330],
  ["M9", 231.606, 137.330],
  ["M9", 237.606, 125.330],
  ["M9", 237.606, 131.330],
  ["M9", 237.606, 137.330],
  ["M9", 243.606, 125.330],
  ["M9", 243.606, 131.330],
  ["M9", 243.606, 137.330],
  ["M9", 231.606, 225.330],
  ["M9", 231.606, 231.330],
  ["M9", 231.606, 237.330],
  ["M9", 237.606, 225.330],
  ["M9", 237.606, 231.330],
  ["M9", 237.606, 237.330],
  ["M9", 243.606, 225.330],
  ["M9", 243.606, 231.330],
  ["M9", 243.606, 237.330],
  ["M9", 281.606, 75.330],
  ["M9", 281.606, 81.330],
  ["M9", 281.606, 87.330],
  ["M9", 287.606, 75.330],
  ["M9", 287.606, 81.330],
  ["M9", 287.606, 87.330],
  ["M9", 293.606, 75.330],
  ["M9", 293.606, 81.330],
  ["M9", 293.606, 87.330],
  ["M9", 281.606, 175.330],
  ["M9", 281.606, 181.330],
  ["M9", 281.606, 187.330],
  ["M9", 287.606, 175.330],
  ["M9", 287.606, 181.330],
  ["M9", 287.606, 187.330],
  ["M9", 293.606, 175.330],
  ["M9", 293.606, 181.330],
  ["M9", 293.606, 187.330],
  ["M9", 281.606, 275.330],
  ["M9", 281.606, 281.330],
  ["M9", 281.606, 287.330],
  ["M9", 287.606, 275.330],
  ["M9", 287.606, 281.330],
  ["M9", 287.606, 287.330],
  ["M9", 293.606, 275.330],
  ["M9", 293.606, 281.330],
  ["M9", 293.606, 287.330],
  ["M9", 331.606, 25.330],
  ["M9", 331.606, 31.330],
  ["M9", 331.606, 37.330],
  ["M9", 337.606, 25.330],
  ["M9", 337.606, 31.330],
  ["M9", 337.606, 37.330],
  ["M9", 343.606, 25.330],
  ["M9", 343.606, 31.330],
  ["M9", 343.606, 37.330],
  ["M9", 331.606, 125.330],
  ["M9", 331.606, 131.330],
  ["M9", 331.606, 137.330],
  ["M9", 337.606, 125.330],
  ["M9", 337.606, 131.330],
  ["M9", 337.606, 137.330],
  ["M9", 343.606, 125.330],
  ["M9", 343.606, 131.330],
  ["M9", 343.606, 137.330],
  ["M9", 331.606, 225.330],
  ["M9", 331.606, 231.330],
  ["M9", 331.606, 237.330],
  ["M9", 337.606, 225.330],
  ["M9", 337.606, 231.330],
  ["M9", 337.606, 237.330],
  ["M9", 343.606, 225.330],
  ["M9", 343.606, 231.330],
  ["M9", 343.606, 237.330],
  ["M9", 381.606, 75.330],
  ["M9", 381.606, 81.330],
  ["M9", 381.606, 87.330],
  ["M9", 387.606, 75.330],
  ["M9", 387.606, 81.330],
  ["M9", 387.606, 87.330],
  ["M9", 393.606, 75.330],
  ["M9", 393.606, 81.330],
  ["M9", 393.606, 87.330],
  ["M9", 381.606, 175.330],
  ["M9", 381.606, 181.330],
  ["M9", 381.606, 187.330],
  ["M9", 387.606, 175.330],
  ["M9", 387.606, 181.330],
  ["M9", 387.606, 187.330],
  ["M9", 393.606, 175.330],
  ["M9", 393.606, 181.330],
  ["M9", 393.606, 187.330],
  ["M9", 381.606, 275.330],
  ["M9", 381.606, 281.330],
  ["M9", 381.606, 287.330],
  ["M9", 387.606, 275.330],
  ["M9", 387.606, 281.330],
  ["M9", 387.606, 287.330],
  ["M9", 393.606, 275.330],
  ["M9", 393.606, 281.330],
  ["M9", 393.606, 287.330],
  ["M9", 431.606, 25.330],
  ["M9", 431.606, 31.330],
  ["M9", 431.606, 37.330],
  ["M9", 437.606, 25.330],
  ["M9", 437.606, 31.330],
  ["M9", 437.606, 37.330],
  ["M9", 443.606, 25.330],
  ["M9", 443.606, 31.330],
  ["M9", 443.606, 37.330],
  ["M9", 431.606, 125.330],
  ["M9", 431.606, 131.330],
  ["M9", 431.606, 137.330],
  ["M9", 437.606, 125.330],
  ["M9", 437.606, 131.330],
  ["M9", 437.606, 137.330],
  ["M9", 443.606, 125.330],
  ["M9", 443.606, 131.330],
  ["M9", 443.606, 137.330],
  ["M9", 431.606, 225.330],
  ["M9", 431.606, 231.330],
  ["M9", 431.606, 237.330],
  ["M9", 437.606, 225.330],
  ["M9", 437.606, 231.330],
  ["M9", 437.606, 237.330],
  ["M9", 443.606, 225.330],
  ["M9", 443.606, 231.330],
  ["M9", 443.606, 237.330],
  ["M9", 481.606, 75.330],
  ["M9", 481.606, 81.330],
  ["M9", 481.606, 87.330],
  ["M9", 487.606, 75.330],
  ["M9", 487.606, 81.330],
  ["M9", 487.606, 87.330],
  ["M9", 493.606, 75.330],
  ["M9", 493.606, 81.330],
  ["M9", 493.606, 87.330],
  ["M9", 481.606, 175.330],
  ["M9", 481.606, 181.330],
  ["M9", 481.606, 187.330],
  ["M9", 487.606, 175.330],
  ["M9", 487.606, 181.330],
  ["M9", 487.606, 187.330],
  ["M9", 493.606, 175.330],
  ["M9", 493.606, 181.330],
  ["M9", 493.606, 187.330],
  ["M9", 481.606, 275.330],
  ["M9", 481.606, 281.330],
  ["M9", 481.606, 287.330],
  ["M9", 487.606, 275.330],
  ["M9", 487.606, 281.330],
  ["M9", 487.606, 287.330],
  ["M9", 493.606, 275.330],
  ["M9", 493.606, 281.330],
  ["M9", 493.606, 287.330],
  ["M9", 531.606, 25.330],
  ["M9", 531.606, 31.330],
  ["M9", 531.606, 37.330],
  ["M9", 537.606, 25.330],
  ["M9", 537.606, 31.330],
  ["M9", 537.606, 37.330],
  ["M9", 543.606, 25.330],
  ["M9", 543.606, 31.330],
  ["M9", 543.606, 37.330],
  ["M9", 531.606, 125.330],
  ["M9", 531.606, 131.330],
  ["M9", 531.606, 137.330],
  ["M9", 537.606, 125.330],
  ["M9", 537.606, 131.330],
  ["M9", 537.606, 137.330],
  ["M9", 543.606, 125.330],
  ["M9", 543.606, 131.330],
  ["M9", 543.606, 137.330],
  ["M9", 531.606, 225.330],
  ["M9", 531.606, 231.330],
  ["M9", 531.606, 237.330],
  ["M9", 537.606, 225.330],
  ["M9", 537.606, 231.330],
  ["M9", 537.606, 237.330],
  ["M9", 543.606, 225.330],
  ["M9", 543.606, 231.330],
  ["M9", 543.606, 237.330],
  ["M9", 581.606, 75.330],
  ["M9", 581.606, 81.330],
  ["M9", 581.606, 87.330],
  ["M9", 587.606, 75.330],
  ["M9", 587.606, 81.330],
  ["M9", 587.606, 87.330],
  ["M9", 593.606, 75.330],
  ["M9", 593.606, 81.330],
  ["M9", 593.606, 87.330],
  ["M9", 581.606, 175.330],
  ["M9", 581.606, 181.330],
  ["M9", 581.606, 187.330],
  ["M9", 587.606, 175.330],
  ["M9", 587.606, 181.330],
  ["M9", 587.606, 187.330],
  ["M9", 593.606, 175.330],
  ["M9", 593.606, 181.330],
  ["M9", 593.606, 187.330],
  ["M9", 581.606, 275.330],
  ["M9", 581.606, 281.330],
  ["M9", 581.606, 287.330],
  ["M9", 587.606, 275.330],
  ["M9", 587.606, 281.330],
  ["M9", 587.606, 287.330],
  ["M9", 593.606, 275.330],
  ["M9", 593.606, 281.330],
  ["M9", 593.606, 287.330],
]
sources.VSS = [
  ["M9", 31.606, 75.330],
  ["M9", 31.606, 81.330],
  ["M9", 31.606, 87.330],
  ["M9", 37.606, 75.330],
  ["M9", 37.606, 81.330],
  ["M9", 37.606, 87.330],
  ["M9", 43.606, 75.330],
  ["M9", 43.606, 81.330],
  ["M9", 43.606, 87.330],
  ["M9", 31.606, 175.330],
  ["M9", 31.606, 181.330],
  ["M9", 31.606, 187.330],
  ["M9", 37.606, 175.330],
  ["M9", 37.606, 181.330],
  ["M9", 37.606, 187.330],
  ["M9", 43.606, 175.330],
  ["M9", 43.606, 181.330],
  ["M9", 43.606, 187.330],
  ["M9", 31.606, 275.330],
  ["M9", 31.606, 281.330],
  ["M9", 31.606, 287.330],
  ["M9", 37.606, 275.330],
  ["M9", 37.606, 281.330],
  ["M9", 37.606, 287.330],
  ["M9", 43.606, 275.330],
  ["M9", 43.606, 281.330],
  ["M9", 43.606, 287.330],
  ["M9", 81.606, 25.330],
  ["M9", 81.606, 31.330],
  ["M9", 81.606, 37.330],
  ["M9", 87.606, 25.330],
  ["M9", 87.606, 31.330],
  ["M9", 87.606, 37.330],
  ["M9", 93.606, 25.330],
  ["M9", 93.606, 31.330],
  ["M9", 93.606, 37.330],
  ["M9", 81.606, 125.330],
  ["M9", 81.606, 131.330],
  ["M9", 81.606, 137.330],
  ["M9", 87.606, 125.330],
  ["M9", 87.606, 131.330],
  ["M9", 87.606, 137.330],
  ["M9", 93.606, 125.330],
  ["M9", 93.606, 131.330],
  ["M9", 93.606, 137.330],
  ["M9", 81.606, 225.330],
  ["M9", 81.606, 231.330],
  ["M9", 81.606, 237.330],
  ["M9", 87.606, 225.330],
  ["M9", 87.606, 231.330],
  ["M9", 87.606, 237.330],
  ["M9", 93.606, 225.330],
  ["M9", 93.606, 231.330],
  ["M9", 93.606, 237.330],
  ["M9", 131.606, 75.330],
  ["M9", 131.606, 81.330],
  ["M9", 131.606, 87.330],
  ["M9", 137.606, 75.330],
  ["M9", 137.606, 81.330],
  ["M9", 137.606, 87.330],
  ["M9", 143.606, 75.330],
  ["M9", 143.606, 81.330],
  ["M9", 143.606, 87.330],
  ["M9", 131.606, 175.330],
  ["M9", 131.606, 181.330],
  ["M9", 131.606, 187.330],
  ["M9", 137.606, 175.330],
  ["M9", 137.606, 181.330],
  ["M9", 137.606, 187.330],
  ["M9", 143.606, 175.330],
  ["M9", 143.606, 181.330],
  ["M9", 143.606, 187.330],
  ["M9", 131.606, 275.330],
  ["M9", 131.606, 281.330],
  ["M9", 131.606, 287.330],
  ["M9", 137.606, 275.330],
  ["M9", 137.606, 281.330],
  ["M9", 137.606, 287.330],
  ["M9", 143.606, 275.330],
  ["M9", 143.606, 281.330],
  ["M9", 143.606, 287.330],
  ["M9", 181.606, 25.330],
  ["M9", 181.606, 31.330],
  ["M9", 181.606, 37.330],
  ["M9", 187.606, 25.330],
  ["M9", 187.606, 31.330],
  ["M9", 187.606, 37.330],
  ["M9", 193.606, 25.330],
  ["M9", 193.606, 31.330],
  ["M9", 193.606, 37.330],
  ["M9", 181.606, 125.330],
  ["M9", 181.606, 131.330],
  ["M9", 181.606, 137.330],
  ["M9", 187.606, 125.330],
  ["M9", 187.606, 131.330],
  ["M9", 187.606, 137.330],
  ["M9", 193.606, 125.330],
  ["M9", 193.606, 131.330],
  ["M9", 193.606, 137.330],
  ["M9", 181.606, 225.330],
  ["M9", 181.606, 231.330],
  ["M9", 181.606, 237.330],
  ["M9", 187.606, 225.330],
  ["M9", 187.606, 231.330],
  ["M9", 187.606, 237.330],
  ["M9", 193.606, 225.330],
  ["M9", 193.606, 231.330],
  ["M9", 193.606, 237.330],
  ["M9", 231.606, 75.330],
  ["M9", 231.606, 81.330],
  ["M9", 231.606, 87.330],
  ["M9", 237.606, 75.330],
  ["M9", 237.606, 81.330],
  ["M9", 237.606, 87.330],
  ["M9", 243.606, 75.330],
  ["M9", 243.606, 81.330],
  ["M9", 243.606, 87.330],
  ["M9", 231.606, 175.330],
  ["M9", 231.606, 181.330],
  ["M9", 231.606, 187.330],
  ["M9", 237.606, 175.330],
  ["M9", 237.606, 181.330],
  ["M9", 237.606, 187.330],
  ["M9", 243.606, 175.330],
  ["M9", 243.606, 181.330],
  ["M9", 243.606, 187.330],
  ["M9", 231.606, 275.330],
  ["M9", 231.606, 281.330],
  ["M9", 231.606, 287.330],
  ["M9", 237.606, 275.330],
  ["M9", 237.606, 281.330],
  ["M9", 237.606, 287.330],
  ["M9", 243.606, 275.330],
  ["M9", 243.606, 281.330],
  ["M9", 243.606, 287.330],
  ["M9", 281.606, 25.330],
  ["M9", 281.606, 31.330],
  ["M9", 281.606, 37.330],
  ["M9", 287.606, 25.330],
  ["M9", 287.606, 31.330],
  ["M9", 287.606, 37.330],
  ["M9", 293.606, 25.330],
  ["M9", 293.606, 31.330],
  ["M9", 293.606, 37.330],
  ["M9", 281.606, 125.330],
  ["M9", 281.606, 131.330],
  ["M9", 281.606, 137.330],
  ["M9", 287.606, 125.330],
  ["M9", 287.606, 131.330],
  ["M9", 287.606, 137.330],
  ["M9", 293.606, 125.330],
  ["M9", 293.606, 131.330],
  ["M9", 293.606, 137.330],
  ["M9", 281.606, 225.330],
  ["M9", 281.606, 231.330],
  ["M9", 281.606, 237.330],
  ["M9", 287.606, 225.330],
  ["M9", 287.606, 231.330],
  ["M9", 287.606, 237.330],
  ["M9", 293.606, 225.330],
  ["M9", 293.606, 231.330],
  ["M9", 293.606, 237.330],
  ["M9", 331.606, 75.330],
  ["M9", 331.606, 81.330],
  ["M9", 331.606, 87.330],
  ["M9", 337.606, 75.330],
  ["M9", 337.606, 81.330],
  ["M9", 337.606, 87.330],
  ["M9", 343.606, 75.330],
  ["M9", 343.606, 81.330],
  ["M9", 343.606, 87.330],
  ["M9", 331.606, 175.330],
  ["M9", 331.606, 181.330],
  ["M9", 331.606, 187.330],
  ["M9", 337.606, 175.330],
  ["M9", 337.606, 181.330],
  ["M9", 337.606, 187.330],
  ["M9", 343.606, 175.330],
  ["M9", 343.606, 181.330],
  ["M9", 343.606, 187.330],
  ["M9", 331.606, 275.330],
  ["M9", 331.606, 281.330],
  ["M9", 331.606, 287.330],
  ["M9", 337.606, 275.330],
  ["M9", 337.606, 281.330],
  ["M9", 337.606, 287.330],
  ["M9", 343.606, 275.330],
  ["M9", 343.606, 281.330],
  ["M9", 343.606, 287.330],
  ["M9", 381.606, 25.330],
  ["M9", 381.606, 31.330],
  ["M9", 381.606, 37.330],
  ["M9", 387.606, 25.330],
  ["M9", 387.606, 31.330],
  ["M9", 387.606, 37.330],
  ["M9", 393.606, 25.330],
  ["M9", 393.606, 31.330],
  ["M9", 393.606, 37.330],
  ["M9", 381.606, 125.330],
  ["M9", 381.606, 131.330],
  ["M9", 381.606, 137.330],
  ["M9", 387.606, 125.330],
  ["M9", 387.606, 131.330],
  ["M9", 387.606, 137.330],
  ["M9", 393.606, 125.330],
  ["M9", 393.606, 131.330],
  ["M9", 393.606, 137.330],
  ["M9", 381.606, 225.330],
  ["M9", 381.606, 231.330],
  ["M9", 381.606, 237.330],
  ["M9", 387.606, 225.330],
  ["M9", 387.606, 231.330],
  ["M9", 387.606, 237.330],
  ["M9", 393.606, 225.330],
  ["M9", 393.606, 231.330],
  ["M9", 393.606, 237.330],
  ["M9", 431.606, 75.330],
  ["M9", 431.606, 81.330],
  ["M9", 431.606, 87.330],
  ["M9", 437.606, 75.330],
  ["M9", 437.606, 81.330],
  ["M9", 437.606, 87.330],
  ["M9", 443.606, 75.330],
  ["M9", 443.606, 81.330],
  ["M9", 443.606, 87.330],
  ["M9", 431.606, 175.330],
  ["M9", 431.606, 181.330],
  ["M9", 431.606, 187.330],
  ["M9", 437.606, 175.330],
  ["M9", 437.606, 181.330],
  ["M9", 437.606, 187.330],
  ["M9", 443.606, 175.330],
  ["M9", 443.606, 181.330],
  ["M9", 443.606, 187.330],
  ["M9", 431.606, 275.330],
  ["M9", 431.606, 281.330],
  ["M9", 431.606, 287.330],
  ["M9", 437.606, 275.330],
  ["M9", 437.606, 281.330],
  ["M9", 437.606, 287.330],
  ["M9", 443.606, 275.330],
  ["M9", 443.606, 281.330],
  ["M9", 443.606, 287.330],
  ["M9", 481.606, 25.330],
  ["M9", 481.606, 31.330],
  ["M9", 481.606, 37.330],
  ["M9", 487.606, 25.330],
  ["M9", 487.606, 31.330],
  ["M9", 487.606, 37.330],
  ["M9", 493.606, 25.330],
  ["M9", 493.606, 31.330],
  ["M9", 493.606, 37.330],
  ["M9", 481.606, 125.330],
  ["M9", 481.606, 131.330],
  ["M9", 481.606, 137.330],
  ["M9", 487.606, 125.330],
  ["M9", 487.606, 131.330],
  ["M9", 487.606, 137.330],
  ["M9", 493.606, 125.330],
  ["M9", 493.606, 131.330],
  ["M9", 493.606, 137.330],
  ["M9", 481.606, 225.330],
  ["M9", 481.606, 231.330],
  ["M9", 481.606, 237.330],
  ["M9", 487.606, 225.330],
  ["M9", 487.606, 231.330],
  ["M9", 487.606, 237.330],
  ["M9", 493.606, 225.330],
  ["M9", 493.606, 231.330],
  ["M9", 493.606, 237.330],
  ["M9", 531.606, 75.330],
  ["M9", 531.606, 81.330],
  ["M9", 531.606, 87.330],
  ["M9", 537.606, 75.330],
  ["M9", 537.606, 81.330],
  ["M9", 537.606, 87.330],
  ["M9", 543.606, 75.330],
  ["M9", 543.606, 81.330],
  ["M9", 543.606, 87.330],
  ["M9", 531.606, 175.330],
  ["M9", 531.606, 181.330],
  ["M9", 531.606, 187.330],
  ["M9", 537.606, 175.330],
  ["M9", 537.606, 181.330],
  ["M9", 537.606, 187.330],
  ["M9", 543.606, 175.330],
  ["M9", 543.606, 181.330],
  ["M9", 543.606, 187.330],
  ["M9", 531.606, 275.330],
  ["M9", 531.606, 281.330],
  ["M9", 531.606, 287.330],
  ["M9", 537.606, 275.330],
  ["M9", 537.606, 281.330],
  ["M9", 537.606, 287.330],
  ["M9", 543.606, 275.330],
  ["M9", 543.606, 281.330],
  ["M9", 543.606, 287.330],
  ["M9", 581.606, 25.330],
  ["M9", 581.606, 31.330],
  ["M9", 581.606, 37.330],
  ["M9", 587.606, 25.330],
  ["M9", 587.606, 31.330],
  ["M9", 587.606, 37.330],
  ["M9", 593.606, 25.330],
  ["M9", 593.606, 31.330],
  ["M9", 593.606, 37.330],
  ["M9", 581.606, 125.330],
  ["M9", 581.606, 131.330],
  ["M9", 581.606, 137.330],
  ["M9", 587.606, 125.330],
  ["M9", 587.606, 131.330],
  ["M9", 587.606, 137.330],
  ["M9", 593.606, 125.330],
  ["M9", 593.606, 131.330],
  ["M9", 593.606, 137.330],
  ["M9", 581.606, 225.330],
  ["M9", 581.606, 231.330],
  ["M9", 581.606, 237.330],
  ["M9", 587.606, 225.330],
  ["M9", 587.606, 231.330],
  ["M9", 587.606, 237.330],
  ["M9", 593.606, 225.330],
  ["M9", 593.606, 231.330],
  ["M9", 593.606, 237.330],
]
