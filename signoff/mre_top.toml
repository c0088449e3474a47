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
