===========================
Kittiwake-MRE Design Review
===========================

The plan was reviewed independently before any design work, with only the requirements and the plan as input.
Concrete cases were worked through it step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards), its budgets were recomputed, and only faults that could be shown with a failing case were reported.
The first review gave R1 to R14.
A second review on the same terms worked the plan with those fixes and gave S1 to S6.
Each of the six was checked against the plan, and all six held.
The plan was fixed for every finding before design work began, and Kittiwake-MRE Specification describes the design as built.
The last column names the testbench runs, the model test and the sign-off checks that cover each fix.
Where a run record holds the result, it is named there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one-member lists at 16 contexts, a walker that reads a packet's first node only while the previous node is emitted starts a packet every 3 cycles against 1.5.
     - high
     - Each first node is read as soon as the flood head is known and waits in an in-order node queue of at least four entries.
     - one_copy (Testbench, coverage and mutants)
   * - R2
     - A one-copy packet holds its context for about 22 cycles. An extra wire stage in each crossbar direction makes it 26, or 1.63 cycles a packet at 16 contexts.
     - medium
     - Residence of at most 24 cycles is the budget. The segment round trip stays at 5 cycles. The VTEP round trip took a sixth cycle when the top's timing left no room for the displacement read beside the wire from the slices, which brings the residence to 23 cycles, and any further stage must be paid for elsewhere.
     - one_copy (Testbench, coverage and mutants)
   * - R3
     - Four-member nodes give a copy every cycle but a table read only one cycle in four, so the peak workload toggles the crossbars at a quarter of the assumed rate.
     - medium
     - The workload uses two-member nodes with every member passing and keys spread over the banks.
     - workload, ir
   * - R4
     - A packet flooded to all four pipes makes four slices read the same VTEP and segment rows, which serialize on one bank at one packet in four cycles.
     - medium
     - Requests for one row waiting at a bank in the same cycle are served by one read returned to every requester.
     - flood_all
   * - R5
     - A header offered as ``core_rst_n`` falls is taken at the next edge while stage 1 loads its reset value, and is lost. A synchronous clear misses context entries behind closed clock gates.
     - high
     - ``hdr_ready``, ``cp_valid`` and the core acknowledge are closed by the reset at once, and reset forces every clock gate open.
     - core_reset, reg_reset
   * - R6
     - A core reset that ends mid-handshake lets the cleared request synchronizer take the old request as new while the master drives the next address.
     - medium
     - Operands and the request level are held in ``reg_clk`` registers. After a core reset the core takes no request for 16 cycles, so a late acknowledge retires its request first. The late acknowledge is specified.
     - core_reset, reg_reset
   * - R7
     - A node that points to itself makes the walker emit forever, and packets with no copy never free their contexts. Freeing early lets a late response land in a reused context.
     - high
     - A walk stops after 512 nodes and is counted. Every context retires in order through the walker once its lookups have returned.
     - errors, random
   * - R8
     - Three wholly dropped leading nodes pass 24 cycles without contention, and no design bounds the first copy for any number of them.
     - medium
     - The bound is stated for a packet whose first node holds a passing member, with a fixed cost ``D`` for each dropped node.
     - latency (Testbench, coverage and mutants)
   * - R9
     - A direct-mapped VTEP table gives 1,024 random tunnels only about 650 places, and the rest lose split-horizon and DF filtering.
     - high
     - Two entries a row under an invertible hash, independent hashes for the VNI ways, and a stated insert procedure.
     - ``tests/test_model.py``, table_writes
   * - R10
     - At 9 of the 13 inner offsets up to 34 bytes of the inner header lie beyond the 128-byte window.
     - medium
     - Those bytes are copied as zeros and the descriptor carries the number of valid bytes.
     - random
   * - R11
     - One 2 um M8 strap of each net every 50 um drops about 1.2% by itself, and the planned grid gave 15 to 19 mV at 1.25 times 350 mW against 15.75 mV.
     - high
     - Several M8 straps of each net every 50 um and wide M9 straps. The limit is shared as 2.5% for the top and 0.5% for the slice.
     - ir, IR maps at 1.25 times peak
   * - R12
     - The kit's SRAM views already charge 3.9 mW at 1.45 GHz, and adding 4 mW to all 40 macros counted 160 mW twice.
     - medium
     - 0.1 mW is added to each kit macro, and the generated two-port view gives 4 mW a read cycle by itself.
     - ir
   * - R13
     - About 1,400 east-west bits must pass the bank row on about 1,150 tracks in a 55 um band, and the planned heights summed to 315 um, not 310.
     - medium
     - A north band of at least 75 um and an outline twice as wide as high. As built, the band is 95.04 um high.
     - Global route of the top's first placement, which still overflows by 23 tracks at the bank row (Top, first placement). Open.
   * - R14
     - At 16 contexts the design reaches about 285,000 cells at synthesis, before hold buffers at about 5,400 SRAM inputs, the trees and repair.
     - low
     - ``CONTEXTS`` is set from the first synthesis with the growth seen at the first placement counted.
     - Slice, first synthesis and placement
   * - S1
     - Ten hash bits select one two-entry row, and 1,024 random tunnels keep only about 918 (0.896 a row). About 106 have no place and no other row to move to.
     - high
     - A 128-entry displacement table XORed into the row by seven tag bits. Software places each group in rows with room.
     - ``tests/test_model.py``, table_writes
   * - S2
     - A queued packet still holds the old pointer to node 11 under back-pressure. Software unlinks node 11 and reuses it for another tenant, and the packet is then emitted to that tenant's ports.
     - high
     - A drain marker in each slice (MARKER and DRAINED), which software waits on before it reuses an unlinked node.
     - drain
   * - S3
     - The asynchronously asserted reset drives the synchronous clears, so it can reach a row's address flip-flops before an edge but not the write enable, and overwrite another row.
     - high
     - The asynchronous assertion only closes the ports. The clear follows through two more flip-flops, and the ports open after it ends.
     - crossings, core_reset
   * - S4
     - Choosing ``CONTEXTS`` by cell count alone can pick 11 (about 242,000 cells at synthesis, 16% growth). Two-copy packets then start every 23 / 11 = 2.09 cycles, 96% against the 99% goals.
     - medium
     - ``CONTEXTS`` is chosen within 12 to 20.
     - workload (Testbench, coverage and mutants)
   * - S5
     - The slice's analysis takes its whole M6 straps as an ideal supply, while current enters them only where M7 lands, so both levels can pass while the total exceeds 3%.
     - medium
     - The slice is analysed fed only at the M7 landing points, in the worst of the four placements, against its 0.4% limit.
     - ir
   * - S6
     - A core reset before ``reg_clk`` sees a commit's acknowledge leaves the request high. The core commits again from staging words that the reset cleared, writes zeros and reports success.
     - high
     - The staging words and the core's read data are not reset, so a repeated commit writes the same row with the same data.
     - core_reset

