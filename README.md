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

![The routed top level: four slices along the south edge, the eight banks in the north band](doc/images/mre_top_eco1_routed.png)

Both levels are signed off: `signoff run --release` ended SIGNOFF PASS at
the slice (29 checks) and at the top of Release 1.2, the released top of
1.1 with its M9 straps restored by a metal-only ECO (31 checks,
started after the slice's run had ended). Flat timing across both levels,
with the four slice clocks balanced to the top's, the drop maps and every
other project check pass on the ECO's top (Release 1.2).

## Targets and results

Figures are from the layouts that the release commit of 1.2 builds, in the
runs named: the slice and the top as released in 1.1 (flow inputs of
`982760d`, unchanged since), and the top after its M9 ECO. Each run is
recorded in `runs/` under the title given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.45 GHz (690 ps) at SS | met at both levels and flat | Release 1.2 |
| Setup and hold, slice | met at SS with OCV, hold also at FF, every mode | sign-off: setup +31.3 ps (SS), hold +6.4 ps (FF), func and shift; clock slew 33.5 ps at TT (limit 60) | Release 1.2 (`signoff run --release`, slice) |
| Setup and hold, top | met at SS with OCV, hold also at FF, every mode | sign-off: setup +29.9 ps (SS), hold +4.8 ps (FF), func and shift, slices by their timing models; the layout flow keeps 60 ps more on the link inputs | Release 1.2 (`signoff run --release`, ECO's top) |
| Flat timing, top with four slice netlists | met at SS and FF, both modes | func: setup +15.8 ps (SS), hold +5.2 ps (FF); shift: setup +288.0 ps, hold +5.2 ps | Release 1.2 (`make mre_top_eco1-flat-timing`) |
| Slice clocks at the top, read flat | each slice's mean register arrival within 10 ps of the top's at SS, the four within 10 ps | +1.1 to +2.2 ps, spread 1.1 ps (at FF, not balanced: +1.9 to +11.9 ps) | Release 1.2 (`make mre_top_eco1-flat-timing`) |
| Static IR drop | 3% at 1.25 times peak; at 1x 2.0% top and 0.4% slice | sign-off at 1x: top 1.50% VDD and 1.45% VSS (1.1: 1.60% and 1.53%), slice 0.366% VDD and 0.378% VSS; project maps at 1.25x: top 1.97% and 2.08%, slice 0.47% and 0.45%, bumps to a slice cell at most 2.44% and 2.53% | Release 1.2 (release runs; `make mre_top_eco1-ir`) |
| SLVT share | at most 32% of cells | slice 5.7%, top 13.3%, whole design 7.0% of 237,855 (final netlists) | Release 1.2 (`make mre_top_eco1-targets`) |
| Outline | slice at most 33,700 um2, top at most 195,480 um2 | slice 150.012 x 212.22 um (31,836 um2), top 625.212 x 312.66 um (195,479 um2) | Release 1.2 (sign-off goals) |
| Partition grid | continuous with the top's straps in every placement; three M9 straps of each net beside every bump column, each reached by a pad | every M5 and M6 strap continued in all four placements; 36 M9 straps of each net, all at their places and reached by their pads; sign-off's grid check passes at both levels | Release 1.2 (`make mre_top_eco1-grid-check`, `make mre_top_eco1-straps`, sign-off grid) |
| Copy rate, workload | at least 99% | 100% | Release 1.2 (sign-off bench) |
| Table reads, workload | at least 99% | 100% | Release 1.2 (sign-off bench) |
| First copy, no contention | at most 24 cycles | 21 cycles, plus 1 for each wholly dropped node | Release 1.2 (sign-off bench) |
| Start interval x contexts | at most 24 cycles | 1.151 x 20 = 23.0 | Release 1.2 (sign-off bench) |

Figures that rest on the kit's typical-only SRAM views or on the generated
two-port memory view are estimates.

The plan sized the design at about 280,000 cells. With `CONTEXTS` at 20, the
most allowed, the routed design comes to 237,855 cells (four slices of
49,348 and the top's 40,463, from the final netlists, taps and fillers left
out), because a context entry needed about 260 bits rather than the 500
that the plan assumed.

### Sign-off

The slice's release run of Release 1.2 passed all 29 checks that apply in
52 minutes, with the figures of 1.0 and 1.1 (its layout is unchanged):
setup +31.3 ps at SS, hold +6.4 ps at FF, drop 0.366% and 0.378% fed at
the top's M7 landings, clock slew 33.5 ps at TT, die 31,836 um2. The ECO's
top was judged by its own configuration, `signoff/mre_top_eco1.toml`, with
the top's locked limits, a frozen comparison with the released top and
the ECO's drop goal. Its release run, started once the slice's had ended,
ended SIGNOFF PASS with 31 checks passed in 2 hours 8 minutes: setup +29.9 ps at SS, hold +4.8 ps at FF, drop 1.50% on
VDD and 1.45% on VSS (1.1: 1.60% and 1.53%), clock slew 27.4 ps at TT,
power 239.25 mW, no cell added, removed, resized or moved. The released
top's own sign-off is not run again, since the ECO's top replaces it and
the frozen check compares the two. The figures of both levels are in
`runs/signoff.csv`.
`signoff/pending` lists no sign-off item; its two rows are read by the
project's placement-stage slack check, since both placements, before timing
repair and with ideal clocks, miss (the slice by 178.5 ps with its 70 ps
port margins, the top by 31.7 ps on its register port's read path), and
both routed levels meet timing.

What stays open, or was not done, is listed here and in the run records
(Release 1.2; Release 1.1; Release 1.0, What was not run):

- The top's drop map reads 1.746% on VSS at 1x against sign-off's 1.471%
  (1.0 layouts), with its worst at `u_slice0` where sign-off's lies at the
  VTEP banks, so the two are not within 10% of each other. The map's solver
  draws each slice's current evenly from the slice's landing pins, and
  sign-off's joins the pins into one node, so only the map sees how far the
  south-west of `u_slice0` lies from the VSS bumps. Run with sign-off's
  model, sources, M8 and M9 resistances and power, the map reads 1.640% on
  VDD and 1.524% on VSS, at the banks. The map keeps the spread current,
  which errs on the safe side.
- The grid script still drops the middle M9 strap of most groups, and
  draws two edge straps that no pad reaches, in a fresh build of the top's
  flow; the ECO of Release 1.2 restores and removes them on the database,
  since the flow's scripts stay as released. A derivative would fix the
  grid script itself (a 4 um strap pitch kept three straps in a scratch
  grid run of Release 1.1).
- The slices are balanced at the slow corner only; at the fast corner they
  see the clock 1.9 to 12.0 ps after the top's registers. The layout flow's
  estimate reads the slices 3.1 to 4.3 ps later than flat timing and aims
  5 ps late to allow for it: the model's mean insertion delay, midway
  between its shortest and longest clock tree path, lies that much after
  the registers' mean, since those paths reach sinks beyond the registers
  (`make slice-clock-offset`; Kittiwake-MRE Integration, Balancing at the
  top). The estimate keeps the model's mean, since the flow's inputs stay
  as released.
- The drc check runs the deck on a drawn share of each level's windows.
  At 1.1 the release draw and two review draws together covered 144 of the
  slice's 352 windows and 755 of the top's 2,016, with no violation.
  On the ECO's top, the record run's draw and two review draws covered 758
  of 2,016 windows, 300 of them holding a restored strap, with no
  violation (Release 1.2).
- The proofs for the stuck context writes (`context_order`, `context_meta`)
  assume the slice's order of a context's steps (alloc, VNI, VTEP, segment,
  release) rather than prove it, and `context_order` and `header_write`
  compare bit 0 of each field or row as standing for the others (Release
  1.1, A review draw of drc and mutants).
- The GDS holds no SRAM layout, since the kit ships none, so DRC and LVS
  take each SRAM as its LEF pins (Kittiwake-MRE Integration, Memories).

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
| `eco/` | the top's metal-only M9 ECO on the released database (Release 1.2), with its make rules |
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
| `make signoff` | both levels rebuilt to GDS and views as released, the top's M9 ECO applied, the whole sign-off of the slice and of the ECO's top, and every project check on both tops (flat timing and the drop maps too); it takes hours and runs outside CI |
| `make mre_slice-views`, `make mre_top-views` | a level from RTL to its routed database, GDS, LEF and timing models |
| `make mre_slice-handoff`, `make mre_top-handoff` | every view of a level in its hand-off folder: database, DEF, GDS, LEF, timing models and SPEF for each corner, netlist, SDC for each mode, scan chains and a manifest |
| `make mre_top_eco1-final`, `make mre_top_eco1-handoff` | the top's M9 ECO on its released final database, with its own database, DEF, GDS and final report, and its hand-off folder with every view |
| `make mre_top_eco1-targets` | the project's checks on the ECO's top: straps (and the released top failing them), netlist against the released one, slack and router DRC, grid, equivalence, scan shift, flat timing, slice clocks, drop maps, SLVT share and hand-off |
| `make flat-timing`, `make slice-clock-offset`, `make ir-maps`, `make utilization` | flat timing across both levels, the layout flow's slice clock estimate against it, drop maps of both rails at 1.25 times peak, utilization |

The test command is `make ci`, which `.ci/run` calls.

## Release 1.2

Release 1.2 restores the top's M9 straps by a metal-only ECO on the
released top of 1.1. The grid generator had dropped the middle strap of
most groups beside the bump columns (two of each net where the grid script
asks for three) and drawn a VSS strap at x = 1.1 um and a VDD strap at
621.1 um that no pad reaches. The ECO (`eco/mre_top_eco1.tcl`) reads the
top's final database, finds pads, straps and via arrays by query, adds the
25 missing straps with 25 V8 arrays each and removes the two edge straps
with their arrays. No cell, signal wire or layer below M9 changes, and the
ECO's netlist is byte-equal to the released one. Its plan is in
Kittiwake-MRE Integration (M9 strap ECO), and its review gave E1 to E6
(Kittiwake-MRE Design Review).

The RTL, the flow's scripts and the slice are those of 1.1: the flow still
rebuilds the final DEFs of 1.1 (`91c47c37…` and `e700c829…`), and the
ECO's final DEF is `17f6aa7c…`. The ECO has its own sign-off
configuration, `signoff/mre_top_eco1.toml`, with the top's locked limits,
a frozen table against the released top and a goal 5% below 1.1's drop.
Release 1.1 can still be built from commit `833db0a`. The run record
(Release 1.2) gives each run with its figures.

`make signoff` from a fresh clone of the release commit was started but had
not finished when Release 1.2 was recorded (it had rebuilt both levels and
applied the ECO); it stays to be run. The release runs and
`make mre_top_eco1-targets` passed on the same layouts (Release 1.2).

## Release 1.1

Release 1.1 is built at commit `982760d`, whose flow inputs the release
commit leaves unchanged, from the RTL of 1.0. Since 1.0 it balances the
four slice clocks at the top after the tree and again on the routed
wires, with a delay cell at the head of the top registers' subtree where a
slice stays late, and `make flat-timing` checks the balance. The top's flow
holds the reset wires to the slices to 390 ps, keeps 30 ps more on the
table inputs in the routed repair, moves clock cells off the rails' stubs
at the rows' ends, and takes hold buffers off paths short of 10 ps of
setup where hold has room. The bench takes four more tests, and `make
mutant-proofs` runs seven proofs, the last of them, for the high
header-buffer memory's write clock, added after the release runs. The slice's layout is that of 1.0 (final
DEF `91c47c37…`); the top's final DEF is `e700c829…`. The run record
(Release 1.1) gives each run with its figures.

`make signoff` ran as one command on a fresh clone of `982760d` with an
empty build folder and HOME, and exited 0 in 2 hours 21 minutes: both
layouts rebuilt to the release layouts' final DEFs, SIGNOFF PASS at the
slice (28 checks) and at the top (29 checks, the lock not applicable
outside the project folder), and every project check passed (Release 1.1,
make signoff from a clean checkout). It ran again on a fresh clone of `aca5034`, which
adds the proofs and `make slice-clock-offset` after the release runs, and
exited 0 in 1 hour 57 minutes with the same final DEFs, SIGNOFF PASS at
both levels (28 and 29 checks), the figures above, and every project check
passed, the seven proofs among them. A third run, at `494e6fa` on a
machine with an empty cache, exited 0 in 1 hour 47 minutes with the same
DEFs, verdicts and figures.

Release 1.0 can still be built from commit `09714f8`.

## Release 1.0

Release 1.0 is built from an empty build folder at commit `4354545`, whose
flow inputs the release commit leaves unchanged. It is signed off at both
levels: the slice's release run and the top's third release run ended
SIGNOFF PASS (see above).
`make targets` passed on the same layouts, and `make mre_slice-handoff`
and `make mre_top-handoff` build every hand-off view from them, with a
manifest of each file's SHA-256 (Kittiwake-MRE Integration). The run
record (Release 1.0) gives each run with its figures.

`make signoff` then ran as one command on a fresh clone with an empty
build folder and exited 0 in 2 hours 50 minutes: both layouts rebuilt
byte-equal, SIGNOFF PASS at the slice and at the top, and every project
check passed (Release 1.0, make signoff from a clean checkout).
The top's levels check reads the slice's own run, so a top run must start
only once the slice's run has ended, as `make signoff` does. A whole run
of the top takes about two hours, most of it the timing audit (about 110
minutes, both modes side by side), with drc (about 80 minutes) beside it.
