=========================
Kittiwake-MRE Integration
=========================

Design
======

``mre_top`` is delivered as a hard block of 625.212 x 312.66 um in ASAP7.
It holds four instances of the hardened ``mre_slice``, ``u_slice0`` to ``u_slice3`` from west to east along its south edge, and the eight banks of the shared tables with their logic in the band above them.
Each slice is 150.012 x 212.22 um and holds eight SRAM macros of its own.
The header and copy links of the four egress pipes leave by the south edge, and the register port, the clocks, the resets and the scan ports by the north edge.
The block routes on M1 to M7, uses M8 and M9 for power alone, and takes its supply from a bump array on M9.
Its ports, registers and behaviour are specified in Kittiwake-MRE Interface, and its design in Kittiwake-MRE Specification.

The top that is handed off is the top of Release 1.3, laid out on the slice of Release 1.3, with its M9 straps restored by a metal-only ECO (see M9 strap ECO), and it is signed off under its own configuration (Release 1.3).

Hand-off views
--------------

``make mre_slice-handoff`` and ``make mre_top-handoff`` build every view of a level into the level's hand-off folder, from the RTL on where nothing is built yet.
The top's target builds the slice's views first, since the top is laid out on them.
``make mre_top_eco1-handoff`` builds the same files for the top after its M9 ECO into that ECO's own hand-off folder, and these are the top's views of Release 1.2.
Each folder holds the files below, where LEVEL is ``mre_slice`` or ``mre_top``.

.. list-table:: Hand-off folder
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``LEVEL.odb``
     - Routed database, in the router's own format.
   * - ``LEVEL.def``
     - The same routed layout as DEF, for tools that cannot read the database.
   * - ``LEVEL.gds``
     - Layout. The top's GDS holds the slices' layout merged in. Neither holds SRAM layout (see Memories).
   * - ``LEVEL.lef``
     - Abstract.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models, one for each corner.
   * - ``LEVEL.v``
     - Final netlist, without tap and filler cells.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the final layout for each corner.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode.
   * - ``LEVEL_scan_chains.tsv``
     - Order of the flip-flops on each of the level's own scan chains.
   * - ``manifest.json``
     - Size and SHA-256 of every other file, the commit the folder was built from, and whether the checkout held uncommitted changes.

The kit's extraction rules describe a single corner, so the three SPEF files hold the same extraction, on which the flow times every corner.
The SDC files are written by the timer after it has read the mode's constraints on the final layout.
They source no other file, and each port budget in them counts from the register clock pin that the constraints chose (see Port budgets).

.. list-table:: Corners
   :header-rows: 1
   :widths: 16 16 16 20 32

   * - Corner
     - Cells
     - Supply
     - Temperature
     - Used for
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - setup
   * - typical
     - TT
     - 0.70 V
     - 25 C
     - power, drop and clock slew
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - hold

Floorplan
=========

.. list-table:: Outlines
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size and place (um)
   * - top die
     - 625.212 x 312.66
   * - top core
     - (0.54, 0.54) to (624.672, 312.12)
   * - slice die
     - 150.012 x 212.22
   * - slice core
     - (2.16, 2.16) to (147.852, 210.06)
   * - south band, under the slices
     - 5.4 high, holding the port buffers of the south pins
   * - north band, over the slices
     - 95.04 high, holding the banks, the crossbars, the register port and the table writer
   * - channel between slices
     - 1.188

.. list-table:: Slice placements
   :header-rows: 1
   :widths: 20 20 30 30

   * - Instance
     - Pipe
     - Origin (um)
     - x range (um)
   * - ``u_slice0``
     - 0
     - (10.8, 5.4)
     - 10.8 to 160.812
   * - ``u_slice1``
     - 1
     - (162, 5.4)
     - 162 to 312.012
   * - ``u_slice2``
     - 2
     - (313.2, 5.4)
     - 313.2 to 463.212
   * - ``u_slice3``
     - 3
     - (464.4, 5.4)
     - 464.4 to 614.412

The slices are placed in R0 only, because a mirrored slice would reverse the order of its south pins.
Their origins lie on multiples of 10.8 um in x and 5.4 um in y.
In x, 10.8 um is the least common multiple of the 5.4 um strap pitch, the 0.054 um site and the 36 and 48 nm tracks of M3 and M5, so every slice strap continues a top strap and every top pin at the x of its slice pin lies on a track.
In y, 5.4 um is both the strap pitch and a multiple of two rows.
The outline and origins come from ``make mre_top-outline``, which derives them from the slice's abstract.
Any other placement needs the top's floorplan, pins and grid to be built again.

The slice's abstract obstructs M1 to M6 over its whole outline, so the top crosses the slices on M7 alone, between its M7 straps.

South edge
----------

