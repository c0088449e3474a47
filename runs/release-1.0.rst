Release 1.0
===========

This record covers the release build: both levels rebuilt from an empty
build folder, ``signoff run --release`` at each level, and the project's
target scripts on the same layouts. Both levels are signed off: the
slice's release run and the top's third release run ended SIGNOFF PASS,
and ``make signoff`` on a clean checkout with an empty build folder
passed at both levels and in every project check. The record also gives the fault in global routing that made the
layouts of "Closure, first round" differ from a clean checkout's build,
since that fault decided which layouts could be released.

A kept build folder and a clean one
-----------------------------------

The layouts of "Closure, first round" were built in a build folder kept
from earlier runs. The clean checkout of the test command built the same
commit to a slice layout with other figures, and the cause was found in
the global-route hook. The router writes its congestion report only when
some gcell edge is over capacity, and the hook decides from that report
whether to route a second time without timing. In the kept folder, a
report left by an earlier run made the slice route a second time although
its first route had no overflow. The slice's layout and its views, and so
the top built on them, then differed from a clean build's.

The hook now removes the report before each route, at both levels and
before the top's third pass. After that change the kept folder rebuilt
both levels to final DEFs byte-equal to those of a clean checkout's build
of the same commit (SHA-256 of the final DEF, slice ``91c47c37…``, top
``f752624b…``). The GDS files were not compared byte for byte, since the
stream holds its time of writing.

.. list-table::
   :header-rows: 1

   * - figure
     - kept build (Closure, first round)
     - clean build (this record)
   * - slice cells, final netlist
     - 49,457
     - 49,348
   * - slice setup at SS, flow, with the 70 ps port margins
     - +4.9 ps
     - +15.0 ps
   * - slice hold at FF, flow
     - +8.2 ps
     - +8.1 ps
   * - top cells, final netlist
     - 39,572
     - 40,351
   * - top setup at SS, flow, with the 60 ps link margin
     - +0.7 ps
     - +3.1 ps
   * - top hold at FF, flow
     - +5.6 ps
     - +5.8 ps
   * - SLVT share, slice and top
     - 5.7% and 16.5%
     - 5.7% and 15.8%
   * - whole design
     - 237,400 cells
     - 237,743 cells

Build from an empty folder
--------------------------

For the release the build folder was empty. ``make mre_slice-views`` built
the slice from RTL to its routed database, GDS, abstract and the three
timing models in 3 minutes, and ``make mre_top-views mre_top-image
mre_slice-image`` built the top and the two layout pictures in 5 minutes
more, with 8 threads for synthesis and layout. The final DEFs have the
same SHA-256 as above, so these are the layouts of the kept folder's
rebuild, and the layout pictures equal the committed ones pixel for pixel.
The flow's final reports read:

.. code-block:: text

   mre_slice  6_final  slow setup 15.0  fast hold 8.1  cells 49348  taps 3997  slvt 5.7%
   mre_top    6_final  slow setup  3.1  fast hold 5.8  cells 40351  taps 9415  slvt 15.8%

Synthesis gave 35,620 cells for the slice (12,852 registers) and 21,815
for the top (4,889 registers). Global routing ended without overflow and
detailed routing without violation at both levels.

Sign-off
--------

Both runs were started on the release layouts with ``--release``, each with
its own output folder: the slice with 6 jobs as soon as its views were
built, and the top with 8 jobs eleven minutes later, once its own were.

