===========================
Kittiwake-MRE Specification
===========================

Design
======

Kittiwake-MRE terminates VXLAN multicast on the egress side of a leaf switch.
It serves the four egress pipes of the switch with four instances of one hardened slice, ``mre_slice``, one per pipe.
A slice takes one tunneled header a cycle, strips the outer Ethernet, IPv4, UDP and VXLAN headers, finds the bridge domain and flood list of the VNI, and emits one copy for every flood-list member that split horizon and designated-forwarder state allow.
The slices share a source-VTEP table and an Ethernet-segment table, which stand at the top level, ``mre_top``, with two 4x4 crossbars, the register port and the table writer.

The design is built in ASAP7 for 1.45 GHz at the slow corner, as two levels.
The slice is hardened once and placed four times.
The top holds the shared tables and the four slice instances, with 40 SRAM macros in all.
As placed, it holds fewer cells than the plan's 280,000 (see Sizing).

A measured figure names beside it the run record in which it was measured.
Every other figure is an estimate from the plan.
Timing and power figures that rest on the kit's typical-only SRAM views or on the generated two-port view are estimates even where measured.
The ports, registers, table formats and the outcome of every collision are specified in Kittiwake-MRE Interface.

.. list-table:: Names
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - Levels
     - ``mre_top``, and ``mre_slice`` with instances ``u_slice0`` to ``u_slice3`` from west to east
   * - Clocks
     - ``core_clk`` (690 ps) and ``reg_clk`` (4.0 ns), asynchronous to each other
   * - Resets
     - ``core_rst_n`` and ``reg_rst_n``, active low
   * - Modes
     - ``func``, and ``shift`` with ``scan_en`` at 1 and both clocks at 10 ns
   * - Sizing parameter
     - ``CONTEXTS``, walker contexts per slice, 20 (set in ``rtl/mre_pkg.sv``), allowed 12 to 20
   * - Sign-off configurations
     - ``signoff/mre_top.toml`` and ``signoff/mre_slice.toml``

Slice
=====

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Work
   * - ``mre_parser``
     - Checks the outer headers, aligns the inner header, hashes the VNI and the outer source address, allocates the context.
   * - ``mre_vni_lookup``
     - Reads the four VNI ways, compares eight entries and the eight-entry stash.
   * - ``mre_lookup``
     - Sends the VTEP request, compares the tag, sends the dependent segment request, writes the results into the context.
   * - ``mre_context_file``
     - ``CONTEXTS`` entries of about 260 bits, one clock gate per entry.
   * - ``mre_walker``
     - Node queue, member filter, copy emitter, flood list (``mre_flood_list``), header buffer (``mre_header_buffer``), copy queue and copy register (``mre_copy_output``).
   * - ``mre_slice_table_port``
     - Table link from the top, drain marker.
   * - ``mre_slice_counters``
     - The eight event counters.
   * - ``mre_slice``
     - Reset synchronizer, and the registers at every boundary signal.

A header is accepted when ``hdr_valid`` and ``hdr_ready`` are both high, and ``hdr_ready`` is high only while a context is free.
Contexts are allocated round-robin in acceptance order and released in the same order, so the context number names the packet everywhere (its context entry, its header-buffer row and its lookup requests).
Every signal that crosses the slice boundary is registered on both sides.

Pipeline
--------

Cycle 1 is the first cycle after the clock edge at which the header transfers, and the work of cycle k is registered at the end of cycle k.
The budget below is for a packet that meets no contention at the top.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Cycle
     - Unit
     - Work
   * - 1
     - ``mre_parser``
     - Outer Ethernet (0 to 2 VLAN tags), IPv4, UDP port 4789 and VXLAN checks.
   * - 2
     - ``mre_parser``
     - Inner header aligned (13 offsets in 4-byte steps), VNI and source-address hashes.
   * - 3
     - ``mre_parser``
     - Context allocated, inner header written to the header buffer, VNI ways read, VTEP request registered.
   * - 4 to 5
     - ``mre_vni_lookup``
     - Eight entries and the stash compared, bridge domain and flood head written into the context.
   * - 4 to 9
     - top
     - VTEP round trip of 6 cycles (top request register, displacement and crossbar input register, bank read, bank output register, crossbar return, slice input register).
   * - 10
     - ``mre_lookup``
     - Tag compared, VTEP result written into the context, segment request registered.
   * - 11 to 15
     - top
     - Segment round trip of 5 cycles.
   * - 16
     - ``mre_lookup``
     - Segment fields written into the context, which is then ready to walk.
   * - 17 to 18
     - ``mre_walker``
     - Context taken in acceptance order, members of its prefetched first node filtered.
   * - 19
     - ``mre_walker``
     - Copy pushed into the copy queue, its header read from the header buffer.
   * - 20
     - ``mre_walker``
     - Header from the macro output, copy register loaded from the queue.
   * - 21
     - ``mre_walker``
     - ``cp_valid`` high, copy transfers at the end of the cycle when ``cp_ready`` is high.

First copy
----------

