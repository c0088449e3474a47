Release 1.1
===========

Release 1.1 balances the four slice clocks at the top, traces the top drop
map's excess over sign-off to its cause, and adds a review draw of the drc
windows and the mutants at each level. The RTL is unchanged. The slice's
layout is unchanged too: its final DEF has the SHA-256 of Release 1.0
(``91c47c37…``), so its views and models are those of 1.0. The top was
rebuilt from synthesis, since its constraints changed, and its final DEF
has the SHA-256 ``e700c829…``. Release 1.0 can still be built from commit
``09714f8``.

Slice clocks at the top
-----------------------

Read flat at the slow corner, the registers of ``u_slice1`` saw
``core_clk`` 43.4 ps after the mean of the top's registers in Release 1.0.
The balancing script only added ``BUFx4`` buffers, judged on placement
estimates, and the routed wire then made that slice's pin later still.
``make flat-timing`` now reads the mean register arrival of the top and of
each slice at both corners and fails when a slice lies more than 10 ps from
the top's mean at the slow corner, or the slices spread over more than
10 ps. On the 1.0 layout it fails as it must:

.. code-block:: text

   FAIL: func slow u_slice1 registers +43.4 ps from the top's mean clock arrival (at most 10);
         func slow slice clock arrivals spread over 46.5 ps (at most 10)

The balancing now runs after the tree and again as a scripted pass on the
routed top with its extracted parasitics (Kittiwake-MRE Integration,
Balancing at the top). It resizes each slice's leaf buffer and adds,
resizes or removes delay cells ahead of it. Where a slice stays late with
no delay cell to remove, a delay cell goes ahead of the head of the top
registers' own subtree and the slices are balanced again. Each routed pass
is routed and extracted before the next looks again.

Four forms came before it, each built as far as it went:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - attempt
     - outcome
   * - the same moves on the global route's wires as well
     - with the legalisation that the new cells needed there, the last global
       route stopped on congestion, 4% of the die over capacity at the
       south-east corner; the cause was not traced, and the global route now
       only measures
   * - each slice's chain hoisted one tree level after the tree
     - the root net's new load moved the top's registers by 19 ps on the
       routed wires, the global route's estimate missed the routed arrivals
       by up to 34 ps, and 492 ends missed on the routed top; dropped
   * - leaf and delay cells only
     - read on the routed wires, all four slices lay 10 to 14 ps late with no
       delay cell left, which the delay at the top registers' subtree now
       covers
   * - the full method, first flat reading
     - clocks balanced (-8.7 to -3.2 ps, spread 5.5 ps), but flat timing
       failed: setup -22.3 ps on ``core_rst_n`` into ``u_slice0``'s reset
       synchronizer, and the link inputs missed the flow's 60 ps margin by
       6 ps

The reset path failed flat while the top read +252.7 ps on it. The slice's
model checks ``core_rst_n`` against its clock pin, so the 690 ps bound,
which ignores clock latency, is looser by the slice's own clock insertion
delay in the top's reading than read flat. The top's flow now holds the
wire to each slice's reset pin to 390 ps. The link inputs gained from
aiming the estimate 5 ps after the top's mean, since read flat the slices
came 3 to 5 ps before the estimate. The next build read the table write
path into ``u_slice3`` at +19.4 ps in the top and -4.7 ps flat; the routed
repair keeps 30 ps more on the paths into the slices' table inputs, and
flat setup came to +28.2 ps. A first form of that margin on all north link
inputs made the repair chase two response paths at -391 ps that had over
90 ps without it, so only the table inputs keep it.

That build then failed the top's drop map at 1.25 times peak (2.747% on
VDD against 2.5%), and sign-off's drop analysis, run on it alone, read
1.976% on VDD against 2%, both at ``clkbuf_6_8__f_core_clk``. That
``BUFx16f`` sat 4.5 um beyond the last M5 strap pair of a row that ends at
the halo of segment bank 0, and drew its current along the rail stub. After
the tree, the flow now moves a clock cell that lies beyond its row's last
strap pair under that pair (four cells, 1.2 to 4.5 um), and the map read
2.065% on VDD at an output buffer, as in 1.0. With the tree changed, the
slice 2 output links came to -0.7 ps in the top's reading through three
hold buffers, while their ends kept 94.5 ps of hold at FF: hold repair
before routing had padded them against a clock that the routed tree no
longer gives. The routed top now takes hold buffers off every path short
of 10 ps of setup while their slow-corner delay fits in the end's hold
slack above its 5 ps margin (55 buffers), and the flow's final setup is
+3.7 ps, on the link inputs with their 60 ps.