The slice's run ended SIGNOFF PASS with ``release`` true in its report, all
29 checks that apply passed, in 51 minutes:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1405 s
         drop/VDD 0.36586 % (at most 0.4), 2.56 mV at output2077 (115.506, 207.63)
         drop/VSS 0.378 % (at most 0.4), 2.65 mV at u_lookup.vtep_rsp_data_q[38]$_DFF_P_ (116.073, 207.9)
   PASS  clocks       10 of 10 items passed, 3029 s
         slew/func/TT 33.476 ps (at most 60), u_walker.u_copy_output.cp_hdr[303]$_DFF_P_/CLK; 0 of 12852 pins over
         port_skew/func/SS/core_clk 0.012602 ns (at most 0.0345); 0 of 2033 port registers over
   PASS  slack        39 of 39 items passed, 485 s
         setup/func/SS 0.031292 ns, u_walker.u_flood_list.u_even.u_macro/rd_out[125] to u_walker.u_flood_list.u_odd.u_macro/ce_in
         hold/func/FF 0.006412 ns, u_parser.stage2_inner[444]$_DFF_P_/QN to u_walker.u_header_buffer.u_high.u_macro/din0[188]
   PASS  drc          3 of 3 items passed, 1649 s
         note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1736 s
         all 96.667 % (at least 85), 29 of 30 caught
   PASS  sdc          22 of 22 items passed, 3031 s
   PASS  goals        1 of 1 items passed, 0 s
         die_area_um2 31836 (at most 33700)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures that the record check compares are those of ``runs/signoff.csv``,
written by a run with ``--record`` on the kept folder's rebuild of the same
layouts (equal final DEFs). The slice's surviving mutant is the one whose
proof ``make mutant-proofs`` runs (inverting bit 45 of context entry 8's
metadata).

The top's first release run, started while the slice's run was still in
progress, ended SIGNOFF FAIL after 1 hour 55 minutes, with 28 checks
passed and two failed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1418 s
         drop/VDD 1.503 % (at most 2), 10.5 mV at u_vtep_xbar.gen_bank[2].gen_vtep.u_sram.u_macro (237.59, 273.888)
         drop/VSS 1.3869 % (at most 2), 9.71 mV at u_vtep_xbar.gen_bank[1].gen_vtep.u_sram.u_macro (216.53, 273.504)
   PASS  slack        39 of 39 items passed, 349 s
         setup/func/SS 0.041169 ns, u_table_writer.staging[55]$_DFFE_PP_/QN to u_slice3/tbl_data[55]
         hold/func/FF 0.005835 ns, u_vtep_xbar.rsp_data[210]$_DFFE_PP_/QN to u_vtep_xbar.rsp_data[247]$_DFFE_PP_/SI
   PASS  drc          3 of 3 items passed, 4727 s
         note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 6686 s
   PASS  clocks       16 of 16 items passed, 6686 s
         slew/func/TT 26.386 ps (at most 60), u_table_writer.staging[84]$_DFFE_PP_/CLK; 0 of 4889 pins over
   PASS  constrained  19 of 19 items passed, 6687 s
   PASS  sdc          23 of 23 items passed, 6693 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail mre_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        5 of 5 items passed, 0 s
         die_area_um2 1.9548e+05 (at most 1.9548e+05)
   FAIL  record       20 of 21 items passed, 0 s
         fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL mre_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

This is the first run in which the top's timing audit finished on a
routed top: all four of its checks passed, in 111 minutes beside the rest
of the run. Neither failure is in the design.

- levels: when the top's run started, the slice's run was in progress and
  its output folder held no report yet. The same check, run alone after
  the slice's run had ended (``--only levels``, its own output folder),
  passed in 12 s. A top run is therefore started only once the slice's
  run has ended.
- record: the four figures of the timing audit had never been recorded for
  the top, since no earlier audit of a routed top had finished. A run of
  the audit's checks with ``--record`` (``--only constrained,exceptions``,
  its own output folder) was started on the same layout, and a second
  release run of the top beside it.

The record run's audit started 6 minutes before the release run's. Since
the order in which the release run reads ``runs/signoff.csv`` was not
known, the release run's two audit processes were also held (stopped and
continued by signal) for 15 minutes, from 14:25 to 14:40, so that the
record run would write its figures first. The record run ended after 98
minutes, with both checks passed and the four figures written
(``timed_endpoints`` 37,962, ``exceptions`` 10, ``excepted_endpoints``
348, ``max_delays_ns`` 0.69).

