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

The slice is signed off: its whole sign-off run on the layout of this round
ends SIGNOFF PASS. The top is **not signed off**. Both levels are routed to
GDS with no router violation. In this round ("Closure, first round") the
slice's clock slew, the top's drop, the top's M9 width rule and flat timing
were each fixed at their cause, and sign-off was run again on the new
layouts, the slice whole and the top in parts (see Sign-off below). No
whole run of the top has finished on its new layout, and 1.0 is not
released. Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures are from the layouts built at commit `5e80735` (Slice, third routed
layout; Top, second routed layout), in the runs named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup and hold, slice | met at SS with OCV, hold also at FF, every mode | sign-off: setup +30.3 ps (SS), hold +6.9 ps (FF), func and shift; clock slew 35.5 ps at TT (limit 60) | Closure, first round (whole sign-off run of the slice) |
| Setup and hold, top | met at SS with OCV, hold also at FF, every mode | sign-off: setup +34.4 ps (SS), hold +5.5 ps (FF), func and shift, slices by their timing models (met); the layout flow keeps 60 ps more on the link inputs | Closure, first round |
| Flat timing, top with four slice netlists | met at SS and FF, both modes | func: setup +12.7 ps (SS), hold +5.6 ps (FF); shift: setup +348.2 ps, hold +5.6 ps (met) | `make flat-timing`, Closure, first round |
| Static IR drop | 3% at 1.25 times peak; at 1x 2.0% top and 0.4% slice | sign-off at 1x: top 1.58% VDD and 1.38% VSS, slice 0.36% and 0.38% (met); project maps at 1.25x: top 2.03% and 2.19%, slice 0.47% and 0.45%, bumps to a slice cell at most 2.51% and 2.64% (met) | Closure, first round; `make ir-maps` |
| SLVT share | at most 32% of cells | slice 5.7%, top 16.5%, whole design 7.5% of 237,400 (final netlists) | `make slvt-share` |
| Partition grid | continuous with the top's straps in every placement | every M5 and M6 strap continued in all four placements; sign-off's grid check passes at both levels | `make mre_top-grid-check`, Closure, first round |
| Copy rate, workload | at least 99% | 100% | Testbench, coverage and mutants |
| Table reads, workload | at least 99% | 100% | Testbench, coverage and mutants |
| First copy, no contention | at most 24 cycles | 21 cycles, plus 1 for each wholly dropped node | Testbench, coverage and mutants |
| Start interval x contexts | at most 24 cycles | 1.151 x 20 = 23.0 | Testbench, coverage and mutants |

Runs are recorded in `runs/` under the titles given here. Figures that rest on
the kit's typical-only SRAM views or on the generated two-port memory view
are estimates.

The plan sized the design at about 280,000 cells. With `CONTEXTS` at 20, the
most allowed, the routed design comes to 237,400 cells (four slices of
49,457 and the top's 39,572, from the final netlists, taps and fillers left
out), because a context entry needed about 260 bits rather than the 500
that the plan assumed.

### Sign-off

`signoff run` on the slice's layout passed all 29 checks that apply
(SIGNOFF PASS; clock slew 35.5 ps at TT on the worst of 12,852 pins, drop
0.364% and 0.377%, setup +30.3 ps, hold +6.9 ps). On the top's layout the
checks were run in parts, each with its own output folder: 23 checks pass
in one run (among them slack, ir, grid, crossings, lvs, equiv, gatesim,
mutants and goals), levels passes on the slice's run, and drc passes in
a run of its own (no violation of a judged rule in the 404 windows that
the deck reads; the 77 violations of M9's 2 um maximum width are gone).
Only the timing audit (sdc, constrained, exceptions and clocks) has not
finished on the top's new layout. It needs about 2.5 hours with both modes
side by side, and stands in `signoff/pending` (Closure, first round).

## RTL freeze

The RTL is frozen at commit `b00e83d`. Every later change to `rtl/` must give,
in its commit message, the report, review finding or failing test that calls
for it. One has been made since: the register port takes no request while
`reg_rst_n` holds it closed (review finding T4, Kittiwake-MRE Design Review). The outline that the partitions' 62% utilization gives, and the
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
| `make ci` | the test command: unit tests, the reset simulation, both levels through detailed routing to their final databases, sign-off's function and early checks at both levels, the proofs of the two mutants that no port shows, equivalence of both final netlists, scan shift of every chain at both levels, and the project's floorplan, slack, DRC, SLVT, grid and utilization checks |
| `make signoff` | both levels rebuilt to GDS and views, the whole sign-off of each, and every project check (flat timing and the drop maps too); it takes hours and runs outside CI |
| `make mre_slice-views`, `make mre_top-views` | a level from RTL to its routed database, GDS, LEF and timing models |
| `make mre_slice-handoff`, `make mre_top-handoff` | every view of a level in its hand-off folder: database, DEF, GDS, LEF, timing models and SPEF for each corner, netlist, SDC for each mode, scan chains and a manifest |
| `make flat-timing`, `make ir-maps`, `make utilization` | flat timing across both levels, drop maps of both rails at 1.25 times peak, utilization |

The test command is `make ci`, which `.ci/run` calls.

## Release 1.0

Release 1.0 is not made yet. It needs `make signoff` from a clean checkout
with an empty build folder and `signoff run --release` at each level. The
top's whole run takes about three hours when nothing else runs beside it:
its timing audit about 2.5 hours with both modes side by side, and its DRC
about three hours, in parallel. The layouts of "Closure, first round"
are the best routed databases, and `make mre_slice-handoff` and
`make mre_top-handoff` build every hand-off view from them
(Kittiwake-MRE Integration).