First-copy latency is counted in ``core_clk`` edges from the edge at which the header transfers to the edge at which its first copy transfers, with ``cp_ready`` held high.
For a packet whose first node holds a passing member, without contention at the top and with a copy link free of earlier packets' copies, the latency is 21 cycles against the required bound of 24 (latency run, Testbench, coverage and mutants).

No design meets a fixed bound for any number of dropped nodes, so the bound holds for that condition only.
A wholly dropped node costs ``D`` cycles wherever it stands in the list, the time to read, filter and discard one node, which does not depend on the packet.
The latency run measures ``D`` = 1 cycle ahead of the first passing member, and the walk_rate test in the one_copy run the same cost between passing nodes (Testbench, coverage and mutants).
A packet with n such nodes therefore has its first copy within 21 + n cycles without contention.

Copies leave a slice in acceptance order at one a cycle, so an earlier packet's copies also delay the first copy.
A packet's first copy transfers no earlier than the later of 21 cycles after its acceptance and one cycle after the previous packet's last copy.
A packet accepted one cycle behind a packet of n copies therefore has its first copy after max(21, 20 + n) cycles, which is 25 behind five copies.
The egress scheduler must allow for this, because the bound of 24 is stated for a link free of earlier copies.

Residence and start interval
----------------------------

The budget that binds is a context's residence, not the first-copy latency.
A one-copy packet's copy transfers at edge 21, its context is released at edge 22 and ``hdr_ready`` can admit a new header at edge 23, so the context is held for 23 cycles.
Each further copy of the packet adds one cycle.

With every context busy, a slice starts a new packet every residence / ``CONTEXTS`` cycles.
The requirement is a new one-copy packet every 24 / ``CONTEXTS`` cycles (1.2 cycles at 20 contexts), so the residence budget is 24 cycles.
The one_copy run measures a start interval of 1.151 cycles at 20 contexts, a residence of 1.151 x 20 = 23.0 cycles (Testbench, coverage and mutants).
That leaves room for one more stage in the whole pipeline and no more.
The VTEP round trip has 6 cycles, because the top registers a request before it reads the displacement table (see Top level timing), and the segment round trip 5. Any further stage must be paid for by one taken out elsewhere.

The walker reaches this rate only because it works on three packets at once.
Each packet's first node is read as soon as its flood head is known, and waits in a node queue of at least four entries in acceptance order.
Reading, filtering and emitting then overlap, and one-copy packets can leave on consecutive cycles.
A node's four members are filtered in one cycle, passing members leave one a cycle, and the next node is read meanwhile.

Eight credits on each lookup link cover the 5- and 6-cycle round trips at one request a cycle, so the credits do not limit an uncontended slice.

Retirement
----------

Every context retires in order through the walker, in the cycle after its last copy transfers or, for a packet that makes no copy, once all its lookups have returned and its end has passed the copy queue.
A packet makes no copy when its header is malformed, its VNI misses, its list is empty or every member is dropped.
A context is never freed while a response may still arrive for it, because responses are routed by context number.
A walk stops after 512 nodes, the size of the flood list, so a list that loops cannot stall the slice.

Copy queue
----------

The copy emitter pushes one entry a cycle into the copy queue (``mre_copy_output``).
An entry is a copy, or an end token without a copy for a packet whose final node passes no member (a packet that makes no copy included).
The header buffer is read once for each copy, in the cycle in which the copy is pushed, and the macro output is valid in the next cycle only.
The queue therefore holds the header in the entry's slot once it has arrived, so ``cp_ready`` never reaches the macro's address.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Content
   * - Slots
     - Two, each of 135 bits (descriptor, context number, copy and end flags) and the 512-bit header, behind clock gates.
   * - Copy register
     - ``cp_hdr``, ``cp_desc`` and ``cp_valid``, loaded from the first slot when that slot is popped.
   * - Push
     - Allowed while fewer than two slots are full, from the registered count alone, so ``cp_ready`` has no path into the walk. The emitter and then the walk wait while the queue is full.
   * - Pop
     - When the copy register is empty or its copy transfers. ``cp_ready`` at the pin, ANDed with ``port_open``, enables the clock gates of the copy register and the slots, and every data select follows registered state.
   * - Release
     - The context is released in the cycle after its last copy transfers, or after its end token leaves the copy register.
   * - Core reset
     - The clear empties the queue and the copy register. Slot contents are never read unless counted, so they are not cleared and the queue's clock gates are not forced open.

Because the count that allows a push is registered, one push is always in flight when the queue fills.
Two slots are therefore the fewest that keep one copy a cycle, and copies transfer at every edge from the one at which ``cp_ready`` returns.
With ``cp_ready`` held low the queue and the copy register hold three copies, after which the emitter, the walk and then ``hdr_ready`` wait.
``cp_ready`` reaches only clock-gate enables and a few control flip-flops, within the 379 ps that the slice has from its pin (see Clocks and timing), and the copy pins are driven straight from the copy register.

Context file
------------