Mean register arrival of ``core_clk``, read flat, from the top registers'
mean (ps):

.. list-table::
   :header-rows: 1

   * - layout, corner
     - top's mean
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - spread
   * - 1.0, SS
     - 462.1
     - +9.4
     - +43.4
     - -3.2
     - +4.6
     - 46.5
   * - 1.0, FF
     - 264.1
     - +8.6
     - +12.7
     - -4.0
     - +3.6
     - 16.6
   * - 1.1, SS
     - 491.8
     - +2.2
     - +1.6
     - +1.2
     - +2.4
     - 1.1
   * - 1.1, FF
     - 270.9
     - +12.0
     - +7.5
     - +1.9
     - +10.4
     - 10.1

The target is met at the slow corner. At the fast corner, which the script
does not balance, the slices lie up to 12.0 ps after the top's mean. The
delay cell at the top registers' subtree moves the top's mean arrival
30 ps later than in 1.0 (465.4 ps mean insertion in the top's slow model,
456.7 ps in 1.0). The flow's estimate reads the slices 3 to 5 ps later
than flat timing does, which the aim allows for.

After the release runs, ``make slice-clock-offset`` split that difference
on the release layouts (the build of the clean checkout of ``982760d``; its
report is ``tests/cases/slice_clock_offset.rpt``). It reads each slice's
clock pin in the top with the slice's model, at the slow corner, and the
model's mean insertion delay at the pin's slew; their sum repeats the
flow's routed estimates to 0.1 ps (498.2, 496.5, 497.3 and 498.1 ps). The
registers' mean read flat less that pin arrival is 273.8, 270.6, 273.4 and
270.4 ps, which is 4.1, 3.1, 4.3 and 3.9 ps less than the model's mean, so
the whole difference lies in the insertion term. The model's shortest and
longest clock tree paths lie 6.8 to 7.9 ps before the earliest register and
12.5 to 13.7 ps after the latest, so they end at other sinks (not read
here), and the midpoint of the two lies after the registers' mean. The
flow keeps its estimate and aim, since its inputs stay as released.

Flat timing of the 1.1 layouts:

.. list-table::
   :header-rows: 1

   * - mode, check
     - Release 1.0
     - Release 1.1
   * - func, setup at SS
     - +11.76 ps
     - +16.16 ps
   * - func, hold at FF
     - +5.77 ps
     - +5.24 ps
   * - shift, setup at SS
     - +381.45 ps
     - +287.97 ps
   * - shift, hold at FF
     - +5.77 ps
     - +5.24 ps

The worst flat setup path is the table write path from ``staging[60]``
into ``u_slice0``. The slice's ECO script changed with the top's passes,
and the slice rebuilt to the same final DEF.

The top's drop map against sign-off
-----------------------------------

At 1x the top's map reads 1.634% on VDD and 1.746% on VSS against
sign-off's 1.601% and 1.471%, with the map's VSS worst at ``u_slice0``
and sign-off's at the VTEP banks. The two models were compared item by
item on the 1.0 layouts, with variant runs of the map's own script and runs
of OpenROAD's drop analysis on the final DEF:

- The layout data agree. The VDD and VSS wiring read from the database and
  from the DEF is the same shape for shape (85,667 and 86,897 shapes), and
  the slice master has the pins of its abstract (494 VDD and 532 VSS M6
  landings). The top has no supply ports.
- The slices' current enters differently, and that is the cause. The map's
  solver spreads each slice's current evenly over its landing pins (about
  0.064 mA on each of the 1,064 M6 to M7 links of a slice). Sign-off joins
  a slice's supply pins into one node: its current file puts up to 3.1 mA
  through one landing of ``u_slice0`` at (99.9, 27.5) um, against a mean of
  0.13 mA, and its four slice nodes come out within 0.3 mV of each other
  on VSS. With the current spread, the south-west of ``u_slice0`` has to
  reach a VSS bump: the bump array puts VDD at the south-west corner, and
  west of x = 48.1 um no VSS M9 strap is fed by a pad. The map reads
  ``u_slice0`` at 12.2 mV on VSS and the other slices at about 6.5 mV.
  At the banks the two agree: 9.79 mV in the map at its 248.6 mW and
  10.3 mV in sign-off at 239.4 mW.
