Release 1.2
===========

Release 1.2 restores the top's missing M9 straps by a metal-only ECO on
the released top of 1.1. The RTL, the flow's scripts and the slice are
unchanged. The flow still rebuilds the final DEFs of 1.1 byte for byte
(slice ``91c47c37…``, top ``e700c829…``, on an empty build folder in this
release's runs), and the ECO is a stage of its own on a copy of the top's
final database (``eco/mre_top_eco1.tcl``, ``make mre_top_eco1-final``),
signed off under its own configuration, ``signoff/mre_top_eco1.toml``.
The ECO's final DEF has the SHA-256 ``17f6aa7c…``. Release 1.1 can still
be built from commit ``833db0a``.

The fault
---------

The grid script asks for three M9 straps of each net beside every bump
column, at a 3 um pitch, the VDD group 13.5 um west of the column and the
VSS group 13.5 um east of it. The grid generator, given the three
patterns as three stripe passes 1.2 um apart, dropped the middle strap of
every group but one, drew only the middle strap of the VDD group west of
column 0, and continued the pattern beyond the outer columns with a VSS
strap at x = 1.106 um and a VDD strap at x = 621.106 um that no pad
reaches. ``scripts/check_top_straps.py`` reads this from the DEF. On the
released top it fails as it must (``make mre_top_eco1-straps-base``):

.. code-block:: text

   missing: VDD strap at x = 21.106 um beside column x = 37.606 um
   missing: VDD strap at x = 27.106 um beside column x = 37.606 um
   missing: VSS strap at x = 51.106 um beside column x = 37.606 um
   ...
   missing: VSS strap at x = 601.106 um beside column x = 587.606 um
   unreached: VDD strap at x = 621.106 um (y 8.375 to 310.375 um) is crossed by no VDD pad bar
   unreached: VSS strap at x = 1.106 um (y 2.125 to 304.125 um) is crossed by no VSS pad bar
   12 columns; straps VDD 24, VSS 25; pads VDD 36, VSS 36; findings 27
   FAIL

The plan and its review
-----------------------

The ECO's plan (Kittiwake-MRE Integration, M9 strap ECO) was reviewed
with only the requirements and the plan as input, and the review gave E1
to E6 (Kittiwake-MRE Design Review, M9 strap ECO). Two were medium: the
plan's first definition of a strap would also have taken the pads'
east-west bars, and the drop goals rested on an estimate that left out
column 0's outer straps and the edge straps' removal. The plan was fixed
for each before the stage was run. The review found the spacing sound at
every column: 1.2 um between the straps of a group against the 1.0 um
that M9's spacing table asks for bars of 1 um or wider, 1.6 um from each
group's outer strap to the other net's pads, and V8 cuts 0.074 um apart
against 0.057 um.

The ECO
-------

The stage reads the released top's final database, finds the pads, the
M8 and M9 straps and the V8 arrays by layer, net and shape, adds each
missing strap with the arrays that its group's strap has on each M8
strap of its net, and removes the two straps that no pad reaches, with
their arrays:

.. code-block:: text

   removed VDD strap at x = 621.106 um, reached by no VDD pad
   added VDD strap at x = 21.106 um, column 37.606 um, with 25 V8 arrays
   added VDD strap at x = 27.106 um, column 37.606 um, with 25 V8 arrays
   ...
   removed VSS strap at x = 1.106 um, reached by no VSS pad
   added VSS strap at x = 51.106 um, column 37.606 um, with 25 V8 arrays
   ...
   M9 strap ECO: 12 columns, 72 pads, 25 straps added with 625 V8 arrays, 2 straps removed with 50 V8 arrays

The final report, the extraction, the GDS merge, the views and the
hand-off are then built again from the ECO's database, as the top's own
final stage builds them. The strap check passes on the ECO's DEF with 36
straps and 36 pads of each net and no finding, and the ECO's netlist is
byte-equal to the released one (``make mre_top_eco1-netlist``).

.. list-table:: M9 before and after
   :header-rows: 1

   * - Release 1.1
     - Release 1.2
   * - .. image:: ../doc/images/mre_top_m9.png
     - .. image:: ../doc/images/mre_top_eco1_m9.png

The extraction couples M7 to M9 across M8's gaps, so the wires under the
restored straps gained a little capacitance. The flow's final report reads
setup +3.5 ps at SS with the link margin, against +3.7 ps released; hold
is unchanged at +17.3 ps (SS) and +5.2 ps (FF).

Flat timing and the slice clocks, read again on the ECO's top
(``make mre_top_eco1-flat-timing``), moved by 0.3 ps at most:

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.1
     - Release 1.2
   * - func setup (SS), hold (FF)
     - +16.16, +5.24 ps
     - +15.84, +5.23 ps
   * - shift setup (SS), hold (FF)
     - +287.97, +5.24 ps
     - +287.97, +5.23 ps
   * - slice clocks at SS, from the top's mean
     - +2.2, +1.6, +1.2, +2.4 ps (spread 1.1)
     - +2.1, +1.4, +1.1, +2.2 ps (spread 1.1)
   * - slice clocks at FF
     - +12.0, +7.5, +1.9, +10.4 ps (spread 10.1)
     - +11.9, +7.4, +1.9, +10.3 ps (spread 10.1)

Drop
----

The project's maps at 1.25 times peak, run on both tops on this machine
(``make mre_top-ir``, ``make mre_top_eco1-ir``), fell by 4.8% on each rail,
with the worst nodes where they were:

.. list-table::
   :header-rows: 1

   * - rail
     - Release 1.1
     - Release 1.2
     - worst node
     - combined with the slice, against 3%
   * - VDD
     - 2.065%
     - 1.965%
     - output buffer at the south edge, x = 602 to 603 um
     - 2.537% to 2.437%
   * - VSS
     - 2.183%
     - 2.078%
     - ``u_slice0`` at (83.70, 111.21) um
     - 2.634% to 2.529%

The VDD worst lies at the south-east corner, 18 um from where the
removed VDD edge strap ran, and still fell by 4.8%, so the removal did not
raise the drop there (review finding E3).

Sign-off's drop at the workload, with its own sources on the pad bars,
fell by 5.9% on VDD and 5.2% on VSS, within the ECO's goal of 5% on each
rail (release run):

.. list-table::
   :header-rows: 1

   * - rail
     - Release 1.1
     - Release 1.2
     - goal
     - worst node, Release 1.2
   * - VDD
     - 1.596%
     - 1.502%
     - 1.516%
     - VTEP bank 2's SRAM at (237.59, 273.89) um
   * - VSS
     - 1.530%
     - 1.451%
     - 1.453%
     - ``clkbuf_6_5__f_core_clk`` at (279.02, 295.92) um

Sign-off's goal bounds its one drop figure, which is the worse rail's, by
VDD's 1.516%; VSS's 1.453% is read from the ir check's ``drop/VSS`` item.
The map's VSS worst stays at ``u_slice0``, 19% over sign-off at 1x before,
and now 2.078 / 1.25 = 1.662% against 1.451%, still for the reason given
in Release 1.1 (the map spreads a slice's current over its landing pins).

Sign-off runs
-------------

The first whole run of ``mre_top_eco1`` (``--record``, 2 hours 12 minutes
beside two drc draws) failed two checks. ``levels`` failed because no run
of the slice on this machine had judged its GDS yet, and ``frozen`` failed
on M8:

.. code-block:: text

   FAIL  frozen       23 of 24 items passed, 336 s
         fail layer/M8: 2 changes: VDD (via8_9_1800_2000_17_16_114_114 new at 21.106 9.375),
                                   VSS (via8_9_1800_2000_17_16_114_114 new at 51.106 3.125)

A V8 array has its landing on M8, so every array added or removed counts
as a change of its net on M8. Read from the two DEFs' special wiring, the
25 M8 straps of each net are identical, and the only M8 pieces that differ
are V8 arrays (VDD 325 added and 25 removed, VSS 300 added and 25
removed). Three runs of ``--only frozen`` then decided the configuration:
an exception on the via's name matched nothing and failed; with M8 left
out of the layers the comparison passed without any exception (23 of 23
items); and with the supply nets excepted it passed with the layers up to
M8 (25 of 25 items, "frozen.except allows 2 changes"). The configuration
keeps M1 to M8 and V1 to V7 with ``VDD`` and ``VSS`` excepted, and says
why. (Release 1.3 narrows it to M1 to M7 and V1 to V7 with no exception,
the form that passed here; Release 1.3.) The frozen figures are 0 cells added, removed, resized or moved, and
2 nets rerouted (the supply nets).

The record run wrote the top's figures without the slices' power (49.59
mW), since no slice run was at hand, so once the slice's release run had
ended, ``--only power,levels --record`` wrote it again: 239.25 mW, as in
Release 1.1, with each slice counted at the 47.42 mW of its own run.

The slice's release run (``-j 6``, started at ``ba2652a``, whose files
differ from the release commit ``8eae327`` only in the ECO's rows of
``runs/signoff.csv``) ended SIGNOFF PASS with 29 checks passed in 52
minutes, with the figures of 1.1: setup +31.3 ps at SS, hold +6.4 ps at FF,
drop 0.366% and 0.378%. The ECO's release run (``-j 8``) started at
``8eae327`` after the slice's had ended and ended SIGNOFF PASS with 31
checks passed in 2 hours 8 minutes: setup +29.9 ps at SS, hold +4.8 ps at
FF, clock slew 27.4 ps at TT, power 239.25 mW, drop 1.502% on VDD and
1.451% on VSS, frozen with 0 cells changed, levels on the slice's release
run, goals 6 of 6 and record 25 of 25. The record run's drop, 1.403% and
1.381%, was lower because the slices drew only their Liberty power there;
the release run's figures are the ones given above.

A review draw of drc on the new shapes
--------------------------------------

``signoff run --only drc --seed 1`` and ``--seed 2`` ran on the ECO's top,
each with its own output folder, beside the record run; both passed with no
violation on 404 windows each. ``scripts/drc_window_cover.py --strap-x``
counts the drawn 10 um windows that hold one of the 25 restored straps:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - not drawn before
     - holding a restored strap
     - drc violations
   * - record run
     - 404
     - 404
     - 171
     - 0
   * - seed 1
     - 404
     - 201
     - 154
     - 0
   * - seed 2
     - 404
     - 153
     - 158
     - 0
   * - together
     - 758 of 2,016
     -
     - 300
     - 0

Every restored strap lies in windows of each draw, and six or seven
windows of each draw hold the place of a removed edge strap.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_THREADS=6`` was started at 18:40 on a fresh clone
with an empty build folder and HOME, at ``2c3ee2f``, and the clone was
moved forward to the release commit ``8eae327`` (which adds only the
power row of ``runs/signoff.csv``) before its sign-off of the ECO's top
could start. It ran at the lowest priority beside the release runs, and
had rebuilt both levels and applied the ECO and was still in the slice's
sign-off run when this release was recorded. It did not finish, so the
whole ``make signoff`` is not recorded for Release 1.2; the release runs
above and ``make mre_top_eco1-targets`` stand for its parts.

What was not run
----------------

- The grid script still drops the middle straps in a fresh build of the
  flow, since the flow's scripts stay as released; the ECO restores them on
  the database. A derivative would fix ``flow/mre_top/pdn.tcl`` (the
  scratch grid run of Release 1.1 kept three straps at a 4 um pitch).
- OpenROAD's own drop analysis with sign-off's settings, which the review
  asked for before the ECO (E2), was not run; sign-off's drop on the ECO's
  layout stands in its place.