Each slice has 1,796 pins on its south edge, 1,154 for its header link and 642 for its copy link.
They run from west to east in the order of the table, each bus from bit 0 upward.
The pins are spread evenly over slots 0.144 um apart on M3 (from x = 0.009 um) and on M5 (from x = 0.060 um) between x = 1.0 and 149.012 um, so they mostly alternate between the two layers.
M5 slots beside a supply strap are left out.
A pin reaches 0.3 um into the die from its edge and is 0.018 um wide on M3 and 0.024 um wide on M5.

.. list-table:: Slice south pins, west to east (pin centres in slice coordinates)
   :header-rows: 1
   :widths: 18 10 8 18 18 14 14

   * - Signal
     - Bits
     - Dir
     - First bit x (um)
     - Last bit x (um)
     - On M3
     - On M5
   * - ``hdr_data``
     - 1024
     - in
     - 1.017
     - 85.257
     - 539
     - 485
   * - ``hdr_meta``
     - 128
     - in
     - 85.308
     - 95.769
     - 69
     - 59
   * - ``hdr_valid``
     - 1
     - in
     - 95.913
     -
     - 1
     - 0
   * - ``hdr_ready``
     - 1
     - out
     - 95.964
     -
     - 0
     - 1
   * - ``cp_hdr``
     - 512
     - out
     - 96.057
     - 138.249
     - 270
     - 242
   * - ``cp_desc``
     - 128
     - out
     - 138.300
     - 148.812
     - 68
     - 60
   * - ``cp_valid``
     - 1
     - out
     - 148.905
     -
     - 1
     - 0
   * - ``cp_ready``
     - 1
     - in
     - 148.956
     -
     - 0
     - 1

The top's south edge carries 4 x 1,796 = 7,184 pins, named ``hdrK_*`` and ``cpK_*`` for pipe K.
Each has the layer and size of the slice pin that it feeds and stands at that pin's x plus the origin x of ``u_sliceK``, so every link runs straight north through the south band.

.. list-table:: Top south pins by pipe (pin centres in top coordinates)
   :header-rows: 1
   :widths: 16 20 32 32

   * - Pipe
     - Instance
     - ``hdrK_data[0]`` x (um)
     - ``cpK_ready`` x (um)
   * - 0
     - ``u_slice0``
     - 11.817
     - 159.756
   * - 1
     - ``u_slice1``
     - 163.017
     - 310.956
   * - 2
     - ``u_slice2``
     - 314.217
     - 462.156
   * - 3
     - ``u_slice3``
     - 465.417
     - 613.356

North edge
----------

The top's north edge carries 160 pins on M5, each 0.024 um wide and reaching from y = 312.36 to 312.66 um.
``core_clk`` stands at the die centre, the register port and ``reg_clk`` west of it, and ``core_rst_n`` and the scan ports east of it.
The pins lie on M5 tracks 0.48 um apart, and a track beside an M5 strap is skipped.
Every bus starts with bit 0 nearest ``core_clk``.

.. list-table:: Top north pins, west to east (pin centres)
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - Signal
     - Bits
     - Dir
     - Clock
     - x (um)
   * - ``cfg_rdata``
     - 32
     - out
     - ``reg_clk``
     - 266.988 (bit 31) to 283.788 (bit 0)
   * - ``cfg_ack``
     - 1
     - out
     - ``reg_clk``
     - 284.268
   * - ``cfg_wdata``
     - 32
     - in
     - ``reg_clk``
     - 284.748 (bit 31) to 301.548 (bit 0)
   * - ``cfg_addr``
     - 16
     - in
     - ``reg_clk``
     - 302.028 (bit 15) to 310.188 (bit 0)
   * - ``cfg_write``
     - 1
     - in
     - ``reg_clk``
     - 310.668
   * - ``cfg_req``
     - 1
     - in
     - ``reg_clk``
     - 311.148
   * - ``reg_rst_n``
     - 1
     - in
     - asynchronous
     - 311.628
   * - ``reg_clk``
     - 1
     - in
     -
     - 312.108
   * - ``core_clk``
     - 1
     - in
     -
     - 312.588
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - 313.068
   * - ``scan_en``
     - 1
     - in
     - static
     - 314.028
   * - ``scan_in``
     - 36
     - in
     - chain's own
     - 314.508 (bit 0) to 333.228 (bit 35)
   * - ``scan_out``
     - 36
     - out
     - chain's own
     - 333.708 (bit 0) to 352.908 (bit 35)

The register port uses a four-phase handshake on ``reg_clk`` (Kittiwake-MRE Interface, section Register port).
Its logic and the ``reg_clk`` tree stand under these pins.
The slice's own north pins, also on M5 alone, carry its lookup links, table link, clock, reset and scan, and are connected inside the top.

Power
=====

Grid
----

Both levels build their grids from the pitches and offsets of ``flow/grid.tcl``, counted from the die origin of the level that builds the grid.