- The map feeds nine squares along each pad bar, sign-off one a bar, which
  alone raises the map by 11 to 14%. The map's M8 and M9 take the kit's
  extraction figures (0.338 and 0.356 ohm a square), sign-off 0.401, which
  alone raises the map by 12 to 14%. The map's power is 3.8% above
  sign-off's.

.. list-table::
   :header-rows: 1

   * - run (1.0 layout, at 1x)
     - VDD
     - VSS
     - worst VSS
   * - map as it stands
     - 1.634%
     - 1.746%
     - ``u_slice0``
   * - map, with a source on the unfed edge straps at x = 1.1 and 621.1 um
     - 1.477%
     - 1.398%
     - VTEP bank 1
   * - OpenROAD's analysis, with sign-off's sources, resistances and power
     - 1.640%
     - 1.524%
     - VTEP banks
   * - sign-off
     - 1.601%
     - 1.471%
     - VTEP bank 1

With sign-off's model the map lies within 2.5% and 3.6% of sign-off, with
its worst at the same banks, so the gap is accounted for. The map keeps
its spread current, since a slice's M5 and M6 mesh can't carry its current
sideways to the landings beside the bumps as one joined node does, and so
it stays 2% over sign-off on VDD and 19% over on VSS, with its worst at
``u_slice0``. The 10% agreement is therefore not met, for that reason.

The comparison also found that the routed top has two M9 straps of each
net beside most bump columns where the grid script asks for three: the grid
generator drops the middle strap of each group, 1.2 um from its
neighbours, and leaves a VSS strap at x = 1.1 um and a VDD strap at
621.1 um that no pad reaches. With the middle straps added to a copy of the
layout the map reads 9% less drop. A 4 um strap pitch with the groups
14.5 um from their column keeps all three in a scratch grid run and keeps
1.6 um between the nets on M9, but it has not been routed or run through
drc, and the grid is unchanged in this release.

The maps at 1.25 times peak read, on the 1.0 layouts, top 2.042% on VDD
and 2.183% on VSS, slice 0.472% and 0.451%, combined 2.514% and 2.634%;
on the 1.1 top, 2.065% and 2.183% (``make mre_top-ir``), combined 2.537%
and 2.634% against 3%. The 1.1 map keeps its VSS worst at ``u_slice0`` for
the reason above.

A review draw of drc and mutants
--------------------------------

The drc check runs the deck on a drawn share of each level's 10 um windows
and the mutants check on a drawn set of 30 mutants and 20 control mutants.
``signoff run --only drc,mutants --seed N`` was run with seeds 1 and 2 at
each level, each with its own output folder, on the 1.0 layouts (the top's
1.1 layout differs from them in its clock tree and the repair that followed
it). These runs are a review, not the sign-off. ``scripts/drc_window_cover.py``
counts the windows that the release runs of 1.0 and the two review runs
drew, telling a window drawn twice by its clip.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - new windows
     - drc violations
     - mutants caught (all, control)
   * - slice
     - 1.0 release run
     - 71 of 352
     - 71
     - 0
     - 29 of 30, 20 of 20
   * - slice
     - seed 1
     - 71
     - 42
     - 0
     - 28 of 30, 15 of 20
   * - slice
     - seed 2
     - 71
     - 31
     - 0
     - 28 of 30, 19 of 20
   * - top
     - 1.0 release run
     - 404 of 2,016
     - 404
     - 0
     - 29 of 30, 20 of 20
   * - top
     - seed 1
     - 404
     - 197
     - 0
     - 28 of 30, 19 of 20
   * - top
     - seed 2
     - 404
     - 154
     - 0
     - 28 of 30, 16 of 20

