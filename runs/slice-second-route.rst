Slice, second routed layout
===========================

The slice was routed again after three changes that the top's first clock
tree and global route called for, and after the drop fix of the first
whole sign-off run.

The top's tree left the header and copy feed-throughs 54 to 116 ps short
of setup at the slow corner, and its hold repair then put delay cells on
the same paths. Three causes were read from the paths:

- ``cp_ready`` chose the entry whose header the header buffer read for
  the next cycle, so it ran from the south pin to a macro's address with
  4 ps to spare at the slice alone. The copy queue now reads a header once,
  as its entry is pushed, and holds it in the slot, and every slot register
  loads through a clock gate whose enable carries ``cp_ready``.
- A path between the slice and the top loses about 45 ps of setup at the
  slow corner and 20 ps of hold at the fast one to the derates on clock
  branches that the levels do not share. The slice's layout now works to
  south budgets 70 ps larger and minimum delays 20 ps earlier, and to north
  budgets 20 ps larger (a first try with 50 ps of hold on every port cost up
  to 280 ps of delay cells on header bits at the slow corner and failed by
  47 ps).
- The timing views carried the slice's derates, which the top applied a
  second time. They are now written without them.

Clock buffers and gates were moved under the nearest M5 strap pair before
legalization (mean shift 1.4 um), because the worst drop of the first whole
run sat at clock buffers fed over several microns of rail. The first whole
run after that move measured 2.75 mV on VDD and 2.74 mV on VSS (0.393% and
0.391% against 0.4%), at the root clock buffer by the north edge.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - slow setup (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - synthesis
     - 35,620 (12,852 registers)
     -
     -
     -
     -
   * - clock tree
     -
     - -1.9
     - +14.5
     - +122.7
     - +4.1
   * - global route
     -
     - -16.1
     - +9.7
     - +119.2
     - -15.6
   * - detailed route
     -
     - +6.4
     - +8.1
     - +143.8
     - -1.8
   * - ECO, final
     - 50,202 (and 3,997 taps)
     - +3.7
     - +11.1
     - +143.8
     - +8.1

These slacks are the flow's own, with the budget margins above, so they are
tighter than sign-off's. Global routing ended with no overflow, the ECO
padded 66 ends in 136 rerouted nets, and detailed routing ended with no
violation. The core is 66% used, SLVT cells are 5.7% of the cells, and the
8 scan chains hold 1,606 flip-flops each.
