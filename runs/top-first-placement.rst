Top, first placement
====================

The top was synthesized with the slice as a black box and placed, first on a
provisional slice abstract of 150 x 240 um and then on the routed slice's own
LEF and timing models.

On the provisional abstract the flow's own port buffering did not converge.
It buffered the 7,184 south ports with delay cells, and the placer pushed them
along the south band past the slices' ends (overflow stuck near 0.15 after
7 minutes). A placement hook now puts each south port buffer directly under
its pin before global placement. The runs that followed decided the bank
order and the band:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS / TNS (ps)
     - failing ends
     - overflow (tracks)
   * - 1
     - own port-buffer placement, VTEP banks west and segment banks east
     - -71.5 / -578
     - 20
     - 4,043
   * - 2
     - segment pairs at the ends, VTEP pairs in the middle
     - -716 / -23,549
     - 420
     - not run
   * - 3
     - run 2 and a soft blockage over the south band
     - -168 / -40,751
     - 781
     - 3,698
   * - 4
     - run 3 with the bank row raised toward the north edge
     - -149 / -60,707
     - 723
     - 19,878
   * - 6
     - order of run 1, blockage, halo of 2.16 um above and below the row
     - -102 / -12,024
     - 445
     - 8,628
   * - 7
     - order of run 1, blockage, halo of 1.08 um
     - -44.5 / -600
     - 70
     - 3,472

Run 2 parked a crossbar flop in the south band, far from its logic, which the
soft blockage of run 3 stopped. A taller band (85 um, run 5) barely changed
the overflow, which sits at the pin edges of the west-facing banks rather
than in the band as a whole. The worst path of run 7 ran from
``u_slice3/vtep_req_sel`` over about 300 um of wire into the 128:1
displacement mux at the VTEP crossbar's input register.

With the routed slice's views the die became 625.212 x 312.66 um, with the
slices on 10.8 um steps 5.4 um above the south edge. Timing repair after
global placement and a rework of the bank placement gave:

.. code-block:: text

   cells          34125
   port_buffers   7302
   logic          26823
   scan_flops     4793
   slvt_share     12.6%
   setup_wns      8.3 ps
   setup_tns      0.0 ps

   region                gcell edges      tracks over
   bank row                       23               23
   rest of north band              0                0

Setup is met at the slow corner with ideal clocks. The global route still
overflows by 23 tracks at the bank row, so the top has not gone on to
detailed routing. The grid check found all 130 M5 and M6 straps of each
slice continued by top straps in all four placements.