Together the three draws covered 144 of the slice's 352 windows (40.9%)
and 755 of the top's 2,016 (37.5%), with no drc violation in any of them.
The draws overlap more than independent draws would: the first review draw
repeated 29 of the slice's and 207 of the top's windows of the release draw,
and the second 40 and 250 of the windows drawn before it. Both
review runs passed their mutants items, above the 85% and 70% bars, but
left survivors, listed with what now catches each.

.. list-table:: Survivors of the review draws and what now catches them
   :header-rows: 1
   :widths: 16 44 40

   * - draw, mutant
     - change
     - caught by
   * - slice 1, 16
     - the high header-buffer memory's write clock inverted
     - proof ``header_write`` (added after the release runs, see below)
   * - slice 1, 21
     - bit 0 of context 15's tag inverted
     - proof ``context_order``
   * - slice 1, 95; top 2, 103
     - ``op_q == TBL_VNI`` stuck at 1 in the table port's hold
     - bench, ``table_writes`` with aliased table commands
   * - slice 1, 98 and 107; slice 2, 101; top 2, 90 and 91
     - a context's ``seg_write`` stuck at 1
     - proof ``context_order`` (its take task, added after the release
       runs, reaches the segment claim, see below)
   * - slice 1, 99
     - ``table_slot`` stuck at 1 in the VNI lookup's way write
     - bench, ``table_writes`` with aliased table commands
   * - slice 1, 105
     - ``flood_pending_q`` set at the end of a flood write
     - proof ``flood_done``
   * - slice 2, 17
     - bit 7 of the segment from match 0 stuck at 0
     - bench, ``table_writes`` with high segment indices
   * - slice 2, 29
     - the node queue's ``arrival_read`` stuck at 1 in slot 3's gate enable
     - proof ``node_slot``
   * - top 1, 28; top 2, 93
     - bank 2's write decode in the VTEP crossbar stuck at 1
     - bench, ``vtep_rows``
   * - top 1, 30
     - bit 8 of slice 3's context 17 list head stuck at 0
     - bench, ``upper_nodes``
   * - top 1, 92
     - bit 4 of slice 1's walker ``read_count`` inverted
     - proof ``walk_count``
   * - top 2, 22
     - bit 5 of VTEP bank 1's SRAM address stuck at 0
     - bench, ``vtep_rows``
   * - top 2, 28
     - bit 12 of slice 3's segment queue entry stuck at 0 on a shift
     - bench, ``segment_queue``

The bench allows twelve runs, and both levels had twelve, so ``vtep_rows``,
``upper_nodes`` and ``segment_queue`` run after the ``errors`` run, each
behind a core reset, and ``table_writes`` takes two more phases at its end.
Each new bench test was seen to fail with its mutant planted in the
review draw's mutated netlist and to pass without it. The review reruns of
the top's draws with the new tests caught every survivor of them but the
walker's ``read_count`` mutant (seed 1: 1 survivor; seed 2: 90, 91 and
103, which the slice's tests and proofs cover). The bench figures at both
levels are unchanged. The slice's draws were rerun for mutants after the
release runs, on the same RTL and bench, each with ``--only mutants`` and an
output folder of its own: seed 1 caught 28 of 30 and 17 of 20 (before 28
and 15), leaving 16, 21, 98, 105 and 107, and seed 2 caught 29 of 30 and 19
of 20 (before 28 and 19), leaving 29 and 101, in under 3 minutes each. The
bench now catches 17, 95 and 99; each one left has its proof in the table,
which the sign-off's mutants check does not read.

At the release runs ``make mutant-proofs`` ran six proofs, each with a
prove task, a control task that drops an assumption and must fail, and a
reach task; a seventh came after them (below). Their limits:

- ``context_order`` assumes the order alloc, VNI, VTEP, segment and release
  of a context, as ``context_meta`` does, and compares bit 0 of each field;
  every bit is a flop of its own under the same controls, which is argued,
  not proven. Its reach task reaches the VTEP compare at step 5. At the
  release runs no take with copies after the clear was reached within 12
  steps of its cover search, so the claim for the three ``seg_write``
  mutants was not shown to cover a real run; the take task below now shows
  it.
- ``node_slot`` stops at the node queue; that the walker reads the head
  only for a packet with a node is read from the RTL, not proven.
- ``walk_count`` cuts the memories, the node queue and the copy blocks in
  both copies of the walker and gives them the same outputs.