The context file holds ``CONTEXTS`` entries of about 260 bits (metadata, VNI results, bridge domain, tag, flood pointer, member index and the segment fields).
Only metadata bits 47:0, which the copy descriptor carries, are stored, and the source address is kept as its 22-bit tag.
It is written by the parser, the VNI lookup, both lookup returns and the walker, and read by the walker.
It is built from flip-flops behind one clock gate per entry.
Reset forces every gate open so that the synchronous clear reaches every entry.
Its read multiplexers are the densest logic of the slice and stand in its middle, between the lookup returns to the north and the walker to the south.

Top
===

``mre_crossbar`` is placed twice, as ``u_vtep_xbar`` for the VTEP banks and ``u_seg_xbar`` for the segment banks.
Each bank has a round-robin arbiter over the four slices.
A slice sends a request only when it holds a credit, and its credits equal the slots of its response buffer, so the top never holds a response back and a busy bank only delays requests.
Requests for the same row that wait at one bank in the same cycle are served by one read, whose data goes to every requester.
A flooded packet usually reaches all four pipes together, and without this the four slices would serialize on one VTEP bank and then one segment bank.
Before a VTEP request reaches its bank, the displacement table (``mre_vtep_displacement``, 128 entries of 8 bits) replaces its row by the row XOR the entry that the request's seven select bits choose.
The top registers the request, displaces it in the next cycle and passes it to the crossbar's input register, so requests wait at the banks with their rows already displaced.
Each crossbar holds a queue of 8 requests for each slice, one for each credit, and serves it in order.
With all four slices holding their 8 VTEP credits on one bank, a request displaced just before a DISP write can wait about 32 cycles before its bank is read.

``mre_register_port`` takes the register port's address, data and direction into ``reg_clk`` flip-flops when ``cfg_req`` rises, and passes the request to ``core_clk`` as a level.
Two-flop synchronizers carry the request and its acknowledge.
The held registers are the only data that crosses, so the core never samples pins that may be changing.

``mre_table_writer`` decodes the register map, holds the staging words, writes the displacement table, and writes the top's banks directly and the slices' VNI tables and flood lists over the table links, to one slice or to all four.
Rows are staged in 32-bit words and committed by a final write because no macro has a write mask.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 14 30 12

   * - Table
     - Level
     - Macros
     - Size (um)
     - Organization
     - Ports
   * - VNI table
     - slice
     - 4 x ``fakeram_256x128``
     - 16.72 x 84.0
     - One way a macro, 256 buckets of two 64-bit entries, 2,048 VNIs
     - one read-write
   * - Flood list
     - slice
     - 2 x ``fakeram_256x128``
     - 16.72 x 84.0
     - 512 nodes of four members and a next pointer, even and odd nodes in separate macros
     - one read-write
   * - Header buffer
     - slice
     - 2 x ``ram_1r1w_64x256``
     - 33.25 x 46.8
     - One 512-bit inner header a context, low and high halves in separate macros
     - one read, one write
   * - VTEP table
     - top
     - 4 x ``fakeram_256x64``
     - 16.72 x 42.0
     - Four banks by hash, 256 rows of two 32-bit entries, 2,048 places for 1,024 tunnels
     - one read-write
   * - Segment table
     - top
     - 4 x ``fakeram7_64x256``
     - 33.25 x 46.8
     - Four banks by the low bits of the segment index, 256 segments
     - one read-write

That gives 32 macros in the slices and 8 at the top.
Each macro stands behind a wrapper (``mre_sram_256x128``, ``mre_sram_1r1w_64x256``, ``mre_sram_256x64``, ``mre_sram_64x256``).

The header buffer is written once for each packet and read once for each copy, as the copy is pushed into the copy queue.
A single-port buffer cannot take both at one copy a cycle, so it uses a two-port macro.
The kit ships none, and the project generates its LEF, Liberty and model from the figures of ``fakeram7_64x256``, with the same size and pin layer, a write port and a read port.
A row is never read in the cycle it is written (the header is written in cycle 3 and first read in cycle 19).

A one-entry-a-row VTEP table would leave about a third of 1,024 random tunnels without a place.
Two entries a row under an invertible hash still leave about 106 without a place, since the count of tunnels on a row is close to Poisson with mean 1 and a row keeps 0.368 + 2 x 0.264 = 0.896 of them on average.
A software-written displacement of the row, shared by each of 128 groups of tunnels, lets software move a whole group to rows with room.

Sizing
======

Contexts
--------

``CONTEXTS`` is the same in all four slices and was set after the first synthesis of the whole slice.
The peak workload starts a two-copy packet every 2 cycles in each slice.
A one-copy packet holds its context for 23 cycles and each further copy adds one, so a two-copy packet holds it for 24 cycles.
A slice therefore needs at least 24 / 2 = 12 contexts, and the allowed range is 12 to 20.
At 12 contexts the workload is met with no margin, and a single cycle of ``hdr_ready`` low for a VNI bucket write already costs rate.
Any further pipeline stage raises the minimum to 13.

Within that range, ``CONTEXTS`` takes the value for which the whole design as placed comes nearest 280,000 cells.
At 16 contexts the slice synthesized to 29,482 cells, and the design as placed came to about 175,000 cells (Slice, first synthesis and placement).
That is far below the plan's 62,000 cells a slice, because a context entry came out at about 260 bits against the planned 500.
Every allowed value therefore leaves the design short of 280,000, and ``CONTEXTS`` is 20, the largest.

