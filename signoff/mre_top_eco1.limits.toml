# Kittiwake-MRE top after its first metal-only ECO: the limits of the top, unchanged
kind = "block"
kit = "asap7"

# ceiling: twice the top's own planned 30,000 cells
cells = 60000

[timing]
# crossings and the raw resets: one core_clk period
max_delay_ns = 0.690

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.690

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]

# header and copy links to the egress pipeline
[[timing.port]]
name = ["hdr*", "cp*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

# register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
# 2.5% of the 3% at 1.25 times peak power, restated at the workload's own power
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the kit's views charge 3.9 mW a cycle at 1.45 GHz; 4 mW for an SRAM read every cycle
macro_mw.fakeram_256x64 = 0.1
macro_mw.fakeram7_64x256 = 0.1

# every slice emits one copy per cycle in the peak workload
[[goal]]
figure = "bench_copy_rate_pct"
min = 99.0

# and reads a top table every cycle in the same run
[[goal]]
figure = "bench_table_read_pct"
min = 99.0

# at most 24 core cycles from header accepted to first copy, without contention
[[goal]]
figure = "bench_max_first_copy_latency"
max = 24

# one-copy flood lists: a new packet every 24/CONTEXTS cycles (1.5 at 16)
[[goal]]
figure = "context_cycles"
value = "bench_max_start_interval * bench_contexts"
max = 24.0

# outline at RTL freeze: 625.212 x 312.66 um, about 2:1, four slices of 150.012 x 224.64 um on the south edge
[[goal]]
figure = "die_area_um2"
max = 195480
