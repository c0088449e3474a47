Sign-off, both levels
=====================

Each level had a whole ``signoff run`` with ``--record`` on the layouts of
"Slice, second routed layout" and "Top, first routed layout", the slice
first, as the top's levels check asks. Both ran at the same time on this
machine, with 4 jobs for the slice and 6 for the top.

Slice
-----

The run passed 26 checks and ended with SIGNOFF FAIL on the record check
alone, because the pending list still held the record row that this run
filled. That row has since been removed. The run's figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 73.316 ps (at most 60), u_walker.u_copy_output.out_token$_DFFE_PP_/CLK; 7 of 12852 pins over
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   figures: ... power_mw=47.363 setup_slack_ns=0.025399 hold_slack_ns=0.006593 ...

The drop is 2.44 mV on VDD and 2.51 mV on VSS (0.35% and 0.36% against
0.4%), fed only where the top's M7 straps land. Setup has 25.4 ps and hold
6.6 ps. The timing audit finished in about 80 minutes. The one miss is the
clock slew at 7 copy-queue registers, which share a leaf with the header
buffer's clock pins. The strong leaf buffer brought the worst pin from 186
to 73 ps, and a separate buffer for the SRAM pins is the next step.

The mutant inverting bit 45 of a stored context's metadata (entry 8)
survives, even after the bench drew that metadata byte at random. Why no
copy shows it has not been found.

Top
---

The top's run ended with SIGNOFF FAIL after 2.5 hours. Thirteen checks
(structure, placement, equiv, parasitics, electrical, slack, corners, rtl,
power, lvs, routing, macros, gatesim) failed only on rows of the pending
list that dated from before the top was routed, and are passing. Those rows
have since been removed. The bench, coverage, mutants, size, design, lock
and goals checks passed. The drc check found 77 violations of one rule,
which stock blocks do not break:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 9097 s
         fail rule/M9.W.5: 77 of 'Max. width of M9 : 2000nm' at (425.11, 159.38) in mre_top, ...

The top's M9 straps beside the bump columns are 6 um wide and must be split
into straps of 2 um at most. The levels check did not count the slice's
run, whose verdict was FAIL on its stale record row. The top's crossings
check then found two crossings with no entry and the raw core reset
reaching the slices' pins, and its grid check found no power sources. Both
were listed (the bump pads as sources), and a run of those two checks alone
passed.

A run of the power and drop checks alone, with the bump pads as sources,
measured 239.1 mW and a drop of 14.0 mV on VDD at slice 3 and 16.3 mV on
VSS at slice 0 (2.003% and 2.322% against 2.0%). The worst points lie in
the middle of the slices, whose current comes down the top's M7 straps. The
project's drop map spreads each slice's current evenly and reads less.

The timing audit (sdc, constrained, exceptions, clocks) ran past its
60-minute time-out with 5,404 of the top's 7,344 ports through the first of
its two passes. The top's setup and hold are judged by the slack check,
which passed, and by flat timing, which misses by 23.7 ps (see
"Closure, first round", Flat timing).

Two mutants survive at the top: ``stash_hit_q`` stuck at 1 in slice 1's VNI
lookup, and one bit of the context file's read multiplexer stuck at 0 in
slice 0. Both are listed here as open. No better test has been written yet.