Cells and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 28

   * - Level
     - Cells
     - Macros
     - Outline
   * - ``mre_slice`` at 20 contexts
     - 35,620 synthesized (12,852 registers), 49,348 in the final netlist and 3,997 taps
     - 8, 11,540 um2
     - 150.012 x 212.22 um (770 rows), 65.5% utilized
   * - ``mre_top``
     - 21,815 synthesized (4,889 registers), 40,351 in the final netlist and 9,415 taps
     - 8, 9,030 um2, and the four slices
     - 625.212 x 312.66 um, 72.9% utilized

The figures are from the layouts of Release 1.0, and utilization counts cells, taps and macros over the core.
Cell counts are those of the final netlists, without taps, fillers and decaps.
The routed design is therefore 4 x 49,348 + 40,351 = 237,743 cells, below the plan's 280,000 even at the largest allowed ``CONTEXTS``.
Both levels stay well under the 110,000 cells that one sign-off run can take on this machine.

Floorplan
=========

Outline
-------

The slice's macros take 6 x 16.72 x 84.0 + 2 x 33.25 x 46.8 = 11,540 um2.
The slice is 150.012 um wide, the width that its 1,796 south pins need (see South edge).
Its first floorplan, at 62% utilization counted with the macros and 16 contexts, was 197.1 um high (Slice, first synthesis and placement).
At 20 contexts the first global route overflowed over the header-buffer macros, which the 512 bits of header-buffer data must cross on M6 alone.
The header buffers were therefore moved north, and the outline was made 56 rows taller.
The routed slice is 150.012 x 212.22 um and 65.6% utilized (Slice, third routed layout).

The four slices stand in one row along the south edge in the R0 orientation only, since mirroring would reverse their pin order.
Slice origins lie on multiples of 10.8 um, the strap step of the grid, which is also a multiple of the site width and of the south pin layers' tracks.
The slice pitch is therefore 151.2 um, which leaves channels of 1.188 um, and the row is 3 x 151.2 + 150.012 = 603.612 um wide.
With 10.8 um at each end the die is 625.212 um wide, and it is 312.66 um high to keep the required 2:1 ratio with the long edge south.
The slices stand 5.4 um north of the die edge, above a band of top-level rows that holds the port buffers, and the north band above them is 95.04 um high (Top, first placement).

South edge
----------

All four slices' header and copy links leave by the south edge in the egress pipeline's order.
Each slice has 1,154 header pins and 642 copy pins, 1,796 in all, on a 150 um edge, or about 12 pins a micron.
Every second track of M3 (72 nm) gives 13.9 places a micron and every second track of M5 (96 nm) gives 10.4, so neither layer alone leaves a margin over 12.
The pins are spread over both layers, which offer about 24 places a micron.

The top's 7,184 south pins stand at the same x as the slice pins they feed, so the links run straight north through the port-buffer band.
A BUFx4 cell is 0.378 um wide, so the 12 buffers of one micron of edge need about 4.5 um of row.
The 5.4 um band holds 20 rows of 0.27 um, about four times that.

North band
----------

The north band is sized by the wires that cross it, not by its area, which its cells and banks fill to about (4,000 + 9,030) / (625.212 x 95.04) = 22%.
The eight banks stand in its middle with the crossbars under them, and the register port stands under the north pins at the centre.
About 1,400 crossbar and table-write bits must pass the bank row east to west.
At the top these run on M2, M4 and M6, and the segment banks block M1 to M4 over 46.8 um of their height.
A band of 55 um offers only about 1,150 such tracks across the bank row, too few for 1,400 wires.
Each micron of band above the banks adds M2, M4 and M6 tracks at pitches of 36, 48 and 64 nm, about 64 tracks.
The 20 um added above the bank row in a 75 um band gives about 1,280 more tracks, so even with half of them taken by the top's own logic the band offers about 1,800 tracks for the 1,400 wires.
The band as built is 95.04 um high, yet the global route of the top's first placement still overflowed by 23 tracks at the bank row (Top, first placement).
The routed top has no router violation (Top, second routed layout).

Inside the slice
----------------

The parser and its input register sit over the header pins in the west, the two header-buffer macros in the middle with a band of 30.24 um below them for the header pins' wires, and the walker and its copy register over the copy pins in the east.
The context file stands in the middle.
The VNI ways stand along the north edge beside the lookup pins, and the flood-list macros beside the walker.
All SRAM pins lie on the macro's left edge on M4, so each macro is placed with that edge toward the logic it serves, in R0 or MY.
Slices route on M1 to M6, and the top on M1 to M7, with M8 and M9 carrying power only.

Clocks and timing
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 690 ps (1.45 GHz)
     - Setup at SS, 0.63 V, 100 C. Setup uncertainty 21 ps, hold uncertainty 8 ps. Hold also at FF.
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - Asynchronous to ``core_clk``, same uncertainties. Drives only the register port.
   * - both, ``shift`` mode
     - 10 ns
     - ``scan_en`` at 1, both resets held inactive.