The second release run ended SIGNOFF FAIL after 1 hour 58 minutes, the
15 minutes of holding included, with 29 checks passed and one failed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 661 s
         total 239.4 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 997 s
         drop/VDD 1.601 % (at most 2), 11.2 mV at u_vtep_xbar.gen_bank[2].gen_vtep.u_sram.u_macro (237.59, 273.888)
         drop/VSS 1.471 % (at most 2), 10.3 mV at u_vtep_xbar.gen_bank[1].gen_vtep.u_sram.u_macro (216.53, 273.504)
   PASS  slack        39 of 39 items passed, 489 s
         setup/func/SS 0.041169 ns, u_table_writer.staging[55]$_DFFE_PP_/QN to u_slice3/tbl_data[55]
         hold/func/FF 0.005835 ns, u_vtep_xbar.rsp_data[210]$_DFFE_PP_/QN to u_vtep_xbar.rsp_data[247]$_DFFE_PP_/SI
   PASS  drc          3 of 3 items passed, 4022 s
   PASS  sdc          23 of 23 items passed, 7096 s
   PASS  levels       1 of 1 items passed, 0 s
         build/signoff/mre_slice/report.json says PASS
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       24 of 25 items passed, 0 s
         fail power_mw: 239.35, recorded as 49.689 (within 0.994)
   SIGNOFF FAIL mre_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The four audit figures now compared within their limits. The power figure
did not. With the slice's own run in place, the top counts each slice copy
with that run's power (47.42 mW), and the whole top draws 239.35 mW at the
workload. The recorded 49.689 mW came from the run with ``--record`` on the
kept folder's rebuild, whose slice run had its own output folder, so the
top then counted its own cells alone. The first release run, which found no
finished slice run either, measured the same 49.69 mW and so passed that
item, and its drop figures (1.503% and 1.387%) are also without the slices'
own power. The second run's figures are the ones that count: 239.4 mW and
a drop of 1.601% on VDD and 1.471% on VSS against 2%.

