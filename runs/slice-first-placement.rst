Slice, first synthesis and placement
====================================

The whole slice was synthesized at full size at the slow corner with 16
contexts and placed on its first floorplan (commit ``bd355e1``).

Synthesis gave 29,482 cells, 10,646 of them registers, and 24 clock gates.
That is less than half of the plan's estimate of about 62,000 cells a slice,
because the context entries came out at about 260 bits against the plan's
500. Only the metadata bits that the copy descriptor carries are stored, and
the source address is kept as its 22-bit tag. The core was set for 62%
utilization with the eight macros counted, which gave an outline of
150.012 x 197.1 um against the plan's 150 x 240 um. The width stays 150 um
for the 1,796 south pins.

Placement with scan flip-flops swapped in, 5% derate and 21 ps of setup
uncertainty, with ideal clocks, met setup at the slow corner:

.. code-block:: text

   cells        34962
   scan_flops   10644
   clock_gates  24
   setup_wns    2.0 ps
   setup_tns    0.0 ps
   failing      0 endpoints

The worst path was the inner-header aligner in the parser's second stage
(7 levels). An input path from ``cp_ready`` into the header buffer's read
enable stood at +27 ps. An earlier run at -11.1 ps, from the odd flood-list
macro's output back into its own enable, went away when the walker's
prefetch pointer was registered.

Sign-off's early checks passed on the placed DEF (lock, placement taps,
exceptions, constrained and sdc), once the slice's own port budgets were
written into its configuration.

Because the placed design came to about 175,000 cells with four slices and
the top, against a plan of 280,000, ``CONTEXTS`` was set to 20, the most
allowed (commit ``72a890c``). The workload needs at least 12.
