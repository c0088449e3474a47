Slice, first routed layout
==========================

The slice at 20 contexts was taken from placement through scan stitching,
the clock tree, global and detailed routing, an ECO and its hand-off views
(commit ``3a1dc6a``).

The first global route overflowed by 221 tracks. Two causes were read from
the congestion map. The 512 bits of the header buffers' write and read data
must cross the two header-buffer macros, where only M6 is free, and the
header pins under the low header buffer had to turn west round its
south-west corner because the macro blocks M3. The die was made 56 rows
taller, the header buffers were moved north (a band of 30.24 um below them),
and the router's layer reserves were lowered (M2 and M3 0.15, M4 and M5
0.10, M6 0) from the platform's 0.25. The last global route then ended with
no overflow.

An earlier layout failed the electrical check because placement had left an
inverter, not a buffer, on ``cp_ready``. A placement hook now puts a buffer
on every port that lacks one and holds the port nets.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - slow setup (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - synthesis
     - 32,517
     -
     -
     -
     -
   * - placement, ideal clocks
     - 38,129
     - +6.0
     -
     -
     -
   * - clock tree
     - 43,242
     - +5.4
     - +16.2
     - +128.1
     - +5.7
   * - global route
     - 45,262
     - +9.1
     - +19.2
     - +145.3
     - -5.9
   * - detailed route
     - 45,262
     - +24.9
     - +7.3
     - +166.9
     - -4.3
   * - ECO, final
     - 45,265
     - +5.7
     - +7.3
     - +147.2
     - +3.4

The ECO added three hold buffers for the ten ends under its 3 ps margin. One
landed on the ``cp_ready`` fan-out and took slow setup from +24.9 to +5.7 ps.
Detailed routing ended with no violation after 8 iterations (4,363 in the
first). Sign-off's slack and electrical checks then passed on the final
layout:

.. code-block:: text

   slack        setup +5.7 ps (slow), hold +1.7 ps (fast)
   electrical   pass

The tree has 762 buffers in 8 levels, and register arrivals at the fast
corner lie between 164 and 202 ps. 6,357 hold buffers were added in all,
for the scan hops, the inputs with a 0 ps minimum delay and the 50 ps hold
of the SRAM inputs. The slice is 150.012 x 212.22 um, 64% utilized, with
3.3% of its cells SLVT.

The full sign-off (DRC, LVS, sign-off's own routing check, IR, clocks,
equivalence) and a scan shift simulation were not run on this layout. The
margins of +5.7 ps and +1.7 ps leave little room.
