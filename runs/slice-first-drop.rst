Slice, first power and drop analysis
====================================

Sign-off's power and drop checks were run on the routed slice of "Slice,
first routed layout", with the bench's workload run on the final netlist for
activity. The slice's supply was fed only where the top's M7 straps land on
its M6 straps, as the specification requires. ``scripts/slice_feed_points.py``
finds those points from the placed top. Every slice origin lies on the
10.8 um M7 pitch, so all four placements give the same 494 VDD and 532 VSS
points in slice coordinates, and each is matched to an M6-M7 via of the top.

.. list-table::
   :header-rows: 1

   * - feed
     - power
     - VDD drop
     - VSS drop
     - limit
   * - M7 landings only
     - 47.857 mW
     - 0.562% (3.93 mV)
     - 0.614% (4.30 mV)
     - 0.4%
   * - whole M6 straps, for comparison
     - 47.857 mW
     - 0.545% (3.81 mV)
     - 0.594% (4.16 mV)
     - 0.4%

The SRAM macros draw 30.33 mW of the total. Feeding at the landings roughly
doubles the median drop (0.16 to 0.30 mV) but moves the worst point by only
0.13 mV, so the miss does not come from the feed. In both runs the worst
point is a clock buffer (``clkbuf_3_2_0_core_clk``) at (36.1, 158.5) um,
beside the end of a row. The cause has not been found yet. A rail that ends
at a macro's halo without a strap over it is the first thing to check. Power
and drop rest on the kit's typical-only SRAM views and are estimates.
