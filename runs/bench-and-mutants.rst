Testbench, coverage and mutants
===============================

The top-level testbench runs twelve times (``workload``, ``latency``,
``one_copy``, ``flood_all``, ``random`` on three seeds, ``errors``,
``table_writes``, ``drain``, ``core_reset``, ``reg_reset``). Sign-off's
function checks were run on both levels with 20 contexts.

.. code-block:: text

   bench_copy_rate_pct=100 bench_table_read_pct=100 bench_cycles=1000
   bench_first_copy_latency=20 bench_dropped_node_cycles=1
   bench_start_interval=1.102 bench_contexts=20 context_cycles=22.04

All twelve runs take about 3.5 s of simulation together. Line coverage is
99.75% at the top (803 of 805 lines) and 100% in the slice. The two lines
not covered are in the register port's idle wait.

The first mutant draw left eight survivors at the top and four at the slice,
within the rates but each a gap in the bench. Directed checks were added
inside the existing runs: the register master drops its request as early as
its input delay allows, copy counters are read in full traffic, looping lists
walk under back-pressure on three slices, the segment queues fill behind one
bank, all eight counters are checked after a core reset, flood nodes are
committed while lists walk, and commits whose row has bit 9 set must not act
as drain markers.

.. list-table::
   :header-rows: 1

   * - level
     - caught before, all / control
     - caught after, all / control
   * - ``mre_top``
     - 26 of 30 / 16 of 20
     - 27 of 30 / 20 of 20
   * - ``mre_slice``
     - 27 of 30 / 19 of 20
     - 29 of 30 / 20 of 20

The four survivors left were judged not visible at the top's ports, and no
test was found that shows them:

* ``stash_hit_q`` stuck at 1 in ``vni_hit`` (slice 1). The hit is only used
  together with the list bit, which a lookup without a stash match leaves at
  0, and the miss counter has its own term.
* The low header buffer's read enable forced on (slice 1). A copy's header is
  loaded only after a read made for that context in the cycle before, so idle
  reads never reach an output.
* Bit 11 of context file read port A stuck at 0 (slice 0, context 14, the
  malformed bit). Only the node queue's prefetch sees it, and the walker
  decides from port B. This one is not proved, and two directed scenarios on
  the mutated design moved no copy.
* ``meta[45]`` of context 8 inverted (slice level). The inverted bit is fed
  back into its own flop, which toggles it at every edge of the entry's gated
  clock. A walked context always sees three such edges, so the stored value
  reads back unchanged.

Gate-level simulation of the synthesized slice passed every run from three
random starts and from all ones. On the routed slice every run failed at the
first accepted header, because the bench sampled outputs and drove inputs at
the rising edge, which races with flops behind a clock tree in a zero-delay
simulation. The bench is being changed to act away from the edge, and until
then ``gatesim`` on the routed netlist is open.