.. list-table:: Port constraints, input and output delay
   :header-rows: 1
   :widths: 14 36 16 17 17

   * - Level
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``mre_top``
     - ``hdr*``, ``cp*``
     - ``core_clk``
     - 275 ps
     - 275 ps
   * - ``mre_top``
     - ``scan_*`` but bit 32
     - ``core_clk``
     - 69 ps
     - 3.0 ns
   * - ``mre_top``
     - ``scan_in[32]``, ``scan_out[32]``
     - ``reg_clk``
     - 69 ps
     - 3.0 ns
   * - ``mre_top``
     - ``cfg_*``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``mre_slice``
     - ``hdr_*``, ``cp_*``
     - ``core_clk``
     - 290 ps
     - 290 ps
   * - ``mre_slice``
     - ``vtep_*``, ``seg_*``, ``tbl_*``, ``scan_*``
     - ``core_clk``
     - 276 ps
     - 4.0 ns

The slice's south budget is the top's 275 ps plus 15 ps for the top's port buffer and straight wire.
Its north links are registered on both sides of the boundary, and each side takes 40% of the period (276 ps, and 4.0 ns of the 10 ns shift period).
The slice's scan ports take the same budget as its north links.
The top's take 30% of the period in the ``shift`` mode, which leaves a tenth for the wire to the slices.
In the ``func`` mode they carry nothing, but the slices' timing models still time them, so they take 10% there and leave the rest to the wires across the die.
The top's chain on bit 32 holds the ``reg_clk`` registers, so its ports count from ``reg_clk``.
Minimum delays are 0 at both levels.
A path between a slice and the top loses about 45 ps of setup at the slow corner and 20 ps of hold at the fast one to the derates on the clock branches that the two levels do not share (some 450 ps of the top's tree and the slice's own 330 ps).
The south links pass through the top without a register, so the slice's layout works to south budgets 70 ps larger and south minimum delays 20 ps earlier than these, and to north budgets 20 ps larger, while sign-off holds it to the figures in the table.
The hold margin stays small because hold bought at the fast corner costs about 2.5 times as much delay at the slow one.

Paths between the two clocks, and from the raw resets, are bounded to one ``core_clk`` period of delay (690 ps) in every mode rather than declared false.
In the ``shift`` mode ``scan_en`` is held at 1 by case analysis and takes no budget.
The data that crosses is held stable for longer than the synchronizer's latency.

At the slow corner a stage has 690 - 21 = 669 ps, and with the 5% derate on cells and nets its logic and wires may take about 669 / 1.05 = 637 ps at underated delay.
An SRAM read takes about 240 ps of the 669 with its derate, which leaves about 430 ps for the wire to a register and its setup, too little for a wide compare or multiplexer.
Every SRAM output is therefore registered before any wide logic.
A slice boundary signal has a register on each side, so the wire between them has a whole stage, and the crossbar round trip gives each crossing of the top a stage of its own.
A VTEP request needs one more stage at the top.
By the budgets, the top's side of a north link has 690 - 276 - 21 = 393 ps from the slice pin to the crossbar's input register.
In Top, first routed layout, where the slice is timed by its model and its request leaves the pin earlier than its budget, 425 ps were left on that path.
The pin, up to 300 um of wire and the 128-way displacement read took about 490 ps, more than either, so the top registers the request and reads the table in the next cycle.
The slice knows the select bits at the end of cycle 2, a cycle before the request, so sending them a cycle ahead would let the top read the table without the stage and give back a cycle of residence.
That would change the slice's link, and it has not been done.
The header and copy pins connect to the slices without a top register, so the slice has 690 - 290 - 21 = 379 ps between its pin and its port register.
The SRAM read figure rests on the kit's typical-only views and is an estimate.
The SRAM macros, whose views are typical only, take a derate of 10%, twice that of the cells.