.. list-table:: Supply straps (centres from the die origin of the level)
   :header-rows: 1
   :widths: 10 16 12 10 20 20 12

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - VSS at (um)
     - VDD at (um)
     - Level
   * - M1, M2
     - rails on the row edges
     - 0.018
     - 0.54
     -
     -
     - both
   * - M5
     - north-south
     - 0.12
     - 5.4
     - 0.3 + 5.4k
     - 0.492 + 5.4k
     - both
   * - M6
     - east-west
     - 0.288
     - 5.4
     - 0.513 + 5.4k
     - 0.897 + 5.4k
     - both
   * - M7
     - north-south
     - 0.544
     - 10.8
     - 2.7 + 10.8k
     - 8.1 + 10.8k
     - top
   * - M8
     - east-west
     - 2.0
     - 12.5
     - 3.125 + 12.5k
     - 9.375 + 12.5k
     - top
   * - M9
     - north-south
     - see Bumps
     -
     -
     -
     - top

The slice's M6 straps, 38 of each net from x = 2.16 to 147.852 um, carry its supply.
Its abstract gives them as pins only where the top's M7 straps land (see below), and the rest of each strap is an obstruction.
Its 27 M5 straps of each net lie inside it, and the SRAMs' M4 supply stripes join the M5 straps that cross them.
The top repeats the M5 and M6 pattern over its core, and all 130 M5 and M6 straps of each slice were found continued by top straps in all four placements of the final layouts (``scripts/check_grid_alignment.py``, Release 1.0).

Current enters a slice only where the top's M7 straps land on its M6 straps, through V6 vias at a cut pitch of 0.078 um.
Slice origins are multiples of 10.8 um, so the landings fall at the same slice coordinates in every placement.
They lie at x = 2.7 + 10.8k um on each VSS strap (14 a strap) and at x = 8.1 + 10.8k um on each VDD strap (13 a strap), 532 VSS and 494 VDD landings a slice (Release 1.0).
A slice moved by an odd multiple of 5.4 um would keep its strap continuity but shift its landings by half the M7 pitch, and its drop would have to be analysed again.

Bumps
-----

The top's supply enters through an array of 12 columns by 6 rows of bumps on a 50 um grid, centred on the die.
Column i lies at x = 37.606 + 50i um (i = 0 to 11) and row j at y = 31.33 + 50j um (j = 0 to 5).
The bump at (i, j) is VDD when i + j is even and VSS when it is odd, so the nets alternate in both directions, the south-west bump is VDD, and each net has 36 bumps.
Each bump lands on a 16 x 16 um pad on M9 centred on it.
The pads are the top's supply sources in its drop analysis.
These are the positions of the routed top (Release 1.0).

M9 allows no shape wider than 2 um (rule M9.W.5), so the pads and straps are built from bars 1.8 um wide.
Each pad is five north-south bars crossed by five east-west bars, 3.55 um apart, and the bump contacts its five north-south bars.
Beside every column run three M9 straps of each net at a 3 um pitch, centred 13.5 um west of the column for VDD and 13.5 um east of it for VSS.
The east-west bars of a VDD pad run west over the three VDD straps, and those of a VSS pad run east over the three VSS straps, so each pad joins only its own net.
The grid generator leaves out the middle strap of each group, 1.2 um from its neighbours, draws only the middle one of the VDD group west of the first column, and draws a VSS strap at x = 1.1 um and a VDD strap at x = 621.1 um that no pad reaches. The ECO of Release 1.2 restores the 25 missing straps and removes the two edge straps on the routed database (see M9 strap ECO), so the top that is handed off has three straps of each net beside every column.
M8 straps of 2 um, each net every 12.5 um, cross the M9 straps and carry the current east and west to the M7 straps.

Drop
----

The static drop limit is 3% at 1.25 times the peak-workload power from the bumps to the cells.
It is shared as 2.5% for the top and 0.5% for the slice, which is 2.0% and 0.4% at the workload's own power.
The package and the chip's own grid up to the bumps are outside this budget.
At the workload power, the slice fed only at its M7 landings drops 0.366% on VDD and 0.378% on VSS.
The top fed at its pads, with the slices drawing their current at their landing pins, drops 1.502% on VDD and 1.451% on VSS after the M9 strap ECO, against 1.596% and 1.530% before it (sign-off, Release 1.2 and Release 1.1).
Both meet their limits.
The project's drop maps at 1.25 times peak read 1.97% on VDD and 2.08% on VSS for the ECO's top (2.07% and 2.18% before it) and 0.47% and 0.45% for the slice (``make mre_top_eco1-ir``, Release 1.2).
Their sum bounds the drop from a bump to any slice cell and is 2.44% on VDD and 2.53% on VSS, against 3%.
A clock cell beyond the last M5 strap pair of its row, where the row ends at a macro's halo, draws its current along the rail stub from one side, and one ``BUFx16f`` there read 2.75% in the top's map before it moved.
The flow therefore moves such cells under the row's last strap pair after the tree is built (four cells in Release 1.1), and leaves every other clock cell where the tree builder placed it.
The top's map draws each slice's current evenly from its landing pins, where sign-off joins a slice's pins into one node, so the map's worst lies at ``u_slice0`` on VSS, whose south-west is farthest from a VSS bump, and sign-off's at the VTEP banks.
Run in sign-off's solver with sign-off's sources, M8 and M9 resistances and power, the map reads 1.640% on VDD and 1.524% on VSS at the workload, at the banks.

