Top, first routed layout
========================

The top was taken from synthesis through its own scan chains, the clock
tree, global and detailed routing, the ECO stage, the GDS merge with the
slice's GDS and its hand-off views, on the views of "Slice, second routed
layout". Seven runs decided the changes below, and each later run kept the
earlier fixes.

.. list-table::
   :header-rows: 1

   * - run
     - stopped at
     - finding
     - fix
   * - 1
     - clock tree
     - Clock buffers moved under the M5 straps, as in the slice, shifted by
       10.6 um on average. One tree wire reached 985 ps of slew and the
       registers 2.1 ns of latency.
     - The top keeps its clock buffers where the tree builder puts them.
   * - 2
     - clock tree
     - Every slice's ``vtep_req_sel`` reached the VTEP crossbar 69 ps late.
       The 300 um of wire and the 128-way displacement read took 490 ps
       against 425. The slices' registers ran about 50 ps ahead of the top's,
       because the tree builder balances a slice pin against the model's
       longest clock path, and header feed-throughs missed by up to 116 ps.
     - The top registers a VTEP request before the displacement read (6-cycle
       round trip). Each slice clock pin gets buffers until the slice's mean
       insertion delay meets the top's mean register arrival.
   * - 3
     - global route
     - ``cp_ready`` into the slice's header-buffer address, and hold repair
       on the feed-throughs that lengthened the top's long wires. 981 ends
       failed, the worst at -101 ps.
     - The slice's copy queue holds headers, and the slice keeps 70 ps of
       setup and 20 ps of hold in hand on its south links (Slice, second
       routed layout).
   * - 4
     - global route
     - The routed tree ran about 100 ps later than its placement estimate,
       most on the top's long branches. The feed-throughs were at -68 ps and
       the table links at -77 ps.
     - The tree routes on M5 to M7, as its estimate assumed, and the slice
       pins are balanced once more on the global route's wires.
   * - 5
     - global route
     - Resistance-aware layer assignment overflowed 250 tracks in the south
       band.
     - Left off.
   * - 6
     - global route
     - A BUFx2 port buffer took 80 ps into a slice pin, against the BUFx4
       that the slice's constraints assume. One track of M4 overflowed at
       the bank pins.
     - BUFx4 port buffers, and a last global-route pass with half the M4
       reserve.
   * - 7
     - GDS merge
     - The slice's SRAMs have no layout, and the top's merge refused them.
     - They are allowed empty at the top as in the slice.

The last run used the slice of commit ``c588f13``.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - slow setup (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - synthesis
     - 22,110 (4,889 registers)
     -
     -
     -
     -
   * - placement, ideal clocks
     - 34,322 (7,340 port buffers)
     - +42.3
     -
     -
     -
   * - clock tree
     - 34,998
     - -14.6
     - +12.9
     - +199.2
     - +5.2
   * - global route
     - 39,966
     - -7.6
     - +14.2
     - +188.4
     - +2.8
   * - detailed route, final
     - 39,966 (and 9,415 taps)
     - +29.5
     - +16.8
     - +188.6
     - +6.8

Global routing ended with no overflow, and detailed routing with no
violation after 41 s. The routed database had no timing miss, so the ECO
stage only placed the fillers. The core is 73% used with the macros
counted, and SLVT cells are 15.0% of the top's cells (7.2% of the whole
design of 238,738 cells, from the final netlists).

The slices' clock pins arrive at 257 to 269 ps, and the top's registers and
banks between about 450 and 572 ps at the slow corner. After balancing, each
slice's mean register arrival lies 13 to 25 ps after the top's. ``reg_clk``
reaches its 89 registers between 109 and 128 ps.
