Closure, first round
====================

This round took the open items of "Sign-off, both levels" to their causes:
the top's drop and its M9 width rule, the slice's clock slew, flat timing
of the header links, the mutant survivors and the top's timing audit. Each
fix was judged first on a trial build, then on the layouts recorded below
("Slice, third routed layout" and "Top, second routed layout").

Top drop
--------

A trial analysis of the routed top in the router's solver, with sign-off's
sheet and via resistances, its instance powers and its pad sources,
reproduced sign-off's reading exactly (16.26 mV on VSS at ``u_slice0``).
Sign-off's currents showed where the drop came from. Each slice is a macro
whose supply pins were its whole M6 straps, and the solver draws a macro's
current at the middle of each pin shape. Along one VSS strap of slice 0,
2.26 mA entered at x = 85.806 um, the slice's centre, and 1.61 mA of it ran
3.3 um along the 0.288 um strap to the nearest landing:

.. code-block:: text

   M6 85.806,140.913 -> M6 89.100,140.913   1.614e-03 A
   M6 89.100,140.913 -> M7 89.100,140.820   1.244e-03 A
   M6 78.300,140.913 -> M7 78.300,140.820   5.335e-04 A
   M6 24.300,140.913 -> M7 24.300,140.820   5.489e-06 A

So the 68 mA of each slice came up through the two M7 straps nearest its
centre, and the top's M8 carried it sideways to the M9 straps. The slice's
abstract now gives its supply pins only at the top's M7 landings, 532 VSS
and 494 VDD pins 0.544 um wide, and the current enters where the top's grid
delivers it. In the same trial, that change alone took the worst drop from
16.26 to 9.36 mV (VSS), now at a VTEP bank in the north band.

The M9 rule (77 violations of M9.W.5, at most 2 um wide) was met by
building straps and pads from 1.8 um bars. Beside every bump column, three
straps of each net at a 3 um pitch take the place of one 6 um strap. Each
16 um pad is five north-south bars crossed by five east-west bars, which
run on over the straps of the pad's own net. The sources are one point on
each north-south pad bar. On a trial build with both changes, sign-off's
ir check passed:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst at
   * - Top, first routed layout (Sign-off, both levels)
     - 2.003%
     - 2.322%
     - ``u_slice3``, ``u_slice0``
   * - trial build, landing pins and 1.8 um M9 bars
     - 1.673% (11.7 mV)
     - 1.580% (11.1 mV)
     - ``clkbuf_4_0_0_core_clk`` (262.9, 263.3)

Slice clock slew
----------------

Seven copy-queue registers shared a leaf with the header buffer's SRAM
clock pins and reached 73.3 ps of clock slew at TT (limit 60). Each SRAM
clock pin now gets a buffer of its own (BUFx16f), placed beside the nearest
leaf buffer and driven from that buffer's input, so the SRAM is clocked at
the depth of the leaves. A reading of every register clock pin at TT on the
old and the trial slice gave:

.. code-block:: text

   old    73.372902 u_walker.u_copy_output.out_token$_DFFE_PP_/CLK   over 60 ps: 7
   trial  43.944576 u_walker.u_flood_list.u_even.u_macro/clk         over 60 ps: 0
          34.479816 u_walker.u_copy_output.slot1_hdr[56]$_DFF_P_/CLK

Flat timing
-----------

The worst flat path of the first routed top, ``hdr0_data[574]`` into slice
0's ``header_q[574]``, missed by 23.7 ps. Of its 328 ps of data delay, 286
ps were hold buffers: one HB1 that the top had put ahead of slice 0's pin
and four inside the slice. The port budget also counts from a later point
flat than in the top's own reading, because the mean clock arrival then
includes the slices' registers with the slices' clock paths derated (561
ps against 527 ps). The top's own reading of the same path, with the
slice's model, gave +39.2 ps of setup and +54.8 ps of hold at FF, so the
top's hold buffer was no longer needed and its setup reading was about 63
ps kinder than the flat one.

The top's layout flow now gives the link inputs 60 ps more than their 275
ps budget (the layout flow only, as the slice does for its south links), so
that its setup repair and its hold repair see these paths about as tight
as flat timing does. On a trial build, flat timing read +6.5 ps setup at SS
(links +15.2 ps) and +5.3 ps hold at FF in func. A first trial with the
margin on the link outputs as well missed setup by 87 ps at the tree and
overflowed global routing by one track, so the outputs keep 275 ps.