M9 strap ECO
------------

The grid script asks for three M9 straps of each net beside every bump column, but in the routed top of Release 1.1 the grid generator dropped the middle strap of most groups and drew two straps at the die's edges that no pad reaches (see Bumps).
Every milliampere from the bumps passes through these straps, so since Release 1.2 a metal-only ECO restores them on the top's final database.
The grid script is left as it is, and the ECO is a stage of its own on a copy of the database that the flow builds (``eco/mre_top_eco1.tcl``, ``make mre_top_eco1-final``); on the top of Release 1.3 it adds the same 25 straps and removes the same two.

The stage finds the pads, the M9 straps and the M8 straps in the database by their layer, net and shape.
A pad is the set of 1.8 x 16 um north-south bars of one net around a bump, and its centre gives the bump column.
A strap is a north-south M9 bar, 1.8 um wide and longer than twice a pad, so that the pads' east-west bars, 25.4 um long, are never taken for straps.
For every column and net the stage compares the straps found with the grid plan's three positions, centred 13.5 um west of the column for VDD and 13.5 um east of it for VSS at a 3 um pitch, and adds each strap that is missing.

.. list-table:: Restored and removed M9 straps
   :header-rows: 1
   :widths: 22 78

   * - Shape
     - Rule
   * - restored strap
     - A north-south bar of 1.8 um, centred on the missing position, with the same south and north ends as the other straps of its group. It lies 1.2 um from each neighbour of its group, where the kit's M9 spacing table asks 1.0 um between two bars of 1.0 um or wider that run side by side for 1.8 um or more, and it is no wider than M9's 2 um. The east-west bars of the pads of its own net already run over its position, so it joins those pads, and the nearest shape of the other net is a pad's north-south bar 1.6 um beyond the group's outer strap, as before.
   * - V8 arrays
     - At every crossing of a restored strap with an M8 strap of its own net, the stage places the via array that the nearest strap of the net has on the same M8 strap, at the same place relative to its strap (cuts at the grid's 0.114 um pitch over the 1.8 x 2 um crossing, two cuts or more as the 2 um M8 strap asks). Each restored strap must get as many arrays as the strap already in its group has, 25 in each case, or the stage stops. The arrays of neighbouring straps stand 1.2 um apart, far beyond V8's 0.057 um cut spacing.
   * - edge straps
     - The VSS strap at x = 1.106 um and the VDD strap at x = 621.106 um continue the 50 um pattern beyond the outer columns. The other net's group lies between each of them and the nearest pad of their own net, so no pad can reach them without crossing that group. The stage removes them and their V8 arrays. The M8 straps under them stay and are fed from the straps of the outer columns. An edge strap joined the ends of its net's 25 M8 straps, which are 48 um stubs beyond the outer group, so its removal can raise the drop at the die's west and east edges slightly, and the ECO's drop runs and maps are read there too.

Nothing else changes: every cell, signal wire, signal pin and port, the layers M1 to M8 with the vias V1 to V7, and the pads themselves.
The supply pins of the top's abstract follow its M9 straps, so the hand-off LEF gains the restored straps and loses the two edge straps.
The top's signal wires end at M7, and M9 carries only VDD and VSS, but the extraction rules couple M7 to M9 across M8's gaps, so the ECO's layout is extracted and timed again, and its SPEF and timing models are written from it.
The stage writes its own database, DEF and GDS, and the final report, the GDS merge, the views and the hand-off are built again from it (``make mre_top_eco1-handoff``).
``scripts/check_top_straps.py`` reads the ECO's DEF and passes only when every column has three straps of each net at the plan's positions and every M9 strap is reached by a pad bar of its own net.

The drop budget is unchanged: 2.0% at the workload for each rail of the top.
With the middle straps added to a copy of the Release 1.1 layout, the drop map read 9% less and OpenROAD's analysis with sign-off's settings 6% less, which puts sign-off's 1.596% on VDD and 1.530% on VSS near 1.50% and 1.44%.
The ECO's sign-off configuration (``signoff/mre_top_eco1.toml``) holds each rail at least 5% below the drop of the top it starts from, the flow's top of Release 1.3 (1.621% on VDD and 1.457% on VSS by sign-off's ir), at 1.540% on VDD and 1.384% on VSS; Release 1.2 set it at 1.516% and 1.453% from the top of Release 1.1, besides the top's own limits.
Its frozen comparison holds the layers M1 to M7 and the vias V1 to V7 to the released layout, with no net excepted.
M8 is left out of it, since each V8 array lands on M8 and counts there as a shape of its supply net; the stage draws no M8 shape of its own.

Clocks
======

``core_clk`` has a period of 690 ps and ``reg_clk`` of 4.0 ns, and the two are asynchronous to each other.
In the shift mode both run at 10 ns.
``reg_clk`` drives only the register port near the north pins.

.. list-table:: Insertion delay of the timing models at the clock pin (ps, rising clock tree paths at an input slew of 30 ps)
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Model and clock
     - Corner
     - Shortest path
     - Longest path
     - Mean
   * - slice, ``core_clk``
     - slow
     - 190.2
     - 225.3
     - 207.8
   * - slice, ``core_clk``
     - typical
     - 146.3
     - 178.8
     - 162.6
   * - slice, ``core_clk``
     - fast
     - 121.3
     - 154.5
     - 137.9
   * - top, ``core_clk``
     - slow
     - 362.4
     - 421.4
     - 391.9
   * - top, ``core_clk``
     - typical
     - 262.8
     - 325.9
     - 294.3
   * - top, ``core_clk``
     - fast
     - 201.1
     - 275.9
     - 238.5
   * - top, ``reg_clk``
     - slow
     - 80.8
     - 86.2
     - 83.5
   * - top, ``reg_clk``
     - typical
     - 61.1
     - 65.9
     - 63.5
   * - top, ``reg_clk``
     - fast
     - 48.4
     - 53.0
     - 50.7

The figures are from the models of Release 1.3, the slice's hand-off models and the ECO's top's (``scripts/model_insertion.py``). The slice's tree is shorter than in Release 1.2, whose model read 277.1 ps at the slow corner.

Balancing at the top
--------------------

The top's ``core_clk`` tree reaches the four slice clock pins, the top's registers and the bank clock pins.
The tree builder takes a slice pin as a sink with the insertion delay of the slice's model and balances it against the model's longest clock path, which leaves the slice's registers away from the top's by tens of ps.
``flow/mre_top/slice_clocks.tcl`` therefore balances each slice after the tree is built and again on the routed top with its extracted parasitics.
It takes a slice's registers to see the clock at the pin's arrival plus the slice's mean insertion delay, midway between the model's shortest and longest clock tree paths at the pin's own slew, and brings that to the mean clock arrival of the top's registers at the slow corner.
Each slice pin is driven by a leaf buffer of its own, and the script resizes that buffer and adds, resizes or removes delay cells (``HB2xp67`` to ``HB4xp67`` and ``BUFx2`` to ``BUFx4``, and as resize steps the stronger ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``) ahead of it.
A delay cell at the end of a long wire also drives that wire, so taking it out can move a slice by far more than its own delay (25 ps on ``u_slice0`` of the first routed top of Release 1.3, against 3 ps for a ``BUFx6f`` in its place); where a removal overshoots, each other delay cell in its place is tried as one move.
Where a slice stays late with no delay cell left to remove, a delay cell goes ahead of the head of the top registers' own subtree, which moves every top register later by the same amount, and the slices are balanced again.
On the routed top the script runs in up to two passes, each routed and extracted before the next, and a third pass only measures.
The estimate aims 5 ps after the top's mean on the routed top, since the slices' input links are its tightest paths; after the tree it aims 15 ps earlier, since the routed wires read the slices 5 to 25 ps later against the top's registers than the tree's estimate, and the routed passes can add delay in steps of a few ps.
Read flat, the slices' registers see the clock 3 to 5 ps before the script's estimate on the top of Release 1.1, and 1.5 to 1.6 ps before it on the top of Release 1.3.
The difference lies in the insertion term (``make slice-clock-offset``, on the routed top of Release 1.1): the pin arrival that the script reads, plus the model's mean insertion delay at the pin's slew, gives its estimate to 0.1 ps, while the registers' mean insertion delay, read flat from that pin arrival, is 3.1 to 4.3 ps shorter than the model's.
The model's clock tree paths reach 12.5 to 13.7 ps beyond the latest register and begin 6.8 to 7.9 ps before the earliest, so they end at sinks other than the registers, and the midpoint of the shortest and longest path lies after the registers' mean; which sinks these are was not read.

The routed top of Release 1.3 has one delay cell, a ``BUFx6f_ASAP7_75t_R``, before the leaf buffers of ``u_slice1``, ``u_slice2`` and ``u_slice3`` each, whose instance names start with the slice's name and ``_clock_delay``, and none at the head of the top registers' subtree.

.. list-table:: Mean register arrival of ``core_clk`` read flat, from the top registers' mean (ps; ``make flat-timing``)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Release and corner
     - top's mean
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - spread
   * - 1.0, slow
     - 462.1
     - +9.4
     - +43.4
     - -3.2
     - +4.6
     - 46.5
   * - 1.0, fast
     - 264.1
     - +8.6
     - +12.7
     - -4.0
     - +3.6
     - 16.6
   * - 1.1, slow
     - 491.8
     - +2.2
     - +1.6
     - +1.2
     - +2.4
     - 1.1
   * - 1.1, fast
     - 270.9
     - +12.0
     - +7.5
     - +1.9
     - +10.4
     - 10.1
   * - 1.3, slow
     - 412.6
     - -0.9
     - +2.8
     - +2.5
     - +3.7
     - 4.5
   * - 1.3, fast
     - 230.1
     - +30.7
     - +25.8
     - +25.4
     - +28.5
     - 5.3

Each slice's mean must lie within 10 ps of the top's at the slow corner, and the four within 10 ps of each other, which ``make flat-timing`` checks.
At the fast corner the slices lie later, by up to 30.7 ps on the top of Release 1.3 (12.0 ps in Release 1.1), since the script balances at the slow corner only and the slices' own trees scale differently from the top's wires.

The integrator must keep the following.

- The leaf buffers and delay cells before the slice clock pins and the delay cell at the head of the top registers' subtree stay, and no tool balances the slice pins again against the model's longest path.
- A slice with a new layout brings a new model, and the balancing must be run again with the new mean insertion delay.
- The top was closed on the assumption that the chip's registers at the far end of a link see ``core_clk`` at the same time as the top's own registers, about the top model's mean insertion delay after the clock pin (391.9 ps at the slow corner, Release 1.3), and take no more than the budgets of Port budgets. Chip-level timing with the models checks the links at any clock arrival, but a chip clock far from that point moves slack from one side of a link to the other.
- Paths between the two clocks and from the raw resets are bounded to 690 ps rather than declared false, and the chip's constraints must keep these bounds.

Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 36 34

   * - Reset
     - Clock
     - Reaches
     - Timing
   * - ``core_rst_n``
     - ``core_clk``
     - the top's ``u_core_reset`` and the ``core_rst_n`` pin of every slice, behind which each slice's ``u_reset_sync`` stands
     - 690 ps at most from the pin to each synchronizer, no hold check
   * - ``reg_rst_n``
     - ``reg_clk``
     - the top's ``u_reg_reset``
     - 690 ps at most from the pin to the synchronizer, no hold check

Both resets are active low, asserted asynchronously and released through a synchronizer of their own clock.
A synchronizer is two flip-flops with asynchronous assertion followed by two plain flip-flops.
A reset must be held low for at least two cycles of its clock, and it ends at the fourth rising edge that samples it high, or one edge later if the release meets that edge's recovery window.
``core_rst_n`` reaches the slices unsynchronized, so the top and the four slices can leave a core reset up to one cycle apart.
In the shift mode both resets are held high by case analysis, so the tester must keep them inactive while the chains shift.

Core reset alone
----------------

A reset of ``core_clk`` alone closes the links at once, since ``hdrK_ready`` and ``cpK_valid`` fall without waiting for an edge.
The chip's logic that samples them must therefore be reset with ``core_rst_n`` or tolerate a metastable sample in that cycle.
The reset clears every context, pending lookup, credit, queue and counter, the drain markers and the table writer.
It keeps every table, the stash, the displacement table, the staging words and the core's read data, so software need not load the tables again.
``hdrK_ready`` rises when the reset ends, and the core takes a register request again from the 16th ``core_clk`` edge after the end.
Every packet in flight is lost, and a pipe may have received only some copies of a packet.

Register-port reset alone
-------------------------

A reset of ``reg_clk`` alone lowers ``cfg_ack`` at once and clears the register port's request and acknowledge levels.
Traffic, tables and registers are not affected.

Kittiwake-MRE Interface, section Resets, gives the outcome at the ports of each reset at every phase of a register access.

Scan
====

Every flip-flop is a scan flip-flop (``SDFH``) on a chain of its own clock domain, except the two flip-flops with asynchronous reset in each reset synchronizer.
The 36 chains are the bits of ``scan_in`` and ``scan_out``.
Bits 8K to 8K + 7 are the eight chains of ``u_sliceK``, in the order of the slice's own ``scan_in`` bits, and bits 32 to 35 are the top's own chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 18 26 14 18 24

   * - Bits
     - Chain
     - Clock
     - Flip-flops
     - ``scan_out`` inverted
   * - 8K, 8K + 1, 8K + 2
     - ``u_sliceK`` chains 0, 1, 2
     - ``core_clk``
     - 1,606 each
     - no
   * - 8K + 3
     - ``u_sliceK`` chain 3
     - ``core_clk``
     - 1,607
     - yes
   * - 8K + 4, 8K + 5, 8K + 6
     - ``u_sliceK`` chains 4, 5, 6
     - ``core_clk``
     - 1,606 each
     - no
   * - 8K + 7
     - ``u_sliceK`` chain 7
     - ``core_clk``
     - 1,607
     - yes
   * - 32
     - top chain 0
     - ``reg_clk``
     - 87
     - yes
   * - 33
     - top chain 1
     - ``core_clk``
     - 1,599
     - yes
   * - 34
     - top chain 2
     - ``core_clk``
     - 1,599
     - yes
   * - 35
     - top chain 3
     - ``core_clk``
     - 1,600
     - no

The lengths are counted from the scan chain files of the final layouts of Release 1.0, 56,285 flip-flops in all.
``SDFH`` has only an inverting output, so every flip-flop inverts the shifted bit, and a chain of odd length returns the complement of what was shifted in.
The chains were stitched by place after global placement, and ``LEVEL_scan_chains.tsv`` gives each chain's flip-flops from position 0, the one nearest ``scan_in``.
Each chain has a buffer at its ``scan_in`` and ``scan_out`` pins.

``scan_en`` is a static input, 0 in the ``func`` mode and 1 in the ``shift`` mode.
It drives the scan enable of every scan flip-flop and the test enable of every clock gate, so every gated clock runs while it is 1.
The layout timed ``scan_en`` as a multicycle path of 14 ``core_clk`` periods, one 10 ns shift cycle, so the tester must switch it at least that long before the next clock edge.

Port budgets
============

A budget is the delay outside the block, given as the maximum input or output delay of the port.
It counts from the clock's arrival at the level's register clock pin nearest the mean clock arrival, which the SDC names as its reference pin.
Minimum delays are 0 at both levels.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Minimum
   * - ``hdrK_valid``, ``hdrK_data``, ``hdrK_meta``, ``cpK_ready`` (in), ``hdrK_ready``, ``cpK_valid``, ``cpK_hdr``, ``cpK_desc`` (out)
     - ``core_clk``
     - 275 ps
     - 275 ps
     - 0
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` (in), ``cfg_ack``, ``cfg_rdata`` (out)
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
     - 0
   * - ``scan_in`` and ``scan_out``, bits 0 to 31 and 33 to 35
     - ``core_clk``
     - 69 ps
     - 3.0 ns
     - 0
   * - ``scan_in[32]``, ``scan_out[32]``
     - ``reg_clk``
     - 69 ps
     - 3.0 ns
     - 0
   * - ``scan_en``
     - ``core_clk``
     - 69 ps
     - held at 1
     - 0
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - 690 ps maximum delay
     - held at 1
     - no hold check

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Minimum
   * - ``hdr_*``, ``cp_*``
     - ``core_clk``
     - 290 ps
     - 290 ps
     - 0
   * - ``vtep_*``, ``seg_*``, ``tbl_*``
     - ``core_clk``
     - 276 ps
     - 4.0 ns
     - 0
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 276 ps
     - 4.0 ns
     - 0
   * - ``scan_en``
     - ``core_clk``
     - 276 ps
     - held at 1
     - 0
   * - ``core_rst_n``
     - none
     - 690 ps maximum delay
     - held at 1
     - no hold check

The slice's south budget is the top's 275 ps and 15 ps for the top's port buffer and its straight wire to the slice.
Its north links are registered on both sides, and each side takes 40% of the period.
To cover the clock variation between the levels, the slice's layout was closed to south budgets 70 ps larger (100 ps on ``cp_ready``, which reaches the copy queue's clock gates) and minimum delays 20 ps earlier, and to north budgets 20 ps larger.
Sign-off holds it to the figures of the table.

Both levels' constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 4 fF.
Timing with the models uses the chip's own drivers and loads, so these only set the conditions under which each level was closed.

Port buffers
------------

The top's ports are buffered by ``BUFx4_ASAP7_75t_R`` cells, 7,313 of them in the routed top for its 7,344 ports (Release 1.0).
The flow keeps them from being resized or removed.
Every link, register-port and reset pin has one, and the two clock pins, ``scan_en`` and 28 of the scan pins have none.
Each south port buffer stands in the south band directly under its pin.
The slice's constraints assume a ``BUFx4_ASAP7_75t_R`` before each of its south inputs, so these buffers must not be removed, resized or moved.
In the routed top of Release 1.0, no delay cell follows the port buffer of any input.
A single input, ``hdr2_meta[28]``, has a cell between its port buffer and the slice pin, a ``BUFx12f_ASAP7_75t_SL`` placed by timing repair.
On the copy outputs, hold repair placed delay cells (``HB1xp67_ASAP7_75t_R`` and ``HB2xp67_ASAP7_75t_R``) between the slice pin and the port buffer, 784 cells on 403 outputs of pipe 2, 114 on 65 outputs of pipe 3, one on one output of pipe 0, and none on pipe 1.
Every slice port other than ``core_clk`` has a cell of its own, and the slice's port nets are not changed after placement.
In the slice of Release 1.0, 2,116 of these 2,254 cells are delay cells (``HB1xp67`` and ``HB2xp67``) and the rest are buffers.

Flat timing
-----------

Read flat with the four slice netlists and their parasitics, every path meets its limits in both modes (``make mre_top_eco1-flat-timing``, Release 1.3).
In ``func`` the setup slack is +29.0 ps at the slow corner and the hold slack +6.1 ps at the fast corner.
The worst setup path runs from a VTEP request register of ``u_slice3`` into the displacement stage's valid register, and the worst link input is a header input into ``u_slice0`` with +39.9 ps.
The top's own layout flow, with the slice's models, reads that link input at +61.8 ps, +1.8 ps with its 60 ps link margin.
The flat reading is tighter because its link budget also counts from the mean arrival over the slices' registers, and the slices' clock paths take the derates.
A chip-level analysis with the models must therefore keep about 50 ps of margin on the header and copy links into the slices, as the top's layout flow does with 60 ps.

Timing models and abstract
==========================

Timing models
-------------

Each model is written in a separate run of the timer for its corner, from the level's constraints at the functional periods with ``scan_en`` left free, so one model serves both modes.
The models leave out the following.

- Derates. The constraints are read without ``set_timing_derate``, because the level above applies its own derates to the model's arcs.
- Port drivers. The constraints are read without ``set_driving_cell``, which would otherwise be counted into every input arc.
- Exceptions with ``-through`` or ``-to``. The arcs that such an exception would relax are timed as single-cycle paths, which errs on the tight side.
- Power. The models hold no leakage or internal power. The project's figures are 47.857 mW for a slice at peak workload (Slice, first power and drop analysis) and 239.1 mW for the top at the workload (Sign-off, both levels).
- Inputs that no logic reads. In each slice model, and for every pipe in the top's, 225 header inputs have no arc (``hdr_data`` bytes 0 to 11, 15, 19, 38, 39 and 43, nine bits of bytes 24 and 42, and ``hdr_meta[127:48]``). The slice model also has none on ``vtep_rsp_data[0]`` and ``vtep_rsp_data[32]``, the reserved bits of the two VTEP entries.
- Corner data of the SRAMs. The slow and fast models are built with the kit's typical-only SRAM views and the generated two-port view, so the SRAM arcs inside them are typical figures (see Memories).

Abstract
--------

The abstracts carry the outline, the pins and one obstruction over the whole outline on every layer the level uses, M1 to M6 for the slice and M1 to M9 for the top.
They leave out the following.

- Routing room. Nothing may be routed over the top, and only M7 and above over a slice.
- Antenna figures. ASAP7 has no antenna rules.
- Where current can enter. The slice's supply pins are its M6 straps at the top's M7 landings only, 532 VSS and 494 VDD pins 0.544 um wide, so an analysis of the top that draws a slice's current at its pins draws it where the top's grid delivers it. The top's supply pins hold every shape of its grid, from the M1 rails to the M9 pads.
- The SRAMs' own shapes, of which no layout exists (see Memories).

Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 22 10 12 18 38

   * - Macro
     - Level
     - Count
     - Size (um)
     - Views
   * - ``fakeram_256x128``
     - slice
     - 6 a slice
     - 16.72 x 84.0
     - kit's LEF and typical Liberty
   * - ``ram_1r1w_64x256``
     - slice
     - 2 a slice
     - 33.25 x 46.8
     - generated LEF, Liberty and model (``views/``)
   * - ``fakeram_256x64``
     - top
     - 4
     - 16.72 x 42.0
     - kit's LEF and typical Liberty
   * - ``fakeram7_64x256``
     - top
     - 4
     - 33.25 x 46.8
     - kit's LEF and typical Liberty

The block holds 40 macros, 32 in the slices and 8 at the top.
Their pins lie on one edge on M4, and their M4 supply stripes join the M5 straps over them.

The kit's SRAM Liberty views describe the typical corner alone (TT, 0.70 V, 25 C).
Both levels time their slow and fast corners with these views, derated by 10% where the cells take 5%.
The header buffer's two-port macro, ``ram_1r1w_64x256``, has no view in the kit.
``scripts/make_ram_views.py`` generates its LEF, Liberty and model from the figures of ``fakeram7_64x256``, with the same size and pin layer, a write port and a read port, and an access energy set to draw 4 mW at a read every cycle.
The kit's views charge 1.345 pJ on each clock edge, so the power analyses add 0.1 mW to each kit macro.
Every timing, power and drop figure that rests on these views is an estimate, and the models of both levels carry the same limitation.

The kit ships no SRAM layout, so the GDS of neither level holds any, and the 40 macro outlines are empty apart from the wires and straps of the level that pass over them.
DRC therefore sees none of the macros' own metal, and spacing between that metal and the routing and straps beside and above each macro is unchecked.
LVS compares each SRAM as a black box at its pins, so nothing checks the connectivity inside a macro, and its supply is traced only to the pins that its LEF declares.
The generated two-port macro has no layout at all, and a real one must match its LEF in size, pin positions and obstructions.
DRC and LVS must be run again at chip level once the SRAM layouts are merged.
