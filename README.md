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

![The routed top level: four slices along the south edge, the eight banks in the north band](doc/images/mre_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS with no
router violation, and the RTL is frozen (see below). Each level has had a
whole sign-off run, recorded in `runs/signoff.csv`, with its verdict and
findings in the run record "Sign-off, both levels". The slice misses only
its clock-slew limit on 7 pins. The top misses its drop limit (2.00% and
2.32% against 2.0%), one metal rule on its M9 straps, and flat timing by
23.7 ps, and its timing audit ran past its time-out. Every open item
stands in `signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, slice | met at SS with OCV, hold also at FF, every mode | sign-off: setup +25.4 ps, hold +6.6 ps, func and shift | Sign-off, both levels |
| Setup and hold, top | met at SS with OCV, hold also at FF, every mode | sign-off's slack check passes (slices by their timing models); flow: setup +29.5 ps (SS), hold +6.8 ps (FF) | Sign-off, both levels |
| Flat timing, top with four slice netlists | met at SS and FF, both modes | setup -23.7 ps at SS in func (151 header feed-through ends into slice 0), hold +6.8 ps at FF; shift met (missed) | `make flat-timing`, Top, first routed layout |
| Static IR drop | 3% at 1.25 times peak; at 1x 2.0% top and 0.4% slice | sign-off at 1x: slice 0.35% VDD and 0.36% VSS (met), top 2.00% and 2.32% (missed); project maps at 1.25x: slice 0.45% and 0.44%, top 1.89% and 1.82% | Sign-off, both levels; `make ir-maps` |
| SLVT share | at most 32% of cells | slice 5.6%, top 15.0%, whole design 7.2% (final netlists) | `make slvt-share` |
| Partition grid | continuous with the top's straps in every placement | every M5 and M6 strap continued in all four placements | `make mre_top-grid-check` |
| Copy rate, workload | at least 99% | 100% | Testbench, coverage and mutants |
| Table reads, workload | at least 99% | 100% | Testbench, coverage and mutants |
| First copy, no contention | at most 24 cycles | 21 cycles, plus 1 for each wholly dropped node | Testbench, coverage and mutants |
| Start interval x contexts | at most 24 cycles | 1.151 x 20 = 23.0 | Testbench, coverage and mutants |

Runs are recorded in `runs/` under the titles given here. Figures that rest on
the kit's typical-only SRAM views or on the generated two-port memory view
are estimates.

The plan sized the design at about 280,000 cells. With `CONTEXTS` at 20, the
most allowed, the routed design comes to 238,738 cells (four slices of
49,693 and the top's 39,966, from the final netlists, taps and fillers left
out), because a context entry needed about 260 bits rather than the 500
that the plan assumed.

## RTL freeze

The RTL is frozen at commit `b00e83d`. Every later change to `rtl/` must give,
in its commit message, the report, review finding or failing test that calls
for it. The outline that the partitions' 62% utilization gives, and the
utilizations measured on the routed levels, are in `runs/README.rst`.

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
| `doc/` | specification, interface, integration manual, design review |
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
| `make ci` | the test command: unit tests, the reset simulation, both levels through detailed routing to their final databases, sign-off's function and early checks at both levels, equivalence of both final netlists, scan shift of every chain at both levels, and the project's floorplan, slack, DRC, SLVT, grid and utilization checks |
| `make signoff` | both levels rebuilt to GDS and views, the whole sign-off of each, and every project check (flat timing and the drop maps too); it takes hours and runs outside CI |
| `make mre_slice-views`, `make mre_top-views` | a level from RTL to its routed database, GDS, LEF and timing models |
| `make mre_slice-handoff`, `make mre_top-handoff` | every view of a level in its hand-off folder: database, DEF, GDS, LEF, timing models and SPEF for each corner, netlist, SDC for each mode, scan chains and a manifest |
| `make flat-timing`, `make ir-maps`, `make utilization` | flat timing across both levels, drop maps of both rails at 1.25 times peak, utilization |

The test command is `make ci`, which `.ci/run` calls.
