# Kittiwake-MRE slice, hardened once and placed four times
kind = "block"
kit = "asap7"

# ceiling: twice the planned 62,000 cells of a slice at 16 contexts
cells = 124000

[timing]
# crossings and the raw reset: one core_clk period
max_delay_ns = 0.690

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.690

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]

[limits]
# 0.5% of the 3% at 1.25 times peak power, restated at the workload's own power
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# the kit's view charges 3.9 mW a cycle at 1.45 GHz; 4 mW for an SRAM read every cycle
macro_mw.fakeram_256x128 = 0.1

# outline at RTL freeze: 150.012 x 224.64 um, the slice at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 33700