.. list-table:: Measured slack
   :header-rows: 1
   :widths: 30 22 48

   * - Level and stage
     - Slack
     - Run
   * - ``mre_slice``, routed, setup at SS, with the layout's port margins
     - +15.0 ps
     - Release 1.0 (the flow's final report)
   * - ``mre_slice``, sign-off, setup at SS
     - +31.3 ps
     - Release 1.0
   * - ``mre_slice``, sign-off, hold at FF
     - +6.4 ps
     - Release 1.0
   * - ``mre_top``, sign-off, setup at SS, slices by their timing models
     - +41.2 ps
     - Release 1.0
   * - ``mre_top``, sign-off, hold at FF
     - +5.8 ps
     - Release 1.0
   * - both levels flat, setup at SS, ``func``
     - +11.8 ps
     - Release 1.0 (``make flat-timing``)
   * - both levels flat, hold at FF
     - +5.8 ps
     - Release 1.0 (``make flat-timing``)

Every path to or from an SRAM macro is timed with the kit's typical-only views or the generated two-port view, so these slacks are estimates.
The ``shift`` mode is met at both levels. Its worst setup path is the 690 ps bound between the clocks (+381.5 ps read flat, Release 1.0), and every path within one clock has more than 5 ns.
Read flat, the worst header input, into slice 2, has 19.2 ps of setup, while the top's own timing by the slice's model gives it 63.1 ps, so the top's layout flow gives the link inputs 60 ps more than their budget.

At most 32% of cells may be SLVT.
RVT and LVT are the default, and SLVT is used on critical paths only.
The routed slice has 5.6% SLVT cells, the routed top 15.0%, and the whole design 7.2% (``make slvt-share`` on the final netlists).

Clock trees
-----------

``core_clk`` enters at the centre of the north edge.
The top's tree drives the four slice clock pins with matched latency.
It balances the top's own registers against the slices' registers, taking each slice's insertion delay from its timing model, so that the boundary registers on either side of a slice pin see the same clock.
The tree builder balances a slice pin against the longest clock path of the model, which leaves the slice's registers ahead of the top's by half the model's spread.
After the tree is built, each slice clock pin therefore gets buffers until its arrival plus the model's mean insertion delay, midway between its shortest and longest clock paths, meets the mean arrival of the top's registers at the slow corner.
The SRAM clock pins are sinks of the register tree and are balanced with the registers.
``reg_clk`` drives only the register-port logic near the north pins.

Clock gates and synchronizers are wrappers, ``mre_clock_gate`` around ``ICGx1_ASAP7_75t_R`` and ``mre_sync2``, a two-flop chain.
The test enable of every clock gate is ``scan_en``.

Scan
----

Every flip-flop is a scan flip-flop on a chain of its own clock domain, except the two flip-flops of each reset synchronizer (``mre_reset_sync``) that have asynchronous resets, which stay off the chains.
Flip-flops are swapped to ``SDFH`` cells after the floorplan and stitched by location after global placement.
Each slice has 8 chains and the top 4 of its own, 36 in all, which are the bits of ``scan_in`` and ``scan_out``.
A slice's 8 chains hold 1,606 or 1,607 flip-flops, and the top's four 87 (``reg_clk``) and 1,599 to 1,600 (Slice, second routed layout, and Top, first routed layout).
The ``SDFH`` output is inverted, so a chain of odd length inverts from ``scan_in`` to ``scan_out``.
A chain never mixes clock domains, so the ``reg_clk`` flip-flops of the register port take one of the top's four chains, on bit 32, and the ``core_clk`` flip-flops the other three.
The RTL connects the slices' chains to ``scan_out[31:0]`` and drives the rest of ``scan_out`` to 0, and the top's own chains exist only in the netlist.

Resets
======

Each level has its own synchronizer, ``mre_reset_sync``, for every clock (one in each slice for ``core_clk``, and one for each clock at the top).
Two flip-flops with asynchronous assertion and synchronous release give a gate, which passes through two more plain flip-flops to give the synchronous clear, ``rst_clear``.
``port_open`` is the gate ANDed with the inverted clear.
It falls at once when the raw reset asserts and rises with the end of the clear, at the fourth edge that samples the raw reset high.
The asynchronous assertion only closes the ports.
``hdr_ready``, ``cp_valid``, the core-side acknowledge and ``cfg_ack`` are ANDed with ``port_open`` after their flip-flops, and the register port raises its request level to the core only while its own ``port_open`` is high.
The clear itself is synchronous and follows two edges later, so a reset that asserts close to an edge never reaches a table's write controls through a clear that arrives in mid-cycle.
The flip-flop behind ``hdr_ready`` is set by the clear, so ``hdr_ready`` rises in the first cycle after the reset.

Paths from the raw resets are bounded to 690 ps, so the ports close within 690 ps of the assertion.
An edge inside that time can still see a port open and carry one transfer (a header that is then lost, a copy that is delivered, or a register request that is performed once or not at all).

A reset of ``core_clk`` alone clears every context, pending lookup, credit, queue and counter, and the table writer.
It keeps the contents of every table (the stash too), the displacement registers, the staging words and the core's read-data register.
A reset of ``reg_clk`` alone clears the register port's handshake and nothing else, so traffic goes on.
Kittiwake-MRE Interface, section Resets, gives the outcome at the ports of each reset at any point.

Register port after a core reset
--------------------------------

The core takes no register request in the first 15 cycles after a core reset ends, so that a late acknowledge retires its request in ``reg_clk`` before the core can see it again.
The ``reg_clk`` side lowers its request level at the edge at which it first sees the synchronized acknowledge, whatever ``cfg_req`` does, because the master's phase 3 has no time limit.
The 16 cycles hold for the shortest core reset, asserted at t0 and held for two cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Time after t0
   * - Core-side acknowledge masked, at most the bound on reset paths
     - 0.69 ns
   * - Latest capture of that acknowledge by the first ``reg_clk`` synchronizer flip-flop
     - 0.69 ns
   * - Request level lowered, two ``reg_clk`` edges later
     - 0.69 + 2 x 4.0 = 8.69 ns
   * - Raw reset released after two cycles
     - 1.38 ns
   * - Reset ends at the fourth edge that samples the raw reset high
     - 1.38 + 3 x 0.69 = 3.45 ns
   * - First request-synchronizer flip-flop samples the level for the 16th edge (14th edge)
     - 3.45 + 14 x 0.69 = 13.11 ns
   * - Core can take a request (16th edge)
     - 3.45 + 16 x 0.69 = 14.49 ns

The level is therefore low 13.11 - 8.69 = 4.4 ns before the core first samples it, or 3.7 ns after the 690 ps bound on paths between the clocks.
The core's read-data register is kept through the reset, and ``cfg_rdata`` is a ``reg_clk`` register loaded once, at the edge that raises ``cfg_ack``, so it keeps its value for the rest of the handshake.

Power
=====

Grid
----

Each slice has M1 and M2 rails, M5 straps running north-south and M6 straps running east-west, and takes its supply on its M6 straps.
The top repeats the slice's strap pitches and offsets over its own area, measured from the die origin, and places every slice origin on a multiple of those pitches.
Each slice strap then continues a top strap in all four placements.

The slice's abstract gives its supply pins only where the top's M7 straps land on its M6 straps, one pin as wide as the M7 strap above it at each landing, and keeps the rest of each strap as an obstruction.
An analysis of the top then draws each slice's current at its landings, as the slice's own grid does.
With whole straps as pins, the top's analysis drew the current of a strap at its middle, and a slice's 68 mA came up the two M7 straps nearest its centre (2.32% on VSS against 2.0%, Sign-off, both levels).

The top adds the following, for power only above M7.

.. list-table:: Top supply straps above M6 (positions from the die origin)
   :header-rows: 1
   :widths: 8 14 34 44

   * - Layer
     - Direction
     - Straps
     - Reason
   * - M7
     - north-south
     - 0.544 um, each net every 10.8 um, VSS at 2.7 + 10.8k and VDD at 8.1 + 10.8k um
     - Slice origins are multiples of 10.8 um, so every slice M6 strap gets a landing under each M7 strap of its net, 14 on a VSS strap and 13 on a VDD strap, in all four placements. V6 arrays of 4 x 7 cuts at a 0.078 um pitch.
   * - M8
     - east-west
     - 2.0 um (the layer's maximum width), each net every 12.5 um
     - Four straps of each net in every 50 um spread the bump current across the M7 straps. V7 arrays of 26 x 7 cuts.
   * - M9
     - north-south
     - three 1.8 um straps of each net at a 3 um pitch beside every bump column, centred 13.5 um west (VDD) and east (VSS) of it
     - M9 allows 2 um at most, so a group of three replaces one 6 um strap. V8 arrays at a 0.114 um cut pitch.

Bumps sit on a 50 um grid of 12 columns by 6 rows centred on the die, with VDD and VSS alternating in both directions.
Column i lies at x = 37.606 + 50i um and row j at y = 31.33 + 50j um, and the bump at (i, j) is VDD where i + j is even.
Each 16 um pad is built from five north-south and five east-west bars 1.8 um wide, 3.55 um apart.
The east-west bars of a pad run on over the three straps of its own net and stop 1.6 um short of the other net's straps.
The top's analysis is fed over the five north-south bars of each pad.

At the workload's 239 mW and 0.7 V, each rail carries 342 mA, 9.5 mA for each of its 36 bumps (11.9 mA at 1.25 times peak).
Each slice draws about 68 mA a rail, about 0.13 mA at each of its 532 VSS and 494 VDD landings.

Drop budget
-----------

The static drop limit is 3% at 1.25 times the peak-workload power, from the bumps through both levels.
Since the drops of the two levels add, the limit is shared as 2.5% for the top (bumps to slice pins) and 0.5% for the slice (pins to cells).
At 0.63 V these are 15.75 mV and 3.15 mV.
Static drop is linear in current, so at the workload's own power the limits are 2.5 / 1.25 = 2.0% (12.6 mV) for the top and 0.5 / 1.25 = 0.4% (2.52 mV) for the slice.
The workload's power is 239 mW at the typical corner (Sign-off, both levels), 0.43 A at 0.7 V and 1.25 times peak, or about 11.9 mA for each of the 36 VDD bumps.

A slice's M6 straps are not an ideal supply.
Current enters them only where the top's M7 straps land and flows along M6 to the slice's M5 straps between landings, a drop that grows with the square of the M7 pitch.
The slice's analysis is therefore fed only at those landing points, and the worst of the four placements is taken.
Slice origins are multiples of the 10.8 um M7 pitch, so the landings are the same in all four placements.
The M7 pitch is chosen so that the slice keeps its 0.4% limit on this basis.

SRAM power
----------

The peak workload assumes 4 mW for each SRAM macro read every cycle.
The kit's SRAM views charge 1.345 pJ on each clock edge, 2.69 pJ a cycle or 3.9 mW at 1.45 GHz, so the power analysis adds 0.1 mW to each kit macro.
The generated two-port view gives 4 mW a read cycle by itself.
All 40 macros reading every cycle give at most 160 mW.
Every figure that rests on these views is an estimate.

Verification
============

The testbench is self-checking against the reference model and runs the whole design.
It is written from this specification and Kittiwake-MRE Interface, not from the RTL.
``u_slice0`` is the instance whose power is measured, and the workload run gives the activity for power.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Traffic and checks
     - Prints
   * - workload
     - Two-member nodes with every member passing, so each slice starts a packet every 2 cycles, reads a top table every cycle and emits a copy every cycle. Keys are spread so that no two slices meet on a bank.
     - ``FIGURE copy_rate_pct`` and ``FIGURE table_read_pct``, the lowest slice's copies and table reads per cycle in percent over the steady window (goal 99 or more)
   * - latency
     - Single packets without contention, some with one to three wholly dropped leading nodes, which give ``D``. Then a packet one cycle behind a packet of 1 to 8 copies, whose first copy must follow after max(21, 20 + n) cycles. Then, in 21 rounds on every slice, a 24-node walk, a malformed header 16 cycles later and a one-copy packet a cycle after that, so that a malformed header lands on every context while the walker is busy; the one-copy packet's first copy must come after the same number of cycles in every round.
     - ``FIGURE first_copy_latency``, the largest over packets whose first node holds a passing member (goal 24 or less), and ``FIGURE dropped_node_cycles``, which is ``D``
   * - one_copy
     - One-member flood lists without contention.
     - ``FIGURE start_interval``, the mean cycles between accepted headers of the slowest slice in the steady window, and ``FIGURE contexts`` (the product must be 24 or less)
   * - one_free
     - After one_copy and a core reset, in the same run: ``cp_ready`` held low and ``CONTEXTS`` - 1 headers accepted on every slice, then no header offered. ``hdr_ready`` must stay high in each of 24 cycles, a header offered then must transfer at its first edge, and ``hdr_ready`` must then be low.
     - nothing
   * - walk_rate
     - After one_free and a core reset, in the same run: single packets on lists of two to eight nodes whose passing members number 0 to 4, four fixed lists (among them 3, 1, 1, 2, 1, 4 and lists alternating two and one) and 16 random ones. The copies of each must transfer at consecutive edges but for ``D`` for each wholly dropped node after the first passing member.
     - nothing
   * - walk_writes
     - After walk_rate and a core reset, in the same run: flood-list writes, to a node outside the lists walked, beside walks of a one-node loop with one passing member, walked to the walk bound. First 40 writes during three walks a slice at one copy a cycle, so that each write meets a node read at another node count. Then one walk a slice with the copy link stopped and let on for single cycles, a pair of writes at a time: one cycle let on where the first write arrives, so that a node's next read meets it, and a second where the second arrives, swept together over 17 offsets and the second over three more, from register edges in one phase of ``core_clk``. Each walk must give exactly 512 copies, its last marked, and the counters must agree.
     - nothing
   * - flood_all
     - One flow flooded to all four pipes at once. Checks that request combining keeps each slice's start interval.
     - nothing
   * - random
     - Random traffic at all 13 inner offsets, with drops, empty lists and back-pressure, on three seeds. Checks every copy and that every context comes back.
     - nothing
   * - table_writes
     - Table writes to one slice and to all four during traffic, row rewrites under lookups, and tunnels moved by displacement during traffic. A group move of 10.0.0.1 and 10.67.158.251, which share bank and tag, beside tunnels of another group, checking that every tunnel hits its own entry in every state of the move.
     - nothing
   * - errors
     - Every malformed case, VNI and VTEP misses, lists that loop to the walk bound, and the counters.
     - nothing
   * - core_reset
     - ``core_rst_n`` alone in mid-traffic at several phases of the register handshake, with transfers offered, and an access in the first cycle after the reset ends. A header offered after release must transfer at the fifth edge, not earlier. Resets swept across a counter read's acknowledge with a master that keeps ``cfg_req`` high, checking that ``cfg_rdata`` does not change.
     - nothing
   * - reg_reset
     - ``reg_rst_n`` alone in the same way, and a DISP write whose ``cfg_req`` rises in the cycle in which the reset asserts, which must not be performed.
     - nothing
   * - drain
     - Flood-node reuse by the drain-marker procedure under long back-pressure. Then the only open context of each slice released at delays swept across the marker's arrival, after which DRAINED must return to 1 with no further traffic.
     - nothing

At 20 contexts the workload run gives a copy rate and a table-read rate of 100% (Testbench, coverage and mutants).

The reference model's placement test (``tests/test_model.py``) places 1,024 random tunnels and 2,048 random VNIs by the procedures of Kittiwake-MRE Interface and reports how many fit.
Its results are given in Kittiwake-MRE Interface, section Software procedures.

Short scripts of the project cover what the sign-off command does not.
They run a scan shift simulation through every chain and a four-state simulation in which no control output is unknown after reset.
They also check flat timing across both levels, the SLVT share, grid continuity in every placement, the floorplan and scan rules, and they draw the IR maps at 1.25 times peak.

The sign-off command checks both levels, with the testbench on RTL and netlists, coverage, mutants, equivalence, clock-domain crossings (``crossings``), timing in every mode at both corners, the power grid and static drop (``ir``), and DRC and LVS.
Each run that decides something has a record in ``runs/`` with its stage, WNS, TNS, hold, overflow, DRC count and area.