Changes after the plan
======================

The architecture changes made after the plan's review (the displacement table, the register port after a core reset, the reset of ``reg_clk``, the drain marker, the copy queue, the extra stage of the VTEP round trip and the reset sequence) were reviewed on the same terms.
This review had only the requirements and the specification (Kittiwake-MRE Specification and Kittiwake-MRE Interface) as input, and reported only faults that could be shown with a concrete case.
It gave T1 to T10.
Each finding was then checked against the RTL by a directed case in the testbench.
T4 was a fault of the RTL, and its case failed before the fix and passes after it.
T3 and T5 were not, and their cases pass on the RTL as it stood.
The others were faults or gaps of the documents and of the insert procedure, which Kittiwake-MRE Specification and Kittiwake-MRE Interface now correct.
The review also listed points on which the documents were silent (where VTEP requests wait at the top, a DISP write against requests still waiting, how ``cp_ready`` reaches the copy queue, its depth and its reset, the longest register access, DRAINED that never returns, and the asynchronous fall of ``hdr_ready`` and ``cp_valid``), and both documents now answer them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - 10.0.0.1 and 10.67.158.251 share bank 1, group 0x21 and their tag, in rows 0x48 and 0x25. Moving the group by 0x6D, which the insert rule allowed, leaves each row with one tunnel's old entry and the other's new entry, so a lookup of either can take the other's segment.
     - medium
     - Step 3 of Inserting a tunnel refuses a value under which two tunnels of one bank and tag trade rows, and the reference model applies the rule. The RTL behaves as specified, so it was not changed.
     - table_writes (the pair moved during traffic, every state checked), the model test
   * - T2
     - Tunnels x and y of one group stand in rows a and b, each beside a tunnel of another group. The value a ^ b leaves room once the move is over, but neither new place has room while the old entries stand, so one entry is in neither place for a while and its lookups miss.
     - medium
     - A new value must give room with the group's old entries still in the table, with a two-step move through an intermediate value as a fallback. Inserted one at a time under both rules, 0 to 3 of 1,024 random tunnels find no place (mean 0.70 over 20 seeds), against none when the table is loaded group by group.
     - table_writes (the same move, beside two tunnels of group 6), the model test
   * - T3
     - A core reset asserts as a read's acknowledge reaches the ``reg_clk`` synchronizer, and the master keeps ``cfg_req`` high. A port that lowered its request level only after ``cfg_req`` fell would let the core read again at its 16th edge and change ``cfg_rdata`` under the master.
     - medium
     - None in the RTL, which lowers the level at the edge at which it sees the synchronized acknowledge, 4.4 ns before the core can sample it. The rule and the derivation of the 16 cycles are now stated.
     - core_reset (resets swept across the acknowledge with a slow master). A port changed to wait for ``cfg_req`` fails this case.
   * - T4
     - ``cfg_req`` rises in the cycle in which ``reg_rst_n`` asserts. The port took the request at the next edge, before its clear, and the core performed a DISP write that the master had abandoned.
     - medium
     - The register port raises its request level only while its ``port_open`` is high. The operands still load, so a reset close to an edge cannot leave a request with half-loaded operands.
     - reg_reset (three such writes, which failed before the fix)
   * - T5
     - Slice 2's only open context retires in the cycle in which the marker is set. A marker that counted that context as open would hold DRAINED bit 2 at 0 until the slice gets more traffic, and the node-reuse procedure would poll forever.
     - medium
     - None in the RTL, which counts the open contexts after that cycle's retirement. The rule is now stated. A context retiring as the marker is set counts before it, and a header transferring at that edge counts after it.
     - drain (copies released at delays swept across the marker). A marker that counts the retiring context fails this case.
   * - T6
     - The specification had no copy queue, gave a pipeline without it, and put the first header-buffer read in cycle 18 while the pipeline table put it in cycles 19 to 20.
     - low
     - The copy queue is described (two slots holding the header read at push, the registered push limit, ``cp_ready`` on clock-gate enables, release after the last transfer, reset). The pipeline table and the Memories text give cycle 19.
     - random (back-pressure on every seed), workload, latency
   * - T7
     - A packet accepted one cycle behind a packet of five copies meets no contention at the top, yet its first copy follows after 25 cycles, against the stated 21 and the required 24.
     - low
     - The 21 cycles are stated for a copy link free of earlier copies, with the rule that a first copy follows no earlier than the later of 21 cycles after acceptance and one cycle after the previous packet's last copy.
     - latency (a packet behind 1 to 8 copies, exactly max(21, 20 + n))
   * - T8
     - Sizing gave a two-copy packet a residence of about 23 cycles, while with the six-cycle VTEP trip it holds its context for 24, so 12 contexts meet the workload with no margin.
     - low
     - Sizing uses 24 cycles and states that 12 contexts have no margin. The chosen 20 is not affected.
     - workload, one_copy
   * - T9
     - The 425 ps left for the displacement read cannot be derived from the budgets, which give 690 - 276 - 21 = 393 ps to the top's side of a north link.
     - low
     - Both figures are given, the 425 ps as measured with the slice timed by its model. The 490 ps exceed either, so the extra stage stands.
     - Top, first routed layout
   * - T10
     - An edge less than 690 ps after ``core_rst_n`` falls can still see ``hdr_ready`` or ``cp_valid`` high, against the promise of no transfer at the first edge. The text also left open whether ``port_open`` includes the clear, which decides whether a header is taken in the third cycle after release.
     - low
     - The window of 690 ps and its outcome are stated. ``port_open`` is defined as the gate ANDed with the inverted clear, and the ``hdr_ready`` flip-flop is set by the clear.
     - core_reset (``hdr_ready`` rises exactly at the fifth edge after release)

