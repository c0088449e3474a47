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

The design is **not signed off**. The slice has been routed and most of its
sign-off checks pass; the top has been placed but not routed. What is open is
listed below and, with its figure, in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slice, func | met at SS with 5% OCV | +5.7 ps at SS, routed | slice sign-off, `runs/slice-first-route.rst` |
| Hold, slice, func | met at SS and FF | +1.7 ps at FF, routed | slice sign-off, `runs/slice-first-route.rst` |
| Setup, top, func | met at SS with 5% OCV | +8.3 ps at SS, placed with ideal clocks | top placement, `runs/top-first-placement.rst` |
| Setup and hold, shift mode, both levels | met | not yet timed after routing | |
| Static IR drop | 3% at 1.25 times peak (2.0% top and 0.4% slice at 1x) | not run | |
| SLVT share | at most 32% of cells | slice 3.3% routed, top 12.6% placed | `scripts/slvt_share.py`, placement reports |
| Partition grid | continuous with the top's straps in every placement | 130 straps a placement, all continuous | `scripts/check_grid_alignment.py` on the placed top |
| Copy rate, workload | at least 99% | 100% | bench run `workload` |
| Table reads, workload | at least 99% | 100% | bench run `workload` |
| First copy, no contention | at most 24 cycles | 20 cycles | bench run `latency` |
| Start interval x contexts | at most 24 cycles | 1.102 x 20 = 22.0 | bench run `one_copy` |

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