On the layouts of this round, flat timing is met in both modes:

.. code-block:: text

   mode   corner check    WNS ps      TNS ps  failing unannotated minutes
   func   slow   setup     12.65        0.00        0           0    20.4
   func   fast   hold       5.57        0.00        0           0    20.1
   shift  slow   setup    348.21        0.00        0           0    18.1
   shift  fast   hold       5.57        0.00        0           0    18.4

The worst path is again a header input into slice 0 (``hdr0_data[273]``).
Its port budget counts from 495.0 ps and its register is clocked at 430.2
ps (561.5 and 488.5 ps before). Its data takes 299 ps, of which 257 ps are
hold buffers, one HB1 at the top and four in the slice. At the top, 651 of
slice 0's 1,024 ``hdr0_data`` inputs have such an HB1. Hold padding is still
most of the path, so this margin rests on the hold repair of both levels
and should be watched in every new layout. The shift mode's worst setup is
the 690 ps bound between the clocks (``held_addr`` to ``access_addr``).

The links compare as follows in func, where the top's own reading counts
the slices by their timing models:

.. list-table::
   :header-rows: 1

   * - link ends
     - flat, setup at SS
     - flat, hold at FF
     - top's own reading, setup at SS
   * - inputs into the slices (``hdr*``, ``cp*_ready``)
     - +12.65 ps (``hdr0_data[273]``)
     - +24.20 ps (``hdr3_data[514]``)
     - +60.7 ps (+0.7 ps with the layout's 60 ps margin)
   * - outputs from the slices (``hdr*_ready``, ``cp*``)
     - +115.90 ps (``hdr3_ready``)
     - +64.36 ps (``cp1_hdr[480]``)
     - met, not among the top's worst ends

Mutants and review
------------------

The top's mutant 26 (the malformed bit of slice 0's context read
multiplexer stuck at 0) changes only timing, when the walker is busy as a
malformed header reaches the node queue. The latency run now sends a
malformed header behind a 24-node walk in every context and catches it
(29 of 30 at the top). A proof of each shows that top mutant 3 and slice
mutant 21 change no port in any run that the interface allows
(``make mutant-proofs``). Each proof has a control that drops one
assumption and fails. The review of the architecture changes gave T1 to
T10 (Kittiwake-MRE Design Review). T4 was an RTL fault and was fixed in
the register port.

Drop maps against sign-off
--------------------------

The project's maps run the router's solver on each level's routed
database at 1.25 times peak. The slice's map is fed at the top's M7
landings, as sign-off's analysis of the slice is. The top's map now draws
each slice's current at its landing pins, as sign-off does, and is fed at
nine 1.8 um squares along each north-south pad bar, where sign-off feeds
the whole bar. A first version fed one square a bar and read 2.32% and
2.43%. The figures of this round are below, with each map reading also
scaled back to 1x:

.. list-table::
   :header-rows: 1

   * - level and rail
     - map at 1.25x
     - map at 1x
     - sign-off at 1x
   * - ``mre_slice`` VDD
     - 0.471%
     - 0.377%
     - 0.364%
   * - ``mre_slice`` VSS
     - 0.451%
     - 0.361%
     - 0.377%
   * - ``mre_top`` VDD
     - 2.034%
     - 1.627%
     - 1.580%
   * - ``mre_top`` VSS
     - 2.192%
     - 1.754%
     - 1.381%

The slice's map agrees with sign-off within 0.02 points. The top's map
reads more on VSS, with its worst value at the macro node of ``u_slice0``
and the die's west edge, where sign-off's worst lies at a VTEP bank. The
cause has not been found, and the map stays on the safe side. The
combined drop from the bumps to a slice cell, taken as the top's worst
plus the slice's worst at 1.25 times peak, is at most 2.51% on VDD and
2.64% on VSS against the 3% of the specification (``make ir-maps``).

Timing audit of the top
-----------------------

The top's configuration now has a patience of 12 (a 4-hour time-out for
each tool). The audit of the first routed top was started alone at the
start of the round, with 4 jobs, so that both modes ran side by side. It
passed all 6,439 timed ports once in each mode and 3,184 of them a second
time in 95 minutes (about 100 ports a minute and mode). It was stopped
there because the machine's memory ran short once the other runs of the
round had started. On the second routed top it was started again with 2
jobs, which run the two modes one after the other.