Proofs added after the release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These change only ``tests/cases/mutant_proofs`` and the ``mutant-proofs``
target; the RTL, benches, constraints, flow and layouts, and so every input
of the release runs above, are unchanged.

``header_write`` answers survivor 16 of the slice's first review draw. With
its write clock inverted, the high header-buffer memory writes on the
falling edge; its write pins come from registers, so it writes the same row
with the same data half a cycle early, and differs from the memory as
written only when a read of that row comes on the rising edge that writes
it. The proof runs the whole slice as written. The header-buffer memory is
replaced by a model that keeps bit 0 of every row twice, written on the
rising edge as designed and on the falling edge as the mutant writes it,
and claims that every read takes the same value from both; the other
memories return any data, every input of the slice takes any value from a
register on the rising edge, the reset input may fall at any time, and
``scan_en`` is held low. The claim rests on the slice never reading the
header of the context that it is writing in the same cycle. Counters of the
proof's own count the headers in, the prefetch steps, the takes and the
releases, and 31 assertions tie each context number held in the allocator,
the prefetch, the walk, the copy emitter, the copy queue and its output to
them, in order; with them, k-induction of depth 6 shows that no copy reads
the header being written, and the claim. The control task drives the memory model alone from registers with
any values and fails at step 3; the reach task, a bounded search, finds a
copy's header read from a row that a header was written to at step 29. The
three tasks take 48 seconds. The response links are not held to the
interface, so the claim holds whatever the top returns. Bit 0 stands for
the others as in ``context_order``.

``node_slot``'s prove task took 10 to over 26 minutes of property-directed
search in earlier runs. It now holds the two queues' counters and pointers
equal, and the node of every slot that holds a packet with a node, and
closes by k-induction of depth 8 in 2 seconds; its control and reach tasks
are unchanged.

``context_order`` gains a take task: a bounded search, with the bits of
each field other than bit 0 held at zero, that fails once contexts 3, 8 and
18 have each been taken with copies after the clear. It fails at step 15,
in under a second, so the segment claim covers a real run.

Release runs
------------

Both runs were started with ``--release`` and an output folder of their
own. The slice's run started at commit ``ed1fe64``, whose inputs to the
slice's sign-off (RTL, benches, constraints, configurations and the slice's
build) the release commit leaves unchanged, and ended SIGNOFF PASS with all
29 checks that apply passed in 40 minutes, with the figures of 1.0:

.. code-block:: text

   PASS  ir           drop/VDD 0.36586 % (at most 0.4), drop/VSS 0.378 % (at most 0.4)
   PASS  clocks       slew/func/TT 33.476 ps (at most 60); port_skew/func/SS/core_clk 0.012602 ns (at most 0.0345)
   PASS  slack        setup/func/SS 0.031292 ns, hold/func/FF 0.006412 ns
   PASS  drc          the deck ran on 71 of the die's 352 windows, 0 violations
   PASS  mutants      all 96.667 % (29 of 30), control 100 % (20 of 20)
   PASS  goals        die_area_um2 31836 (at most 33700)
   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run started once the slice's run had ended, at commit
``0b3af91``, whose flow inputs the release commit leaves unchanged, and
ended SIGNOFF PASS with all 30 checks passed in 1 hour 10 minutes:

.. code-block:: text

   PASS  ir           drop/VDD 1.5964 % (at most 2), 11.2 mV at u_vtep_xbar.gen_bank[2].gen_vtep.u_sram.u_macro
                      drop/VSS 1.5297 % (at most 2), 10.7 mV at clkbuf_6_5__f_core_clk (279.018, 295.92)
   PASS  clocks       slew/func/TT 27.422 ps (at most 60); port_skew/func/SS/core_clk 0.0099966 ns (at most 0.0345)
   PASS  slack        setup/func/SS 0.02985 ns, u_vtep_xbar.queue_valid[8] to u_vtep_xbar.queue_entry[103]
                      output_setup/func/SS 0.069772 ns, u_slice2/cp_hdr[393] to cp2_hdr[393]; hold at FF 0.004833 ns
   PASS  drc          the deck ran on 404 of the die's 2016 windows, 0 violations (2900 s)
   PASS  mutants      all 96.667 % (29 of 30), control 100 % (20 of 20)
   PASS  power        total 239.2 mW on the run test=workload, each mre_slice with the 47.42 mW of its own run
   PASS  sdc          23 of 23 items passed, 4172 s
   PASS  levels       mre_slice build/signoff/mre_slice/report.json says PASS
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's drop now has its VDD worst at a VTEP bank, as in 1.0, and its VSS
worst at another tree buffer in the north band, ``clkbuf_6_5__f_core_clk``,
at 1.53% against 2%; it is not among the four cells that the flow moved off
the rails' stubs.