M9 strap ECO
------------

The plan of the metal-only ECO that restores the top's M9 straps (Kittiwake-MRE Integration, M9 strap ECO) was reviewed on the same terms, with only the requirements and that plan as input.
The review worked the spacing at every bump column and at both edge columns, the pads, the M8 straps under each new via array and the drop budget, and gave E1 to E6.
It found every restored strap 1.2 um from its neighbours (1.0 um required), column 0's new east strap and column 11's inner VSS strap 1.6 um from the other net's pads, 15.2 um between groups, 25 M8 straps of each net under every restored strap, and V8 cuts 0.074 um apart (0.057 um required).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan took any M9 bar longer than a pad for a strap. A pad's east-west bars are 25.4 um long, so 180 of them a net would have been straps off every strap position, and a removal of unreached straps could have cut every pad off its straps.
     - medium
     - A strap is a north-south bar of 1.8 um longer than twice a pad. The stage stops on any M9 shape that is neither a strap nor a pad bar.
     - ECO stage log (72 pads, 25 straps added, 2 removed); strap check on the ECO's DEF (36 pads of each net, every strap reached)
   * - E2
     - The goals of 1.516% and 1.453% rest on estimates (9% and 6% less drop) that added only the middle straps to a copy, left out column 0's two outer VDD straps and the edge straps' removal, and leave about 1% of margin.
     - medium
     - The estimate is marked as one. Sign-off's drop on the ECO's own layout decides, and the drop maps are built again on it.
     - sign-off of the ECO's top (ir, goals); ``make mre_top_eco1-ir``
   * - E3
     - Each edge strap ties the ends of its net's 25 M8 straps, which run 48 um beyond the outer group. Without it those stubs are fed from one side, under ``u_slice0``'s south-west, where the top's VSS map has its worst.
     - low
     - The straps are removed, since no pad of their net can reach them. The drop is read at the edges in the ECO's maps and sign-off runs.
     - ``make mre_top_eco1-ir`` (worst node and figure against Release 1.1); sign-off of the ECO's top (ir)
   * - E4
     - The plan said signal timing would not move, but the extraction rules couple M7 to M9 across M8's gaps, so wires under a restored strap gain capacitance.
     - low
     - The ECO's layout is extracted and timed again, and its SPEF and timing models are written from it.
     - final report of the ECO's stage (setup at SS +3.5 ps against +3.7 ps released, with the link margin); sign-off of the ECO's top (slack, corners); ``make mre_top_eco1-flat-timing``
   * - E5
     - The plan said no pin changes, but the top's abstract gives its M9 straps as supply pins, so the hand-off LEF changes.
     - low
     - The plan states that the abstract gains the restored straps and loses the edge straps.
     - ``make mre_top_eco1-handoff``
   * - E6
     - A restored strap without V8 arrays would still pass the strap check, which reads positions and pads only.
     - low
     - The stage stops unless each restored strap gets as many V8 arrays as the strap already in its group (25 each).
     - ECO stage log (625 arrays on 25 straps); sign-off of the ECO's top (ir, lvs, drc)
