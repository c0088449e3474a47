include = "signoff/mre_top_eco1.limits.toml"
design = "designs/mre_top.json"

# the timing audit passes the 7,344 ports twice a mode at about 100 ports a minute at SS
# (whole run of the first routed top), about 2.5 hours a mode; 12 gives 4 hours
patience = 12

[files]
synth = "build/mre_top/synth/mre_top.v"
def = "build/mre_top_eco1/final/mre_top.def"
gds = "build/mre_top_eco1/final/mre_top.gds"

# The ECO adds M9 straps and their V8 arrays to the released top and
# removes two M9 straps that no pad reaches. Every layer below M8 and
# every via up to V7 is compared with the released top, with no net
# excepted. M8 is left out: each V8 array lands on M8, so each array added
# or removed counts as an M8 shape of its supply net, although the M8
# straps themselves stay as they were.
[frozen]
start = "build/mre_top/final/mre_top.def"
keep = ["logic", "netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"]
reason = "metal-only ECO on M9 and V8 of the released top; M8 is not compared, since the V8 arrays land on it"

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

# fed at the bump pads of the 50 um array, one point on each north-south bar of a pad, as
# scripts/top_power_sources.py finds them in the top's layout
[power]
sources.VDD = [
  ["M9", 30.506, 29.555],
  ["M9", 30.506, 129.555],
  ["M9", 30.506, 229.555],
  ["M9", 34.056, 29.555],
  ["M9", 34.056, 129.555],
  ["M9", 34.056, 229.555],
  ["M9", 37.606, 29.555],
  ["M9", 37.606, 129.555],
  ["M9", 37.606, 229.555],
  ["M9", 41.156, 29.555],
  ["M9", 41.156, 129.555],
  ["M9", 41.156, 229.555],
  ["M9", 44.706, 29.555],
  ["M9", 44.706, 129.555],
  ["M9", 44.706, 229.555],
  ["M9", 80.506, 79.555],
  ["M9", 80.506, 179.555],
  ["M9", 80.506, 279.555],
  ["M9", 84.056, 79.555],
  ["M9", 84.056, 179.555],
  ["M9", 84.056, 279.555],
  ["M9", 87.606, 79.555],
  ["M9", 87.606, 179.555],
  ["M9", 87.606, 279.555],
  ["M9", 91.156, 79.555],
  ["M9", 91.156, 179.555],
  ["M9", 91.156, 279.555],
  ["M9", 94.706, 79.555],
  ["M9", 94.706, 179.555],
  ["M9", 94.706, 279.555],
  ["M9", 130.506, 29.555],
  ["M9", 130.506, 129.555],
  ["M9", 130.506, 229.555],
  ["M9", 134.056, 29.555],
  ["M9", 134.056, 129.555],
  ["M9", 134.056, 229.555],
  ["M9", 137.606, 29.555],
  ["M9", 137.606, 129.555],
  ["M9", 137.606, 229.555],
  ["M9", 141.156, 29.555],
  ["M9", 141.156, 129.555],
  ["M9", 141.156, 229.555],
  ["M9", 144.706, 29.555],
  ["M9", 144.706, 129.555],
  ["M9", 144.706, 229.555],
  ["M9", 180.506, 79.555],
  ["M9", 180.506, 179.555],
  ["M9", 180.506, 279.555],
  ["M9", 184.056, 79.555],
  ["M9", 184.056, 179.555],
  ["M9", 184.056, 279.555],
  ["M9", 187.606, 79.555],
  ["M9", 187.606, 179.555],
  ["M9", 187.606, 279.555],
  ["M9", 191.156, 79.555],
  ["M9", 191.156, 179.555],
  ["M9", 191.156, 279.555],
  ["M9", 194.706, 79.555],
  ["M9", 194.706, 179.555],
  ["M9", 194.706, 279.555],
  ["M9", 230.506, 29.555],
  ["M9", 230.506, 129.555],
  ["M9", 230.506, 229.555],
  ["M9", 234.056, 29.555],
  ["M9", 234.056, 129.555],
  ["M9", 234.056, 229.555],
  ["M9", 237.606, 29.555],
  ["M9", 237.606, 129.555],
  ["M9", 237.606, 229.555],
  ["M9", 241.156, 29.555],
  ["M9", 241.156, 129.555],
  ["M9", 241.156, 229.555],
  ["M9", 244.706, 29.555],
  ["M9", 244.706, 129.555],
  ["M9", 244.706, 229.555],
  ["M9", 280.506, 79.555],
  ["M9", 280.506, 179.555],
  ["M9", 280.506, 279.555],
  ["M9", 284.056, 79.555],
  ["M9", 284.056, 179.555],
  ["M9", 284.056, 279.555],
  ["M9", 287.606, 79.555],
  ["M9", 287.606, 179.555],
  ["M9", 287.606, 279.555],
  ["M9", 291.156, 79.555],
  ["M9", 291.156, 179.555],
  ["M9", 291.156, 279.555],
  ["M9", 294.706, 79.555],
  ["M9", 294.706, 179.555],
  ["M9", 294.706, 279.555],
  ["M9", 330.506, 29.555],
  ["M9", 330.506, 129.555],
  ["M9", 330.506, 229.555],
  ["M9", 334.056, 29.555],
  ["M9", 334.056, 129.555],
  ["M9", 334.056, 229.555],
  ["M9", 337.606, 29.555],
  ["M9", 337.606, 129.555],
  ["M9", 337.606, 229.555],
  ["M9", 341.156, 29.555],
  ["M9", 341.156, 129.555],
  ["M9", 341.156, 229.555],
  ["M9", 344.706, 29.555],
  ["M9", 344.706, 129.555],
  ["M9", 344.706, 229.555],
  ["M9", 380.506, 79.555],
  ["M9", 380.506, 179.555],
  ["M9", 380.506, 279.555],
  ["M9", 384.056, 79.555],
  ["M9", 384.056, 179.555],
  ["M9", 384.056, 279.555],
  ["M9", 387.606, 79.555],
  ["M9", 387.606, 179.555],
  ["M9", 387.606, 279.555],
  ["M9", 391.156, 79.555],
  ["M9", 391.156, 179.555],
  ["M9", 391.156, 279.555],
  ["M9", 394.706, 79.555],
  ["M9", 394.706, 179.555],
  ["M9", 394.706, 279.555],
  ["M9", 430.506, 29.555],
  ["M9", 430.506, 129.555],
  ["M9", 430.506, 229.555],
  ["M9", 434.056, 29.555],
  ["M9", 434.056, 129.555],
  ["M9", 434.056, 229.555],
  ["M9", 437.606, 29.555],
  ["M9", 437.606, 129.555],
  ["M9", 437.606, 229.555],
  ["M9", 441.156, 29.555],
  ["M9", 441.156, 129.555],
  ["M9", 441.156, 229.555],
  ["M9", 444.706, 29.555],
  ["M9", 444.706, 129.555],
  ["M9", 444.706, 229.555],
  ["M9", 480.506, 79.555],
  ["M9", 480.506, 179.555],
  ["M9", 480.506, 279.555],
  ["M9", 484.056, 79.555],
  ["M9", 484.056, 179.555],
  ["M9", 484.056, 279.555],
  ["M9", 487.606, 79.555],
  ["M9", 487.606, 179.555],
  ["M9", 487.606, 279.555],
  ["M9", 491.156, 79.555],
  ["M9", 491.156, 179.555],
  ["M9", 491.156, 279.555],
  ["M9", 494.706, 79.555],
  ["M9", 494.706, 179.555],
  ["M9", 494.706, 279.555],
  ["M9", 530.506, 29.555],
  ["M9", 530.506, 129.555],
  ["M9", 530.506, 229.555],
  ["M9", 534.056, 29.555],
  ["M9", 534.056, 129.555],
  ["M9", 534.056, 229.555],
  ["M9", 537.606, 29.555],
  ["M9", 537.606, 129.555],
  ["M9", 537.606, 229.555],
  ["M9", 541.156, 29.555],
  ["M9", 541.156, 129.555],
  ["M9", 541.156, 229.555],
  ["M9", 544.706, 29.555],
  ["M9", 544.706, 129.555],
  ["M9", 544.706, 229.555],
  ["M9", 580.506, 79.555],
  ["M9", 580.506, 179.555],
  ["M9", 580.506, 279.555],
  ["M9", 584.056, 79.555],
  ["M9", 584.056, 179.555],
  ["M9", 584.056, 279.555],
  ["M9", 587.606, 79.555],
  ["M9", 587.606, 179.555],
  ["M9", 587.606, 279.555],
  ["M9", 591.156, 79.555],
  ["M9", 591.156, 179.555],
  ["M9", 591.156, 279.555],
  ["M9", 594.706, 79.555],
  ["M9", 594.706, 179.555],
  ["M9", 594.706, 279.555],
]
sources.VSS = [
  ["M9", 30.506, 79.555],
  ["M9", 30.506, 179.555],
  ["M9", 30.506, 279.555],
  ["M9", 34.056, 79.555],
  ["M9", 34.056, 179.555],
  ["M9", 34.056, 279.555],
  ["M9", 37.606, 79.555],
  ["M9", 37.606, 179.555],
  ["M9", 37.606, 279.555],
  ["M9", 41.156, 79.555],
  ["M9", 41.156, 179.555],
  ["M9", 41.156, 279.555],
  ["M9", 44.706, 79.555],
  ["M9", 44.706, 179.555],
  ["M9", 44.706, 279.555],
  ["M9", 80.506, 29.555],
  ["M9", 80.506, 129.555],
  ["M9", 80.506, 229.555],
  ["M9", 84.056, 29.555],
  ["M9", 84.056, 129.555],
  ["M9", 84.056, 229.555],
  ["M9", 87.606, 29.555],
  ["M9", 87.606, 129.555],
  ["M9", 87.606, 229.555],
  ["M9", 91.156, 29.555],
  ["M9", 91.156, 129.555],
  ["M9", 91.156, 229.555],
  ["M9", 94.706, 29.555],
  ["M9", 94.706, 129.555],
  ["M9", 94.706, 229.555],
  ["M9", 130.506, 79.555],
  ["M9", 130.506, 179.555],
  ["M9", 130.506, 279.555],
  ["M9", 134.056, 79.555],
  ["M9", 134.056, 179.555],
  ["M9", 134.056, 279.555],
  ["M9", 137.606, 79.555],
  ["M9", 137.606, 179.555],
  ["M9", 137.606, 279.555],
  ["M9", 141.156, 79.555],
  ["M9", 141.156, 179.555],
  ["M9", 141.156, 279.555],
  ["M9", 144.706, 79.555],
  ["M9", 144.706, 179.555],
  ["M9", 144.706, 279.555],
  ["M9", 180.506, 29.555],
  ["M9", 180.506, 129.555],
  ["M9", 180.506, 229.555],
  ["M9", 184.056, 29.555],
  ["M9", 184.056, 129.555],
  ["M9", 184.056, 229.555],
  ["M9", 187.606, 29.555],
  ["M9", 187.606, 129.555],
  ["M9", 187.606, 229.555],
  ["M9", 191.156, 29.555],
  ["M9", 191.156, 129.555],
  ["M9", 191.156, 229.555],
  ["M9", 194.706, 29.555],
  ["M9", 194.706, 129.555],
  ["M9", 194.706, 229.555],
  ["M9", 230.506, 79.555],
  ["M9", 230.506, 179.555],
  ["M9", 230.506, 279.555],
  ["M9", 234.056, 79.555],
  ["M9", 234.056, 179.555],
  ["M9", 234.056, 279.555],
  ["M9", 237.606, 79.555],
  ["M9", 237.606, 179.555],
  ["M9", 237.606, 279.555],
  ["M9", 241.156, 79.555],
  ["M9", 241.156, 179.555],
  ["M9", 241.156, 279.555],
  ["M9", 244.706, 79.555],
  ["M9", 244.706, 179.555],
  ["M9", 244.706, 279.555],
  ["M9", 280.506, 29.555],
  ["M9", 280.506, 129.555],
  ["M9", 280.506, 229.555],
  ["M9", 284.056, 29.555],
  ["M9", 284.056, 129.555],
  ["M9", 284.056, 229.555],
  ["M9", 287.606, 29.555],
  ["M9", 287.606, 129.555],
  ["M9", 287.606, 229.555],
  ["M9", 291.156, 29.555],
  ["M9", 291.156, 129.555],
  ["M9", 291.156, 229.555],
  ["M9", 294.706, 29.555],
  ["M9", 294.706, 129.555],
  ["M9", 294.706, 229.555],
  ["M9", 330.506, 79.555],
  ["M9", 330.506, 179.555],
  ["M9", 330.506, 279.555],
  ["M9", 334.056, 79.555],
  ["M9", 334.056, 179.555],
  ["M9", 334.056, 279.555],
  ["M9", 337.606, 79.555],
  ["M9", 337.606, 179.555],
  ["M9", 337.606, 279.555],
  ["M9", 341.156, 79.555],
  ["M9", 341.156, 179.555],
  ["M9", 341.156, 279.555],
  ["M9", 344.706, 79.555],
  ["M9", 344.706, 179.555],
  ["M9", 344.706, 279.555],
  ["M9", 380.506, 29.555],
  ["M9", 380.506, 129.555],
  ["M9", 380.506, 229.555],
  ["M9", 384.056, 29.555],
  ["M9", 384.056, 129.555],
  ["M9", 384.056, 229.555],
  ["M9", 387.606, 29.555],
  ["M9", 387.606, 129.555],
  ["M9", 387.606, 229.555],
  ["M9", 391.156, 29.555],
  ["M9", 391.156, 129.555],
  ["M9", 391.156, 229.555],
  ["M9", 394.706, 29.555],
  ["M9", 394.706, 129.555],
  ["M9", 394.706, 229.555],
  ["M9", 430.506, 79.555],
  ["M9", 430.506, 179.555],
  ["M9", 430.506, 279.555],
  ["M9", 434.056, 79.555],
  ["M9", 434.056, 179.555],
  ["M9", 434.056, 279.555],
  ["M9", 437.606, 79.555],
  ["M9", 437.606, 179.555],
  ["M9", 437.606, 279.555],
  ["M9", 441.156, 79.555],
  ["M9", 441.156, 179.555],
  ["M9", 441.156, 279.555],
  ["M9", 444.706, 79.555],
  ["M9", 444.706, 179.555],
  ["M9", 444.706, 279.555],
  ["M9", 480.506, 29.555],
  ["M9", 480.506, 129.555],
  ["M9", 480.506, 229.555],
  ["M9", 484.056, 29.555],
  ["M9", 484.056, 129.555],
  ["M9", 484.056, 229.555],
  ["M9", 487.606, 29.555],
  ["M9", 487.606, 129.555],
  ["M9", 487.606, 229.555],
  ["M9", 491.156, 29.555],
  ["M9", 491.156, 129.555],
  ["M9", 491.156, 229.555],
  ["M9", 494.706, 29.555],
  ["M9", 494.706, 129.555],
  ["M9", 494.706, 229.555],
  ["M9", 530.506, 79.555],
  ["M9", 530.506, 179.555],
  ["M9", 530.506, 279.555],
  ["M9", 534.056, 79.555],
  ["M9", 534.056, 179.555],
  ["M9", 534.056, 279.555],
  ["M9", 537.606, 79.555],
  ["M9", 537.606, 179.555],
  ["M9", 537.606, 279.555],
  ["M9", 541.156, 79.555],
  ["M9", 541.156, 179.555],
  ["M9", 541.156, 279.555],
  ["M9", 544.706, 79.555],
  ["M9", 544.706, 179.555],
  ["M9", 544.706, 279.555],
  ["M9", 580.506, 29.555],
  ["M9", 580.506, 129.555],
  ["M9", 580.506, 229.555],
  ["M9", 584.056, 29.555],
  ["M9", 584.056, 129.555],
  ["M9", 584.056, 229.555],
  ["M9", 587.606, 29.555],
  ["M9", 587.606, 129.555],
  ["M9", 587.606, 229.555],
  ["M9", 591.156, 29.555],
  ["M9", 591.156, 129.555],
  ["M9", 591.156, 229.555],
  ["M9", 594.706, 29.555],
  ["M9", 594.706, 129.555],
  ["M9", 594.706, 229.555],
]

# The ECO's own target: each rail's static drop at least 5% below that of
# the top it starts from, the flow's top of Release 1.3 (1.621% VDD, 1.457%
# VSS: signoff run signoff/mre_top.toml --only power,ir on that top, with
# each slice at its own run's power). Sign-off's figure is the worse
# rail's, so the goal bounds it by VDD's 1.540%, and VSS's 1.384% is read
# from the ir check's drop/VSS item. Release 1.2 set it from the top of
# Release 1.1 (1.596% and 1.530%), which the ECO no longer starts from.
[[goal]]
figure = "ir_drop_pct"
max = 1.540