The record check compared the top's figures with those of 1.0 in
``runs/signoff.csv``, and all lay within 2%. A run with ``--record`` and
``--only placement,routing,power,slack`` then wrote the 1.1 figures, after
the top's release run had ended, since the power check reads the slice's
own run: a first such run, while the slice's release run was in progress
and its report not yet written, recorded 49.6 mW for the top, without the
slices, and was not kept.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_THREADS=6`` ran as one command on a fresh clone of
commit ``982760d``, whose flow inputs the release commit leaves unchanged,
with no build folder, an empty HOME and only PATH, TMPDIR and TERM set,
beside the release runs and the test command's clean run. It exited 0
after 2 hours 21 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - both levels to GDS and views
     - final DEFs with the SHA-256 of the release layouts (slice
       ``91c47c37…``, top ``e700c829…``), as the test command's clean clone
       also built
   * - slice, plain sign-off run
     - SIGNOFF PASS, 28 checks (lock not applicable outside the project
       folder), setup +31.3 ps, hold +6.4 ps
   * - top, plain sign-off run, after the slice's
     - SIGNOFF PASS, 29 checks (lock not applicable), setup +29.9 ps, hold
       +4.8 ps, power 239.25 mW, timing audit 73 minutes, drc 69 minutes
   * - ``make targets``
     - passed: floorplan and routed checks, scan shift of every chain with
       the self-tests failing as they must, SLVT share, grid continuity,
       equivalence, utilization, flat timing, drop maps, the six mutant
       proofs and the reset simulation

A second ``make targets``, started by hand on the same clone while the
command's sign-off runs were in progress, ran its mutant proofs in the same
output folders as the command's own and was stopped during them; the
command's own proofs then ran to the end and passed (the ``node_slot``
proof in 24 minutes). The flat timing of ``make targets`` read func +16.16 ps at SS and +5.24 ps
at FF, shift +287.97 and +5.24, and the slice clocks +1.2 to +2.4 ps from
the top's mean, spread 1.1 ps; the drop maps at 1.25 times peak read top
2.065% and 2.183%, slice 0.472% and 0.451%, combined 2.537% and 2.634%
against 3%; the SLVT share is 6.98% of 237,855 cells.

After the proofs and ``make slice-clock-offset`` were added, ``make signoff
SIGNOFF_THREADS=6`` ran again on a fresh clone of ``aca5034`` with an empty
build folder and HOME, and exited 0 in 1 hour 57 minutes. Both final DEFs
were again ``91c47c37…`` and ``e700c829…``; the plain sign-off runs ended
SIGNOFF PASS at the slice (28 checks) and at the top (29 checks); flat
timing, slice clock arrivals and drop maps read the figures above to the
last digit; ``make slice-clock-offset`` repeated the split given under
Slice clocks at the top; and the seven proofs passed, the three tasks of
``header_write`` among them. ``.ci/run`` on a clean clone of the same
commit with an empty HOME exited 0 in 15 minutes 4 seconds.

It ran once more at ``494e6fa``, which changes only this record, on a
machine with an empty cache, empty build folder and HOME: ``make signoff
SIGNOFF_THREADS=6`` exited 0 in 1 hour 47 minutes with the same final DEFs,
SIGNOFF PASS at the slice (28 checks) and at the top (29 checks), and the
same flat timing, slice clock arrivals, drop maps and proofs; ``.ci/run`` on
a clean clone of that commit with an empty HOME exited 0 in 12 minutes.

What was not run
----------------

- The review draws of drc and mutants ran on the 1.0 layouts; the 1.1
  top's layout was judged by the default draw of its release run only. The
  slice's review draws were rerun for mutants alone, not for drc.
- The grid change that would restore the missing M9 straps was not routed
  or checked.
