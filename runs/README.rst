Runs
====

One row for each run that reached a new stage or decided something. Times are
picoseconds at the slow corner (setup) and the fast corner (hold); placement
figures use ideal clocks. Each record gives the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - CONTEXTS
     - stage reached
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial placement
     - ``mre_slice``
     - 16
     - placement
     - 29,482 synthesized, 34,962 placed
     - +2.0
     - 0
     - not timed
     - not routed
     - not routed
     - 150.012 x 197.1 um, 63.9%
     - Slice, first synthesis and placement
   * - first route
     - ``mre_slice``
     - 20
     - routed, ECO, GDS and views
     - 32,517 synthesized, 38,129 placed, 45,265 routed
     - +5.7
     - 0
     - +1.7
     - 221, then 0
     - 0
     - 150.012 x 212.22 um, 64%
     - Slice, first routed layout
   * - provisional placement
     - ``mre_top``
     - 16
     - global route
     - 34,064 placed
     - -44.5
     - -600
     - not timed
     - 3,472
     - not routed
     - 640.44 x 320.22 um
     - Top, first placement
   * - placement on the slice's views
     - ``mre_top``
     - 20
     - global route
     - 34,125 placed (7,302 port buffers)
     - +8.3
     - 0
     - not timed
     - 23 at the bank row
     - not routed
     - 625.212 x 312.66 um
     - Top, first placement

Residence per level change (R2): one-copy packets start every 1.102 cycles at
20 contexts, a residence of 22.0 cycles against 24 (Testbench, coverage and
mutants). The whole design as placed is about 4 x 45,265 + 34,125, or 215,000
cells, against the plan's 280,000.

Sign-off's early checks (lock, taps, exceptions, constrained, sdc) pass on
both placed levels, and its function checks (design, bench, coverage,
mutants, goals) pass at both levels, in the same form as the CI target runs
them.

The first whole sign-off run of the slice (on the layout of "Slice, first
routed layout") passed lock, design, bench, coverage, mutants, placement,
size, grid, rtl, equiv, lvs, parasitics, electrical, slack, corners, macros
and routing. It failed structure (227 unread input bits not yet listed),
crossings (the raw reset had no entry; it has one now), gatesim on the final
netlist and power and ir behind it (a bench race with the clock tree), and
its timing audit (sdc, constrained, exceptions, clocks) ran past its
time-out. The bench race is fixed, and the power and drop checks have since
run (Slice, first power and drop analysis); the drop misses its limit.