A run with ``--only power --record`` (its own output folder, with the
slice's run in place, 5 minutes) then wrote 239.352 mW to
``runs/signoff.csv``.

The third release run of the top started once the slice's release run had
long ended, on the same build (final DEFs unchanged, SHA-256 as above),
with ``-j 8`` and its own output folder, and nothing held. It ended
SIGNOFF PASS after 1 hour 42 minutes, with all 30 checks that apply
passed and ``release`` true in its report:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 196 s
         setup/func/SS 0.041169 ns (at least 0), u_table_writer.staging[55]$_DFFE_PP_/QN to u_slice3/tbl_data[55]
         hold/func/FF 0.005835 ns (at least 0), u_vtep_xbar.rsp_data[210]$_DFFE_PP_/QN to u_vtep_xbar.rsp_data[247]$_DFFE_PP_/SI
         setup/shift/SS 0.38798 ns (at least 0), u_register_port.held_wdata[14]$_DFFE_PP_/QN to u_register_port.access_wdata[14]$_DFFE_PP_/D
   PASS  power        4 of 4 items passed, 755 s
         total 239.4 mW on the run test=workload, mode func, corner TT
         note: each mre_slice counts with the 47.42 mW of its own run
   PASS  ir           2 of 2 items passed, 1300 s
         drop/VDD 1.601 % (at most 2), 11.2 mV at u_vtep_xbar.gen_bank[2].gen_vtep.u_sram.u_macro (237.59, 273.888)
         drop/VSS 1.471 % (at most 2), 10.3 mV at u_vtep_xbar.gen_bank[1].gen_vtep.u_sram.u_macro (216.53, 273.504)
   PASS  drc          3 of 3 items passed, 4342 s
         deck ran 258 rules; markers in .../drc/violations.txt (drc_violations 0)
         note: the deck ran on 404 of the die's 2016 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 6223 s
   PASS  clocks       16 of 16 items passed, 6223 s
         slew/func/TT 26.386 ps (at most 60), u_table_writer.staging[84]$_DFFE_PP_/CLK; 0 of 4889 pins over
   PASS  constrained  19 of 19 items passed, 6225 s
   PASS  sdc          23 of 23 items passed, 6236 s
   PASS  levels       1 of 1 items passed, 0 s
         build/signoff/mre_slice/report.json says PASS
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   figures: ... power_mw=239.35 period_ns=0.69 setup_slack_ns=0.041169 hold_slack_ns=0.005835 timed_endpoints=37962 exceptions=10 excepted_endpoints=348 max_delays_ns=0.69 context_cycles=23.02
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the second run's: setup +41.2 ps at SS, hold +5.8 ps at
FF, power 239.35 mW, drop 1.601% on VDD and 1.471% on VSS. The timing
audit took 104 minutes, with drc (72 minutes) and the rest beside it, and
``make signoff`` on a clean checkout ran beside this run with
``SIGNOFF_THREADS=6`` (make signoff from a clean checkout).

Project checks
--------------

``make targets`` ran on the same layouts, beside the two sign-off runs,
and every check passed (exit 0, 15 minutes):

.. code-block:: text

   mode   corner check    WNS ps      TNS ps  failing unannotated minutes
   func   slow   setup     11.76        0.00        0           0    10.1
   func   fast   hold       5.77        0.00        0           0     9.8
   shift  slow   setup    381.45        0.00        0           0     8.8
   shift  fast   hold       5.77        0.00        0           0     8.7

   level      rail  worst mV      drop   limit  where
   mre_slice  VDD      3.305    0.472%   0.50%  rebuffer2737 (115.29, 197.91)
   mre_slice  VSS      3.159    0.451%   0.50%  u_lookup.vtep_rsp_data_q\[38\]$_DFF_P_ (116.07, 207.90)
   mre_top    VDD     14.294    2.042%   2.50%  output7258 (602.34, 0.81)
   mre_top    VSS     15.281    2.183%   2.50%  u_slice0 (83.70, 111.21)

   rail  top %    slice %  combined %  limit
   VDD   2.042    0.472      2.514    3.00%
   VSS   2.183    0.451      2.634    3.00%

   level                                        cells      slvt    share
   mre_top                                      40351      6375   15.80%
   mre_slice                                    49348      2809    5.69%
   mre_top with mre_slice x4                   237743     17611    7.41%

Each map, scaled back to 1x, against sign-off's analysis of the same
layout at 1x:

.. list-table::
   :header-rows: 1

   * - level and rail
     - map at 1.25x
     - map at 1x
     - sign-off at 1x
   * - ``mre_slice`` VDD
     - 0.472%
     - 0.378%
     - 0.366%
   * - ``mre_slice`` VSS
     - 0.451%
     - 0.361%
     - 0.378%
   * - ``mre_top`` VDD
     - 2.042%
     - 1.634%
     - 1.601%
   * - ``mre_top`` VSS
     - 2.183%
     - 1.746%
     - 1.471%

Sign-off's top figures are those of the second and third release runs,
which count the slices with their own run's power (see Sign-off). The slice's map
agrees with sign-off within 0.02 points. The top's map reads 0.03 points
more on VDD and 0.28 more on VSS, with its VSS worst at
``u_slice0``, where sign-off's worst lies at a VTEP bank, as in "Closure,
first round". The cause is still not found, and the map stays on the safe
side.

The other targets passed as well: the floorplan rules of both placed
levels, scan shift of all 8 slice chains and all 36 top chains with each
broken-chain self-test failing as it must, the grid continuity of all 130
M5 and M6 straps of each slice in all four placements, equivalence of both
final netlists with their RTL, utilization (slice 65.5% and top 72.9% with
macros, standard cells alone 50.9% and 9.6% of the free rows), the two
mutant proofs with their controls, and the reset simulation.

The worst flat setup path in ``func`` runs from the table writer's
``staging[55]`` register at the top into ``u_slice3``'s table port
register. The links compare as follows in ``func``, where the top's own
reading counts the slices by their timing models:

.. list-table::
   :header-rows: 1

   * - link ends
     - flat, setup at SS
     - flat, hold at FF
     - top's own reading, setup at SS
   * - inputs into the slices (``hdr*``, ``cp*_ready``)
     - +19.20 ps (``hdr2_data[133]``)
     - +23.71 ps (``hdr1_data[295]``)
     - +63.1 ps (+3.1 ps with the layout's 60 ps margin, ``hdr2_data[215]``)
   * - outputs from the slices (``hdr*_ready``, ``cp*``)
     - +93.98 ps (``hdr1_ready``)
     - +73.85 ps (``cp3_hdr[348]``)
     - met, not among the top's worst ends

Read flat, the mean register arrival of ``u_slice1`` lies 43 ps after the
top's registers, against 3 ps before to 9 ps after for the other slices.
Its clock pin has the one delay buffer that the balancing script added,
after the tree was built, and the script only adds buffers. The late clock
shows in the links: ``u_slice1``'s outputs are the worst outputs at setup
and its inputs the worst inputs at hold, and both meet. It is listed as a
weakness of the balancing (Kittiwake-MRE Integration, Balancing at the top).

Hand-off
--------

``make mre_slice-handoff mre_top-handoff`` gathered the hand-off folder of
each level from the same build in under a minute: the routed database,
DEF, GDS, abstract, the netlist, the timing model and the SPEF of each of
the three corners, the SDC of each mode, the scan chain file and a
manifest, 14 files a level. The manifests give each file's size and
SHA-256 and the commit of the checkout; the slice's DEF in its manifest
has the SHA-256 given above.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_THREADS=6`` ran as one command on a fresh clone of
commit ``d2d6548``, whose flow inputs and scripts equal the release
commit's, with no build folder, an empty HOME and only PATH, TMPDIR and
TERM set. It ran beside the top's third release run and exited 0 after
2 hours 50 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make mre_slice-views``, ``make mre_top-views``, pictures
     - 9 min
     - final DEFs byte-equal to the release build's (SHA-256 ``91c47c37…`` and ``f752624b…``)
   * - ``signoff run signoff/mre_slice.toml``
     - 50 min
     - SIGNOFF PASS, 28 passed; setup +31.3 ps, hold +6.4 ps, power 47.42 mW
   * - ``signoff run signoff/mre_top.toml``
     - 100 min
     - SIGNOFF PASS, 29 passed; setup +41.2 ps, hold +5.8 ps, power 239.35 mW, levels and record passed
   * - ``make targets``
     - 10 min
     - every check passed, with the figures of Project checks

In the clone, which lies outside the project's own folder, both plain
runs report the lock check as not applicable ("there is no
../shared/lock, so nothing was compared"); the release runs, made in the
project's folder, compared the lock and passed it (2 of 2 items at each
level). The plain runs count one check fewer than the release runs for
that reason alone.

What was not run
----------------

Most figures in ``runs/signoff.csv`` come from a run with ``--record`` on the
kept folder's rebuild, whose final DEFs equal the empty folder's; the
release runs' record checks found the new build's figures within the
check's limits of them, except the top's power, as described above. The
top's four audit figures and its power were recorded on the empty
folder's build.

The drc check of each level runs the deck on a drawn share of the die's
windows (71 of 352 at the slice and 404 of 2,016 at the top), not on the
whole die. The GDS holds no SRAM layout, since the kit ships none, so DRC
and LVS take each SRAM as its LEF pins (Kittiwake-MRE Integration,
Memories).
