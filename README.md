# Kittiwake-MRE

Kittiwake-MRE is the multicast egress termination engine of a VXLAN/EVPN leaf
switch. Four identical slices (`mre_slice`), one per egress pipe, take one
tunneled header a cycle, strip its outer Ethernet, IPv4, UDP and VXLAN headers,
look up the VNI, the source VTEP and its Ethernet segment, and emit one copy a
cycle for every flood-list member that split horizon and designated-forwarder
state allow. The slices share a source-VTEP table and a segment table at the top
(`mre_top`), behind two 4x4 crossbars, with a register port for configuration.
The design is built in ASAP7 for 1.45 GHz at the slow corner: the slice is
hardened once and placed four times, with 40 SRAM macros in all.

![The top level after placement: four slices along the south edge, the eight banks in the north band](doc/images/mre_top_placed.png)

The design is **not signed off**. The slice is routed, and its first whole
sign-off run passed lvs, drc, equiv, rtl, routing, slack, electrical, bench,
coverage and mutants. The top is placed with setup met but still overflows by
23 tracks at the bank row in global routing, so it has no routed database
yet. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, slice | met at SS with OCV, hold also at FF, every mode | setup +5.7 ps (SS), hold +1.7 ps (FF), func and shift, routed | Slice, first routed layout |
| Setup, top | met at SS with OCV | +8.3 ps at SS, placed, ideal clocks | Top, first placement |
| Hold, top, and the shift mode at the top | met | not timed yet (no clock tree) | |
| Static IR drop | 3% at 1.25 times peak (2.0% top and 0.4% slice at 1x) | slice 0.562% VDD and 0.614% VSS at 1x, fed at the top's M7 landings (missed); top not run | Slice, first power and drop analysis |
| SLVT share | at most 32% of cells | slice 3.3% (routed), top 12.6% (placed), whole design about 4.7% | placement and route reports |
| Partition grid | continuous with the top's straps in every placement | every M5 and M6 strap continued in all four placements | `scripts/check_grid_alignment.py` on the placed top |
| Copy rate, workload | at least 99% | 100% | Testbench, coverage and mutants |
| Table reads, workload | at least 99% | 100% | Testbench, coverage and mutants |
| First copy, no contention | at most 24 cycles | 21 cycles, plus 1 for each wholly dropped node | Testbench, coverage and mutants |
| Start interval x contexts | at most 24 cycles | 1.151 x 20 = 23.0 | Testbench, coverage and mutants |

Runs are recorded in `runs/` under the titles given here. Figures that rest on
the kit's typical-only SRAM views or on the generated two-port memory view
are estimates.

The plan sized the design at about 280,000 cells. With `CONTEXTS` at 20, the
most allowed, the design as placed and routed comes to about 215,000 cells
(four slices of 45,265 and the top's 34,125), because a context entry needed
about 260 bits rather than the 500 that the plan assumed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `mre_pkg.sv` holds the formats, hashes and `CONTEXTS` |
| `tb/` | the top-level testbench (`mre_tb.sv`), the reset and scan-shift benches, unit benches, the clock-gate cell model |
| `model/` | the Python reference model and the software placement of VNIs and tunnels |
| `views/` | macro models, and the generated views of the two-port header-buffer memory |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and ECO scripts for each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks and the view generator |
| `doc/` | specification, interface, design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence programs; see `tools/README.rst` |

## Building and testing

The flow needs the installed OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD, Verilator, Yosys, Python 3 with pytest, the four
programs named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off. Make `build/` a link to a folder outside the checkout if
you want results to outlive it.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, the reset simulation, sign-off's function checks and early checks at both levels, the flow of both levels as far as it now goes, and the project's own checks |
| `make mre_slice-views` | the slice from RTL to its routed database, GDS, LEF and timing models |
| `make mre_top-route` | the top from RTL to global routing |
| `make check` | floorplan and scan rules on both placed levels |

The test command is `make ci`, which `.ci/run` calls.