Layouts of the round
--------------------

Both levels were rebuilt at commit ``5e80735`` ("Slice, third routed
layout" and "Top, second routed layout"). The slice came out of its ECO
with +4.9 ps of setup at SS (with its 70 ps port margins) and +8.2 ps of
hold at FF, in one repair round. The top reached its final database with
no miss on the routed database, +0.7 ps of setup with the 60 ps link
margin (+60.7 ps at the links' own budget) and +5.6 ps of hold, and no
global-route overflow or router violation.

.. code-block:: text

   mre_slice  6_final   slow setup   4.9   fast hold  8.2   cells 49457  slvt 5.7%
   mre_top    6_final   slow setup   0.7   fast hold  5.6   cells 39572  slvt 16.5%

The whole design is 237,400 cells in the final netlists, 7.5% of them SLVT.

Sign-off
--------

The slice's whole run ended SIGNOFF PASS, with every check that applies
passed:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 5639 s
         slew/func/TT 35.528 ps (at most 60), u_context_file.g_entry[18].df_ports[53]$_DFFE_PP_/CLK; 0 of 12852 pins over
   PASS  ir           2 of 2 items passed, 3580 s
         drop/VDD 0.36429 % (at most 0.4), 2.55 mV at output2077 (115.506, 207.63)
         drop/VSS 0.37743 % (at most 0.4), 2.64 mV at u_lookup.vtep_rsp_data_q[38]$_DFF_P_ (116.073, 207.9)
   PASS  slack        39 of 39 items passed, 817 s
   PASS  mutants      2 of 2 items passed, 3780 s
   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are setup +30.3 ps, hold +6.9 ps, 47.4 mW and a die of
31,836 um2 against the goal of 33,700 um2. A second whole run with
``--record`` wrote them to ``runs/signoff.csv``.

The top was judged in parts, each with its own output folder. One run of
every check but drc, levels and the timing audit passed 23 checks:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3119 s
         drop/VDD 1.5796 % (at most 2), 11.1 mV at sram_clock_buffer_3 (236.142, 297.27)
         drop/VSS 1.3813 % (at most 2), 9.67 mV at u_vtep_xbar.gen_bank[1].gen_vtep.u_sram.u_macro (216.53, 273.504)
   PASS  slack        39 of 39 items passed, 2059 s
         setup/func/SS 0.034365 ns, hold/func/FF 0.005532 ns
   PASS  grid         7 of 7 items passed, 734 s
   PASS  mutants      2 of 2 items passed, 3028 s
   PASS  goals        5 of 5 items passed
         die_area_um2 1.9548e+05 (at most 1.9548e+05)
   SIGNOFF PARTIAL mre_top (not signed off): 23 passed; not applicable: frozen, antenna, rebuilt, faults; not run: drc, clocks, sdc, constrained, exceptions, levels, record

The levels check, run on its own after the slice's pass, passed (its
pending row is removed). While the timing audit runs, the timer's own
setup checks of the final top stand in for it. In ``func``, ``core_rst_n``
and ``reg_rst_n`` have no input delay, since they are bounded by the 690 ps
reset paths, and the four slices' ``core_rst_n`` pins are unconstrained
ends in the top's reading by the slices' models. Read flat, those paths
meet their bound with 24.3 ps or more. In ``shift``, the timer reports
nothing.

The drc check ran alone for 2 hours 57 minutes and found no violation of
a judged rule. Its only failure was the pending row of the 77 M9.W.5
violations, which is removed since:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 10605 s
         fail pending/*: nothing fails under the pending row mre_top:drc: remove the row
         note: the deck ran on 404 of the die's 2016 windows; --seed draws others
         note: 260720 markers lie in 15 rules that stock blocks break too, and are not judged

The timing audit of the second routed top, run alone with 2 jobs, audits
the modes one after the other. In 2 hours 35 minutes it had passed all
6,439 timed ports of ``func`` once and 6,263 a second time, and had not
begun ``shift``. It did not finish before the round ended, so sdc,
constrained, exceptions and clocks stay in ``signoff/pending``. A whole
run of the top with 4 or more jobs, both modes side by side and no other
large run beside it, needs about 2.5 hours for the audit and 3 hours for
drc, which run in parallel.
