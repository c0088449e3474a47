=======================
Kittiwake-MRE Interface
=======================

Overview
========

``mre_top`` has four header links and four copy links on its south edge, one pair for each egress pipe, and a register port on its north edge.
Each pair connects straight to one instance of ``mre_slice`` without a top register.
A slice accepts one tunneled header a cycle and emits one copy a cycle for each flood-list member that passes the filter.
Software loads every table through the register port.

Byte i of the header window is ``hdr_data[8*i +: 8]``, and byte 0 is the first on the wire.
Byte j of an inner header is ``cp_hdr[8*j +: 8]``.
Multi-byte packet fields are big-endian, with the lower byte index the more significant byte.
Every port is sampled and driven on the rising edge of its clock.
A transfer on a valid/ready link happens at a rising ``core_clk`` edge at which valid and ready are both high.

Ports
=====

Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 8 36

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Use
   * - ``hdrK_valid``
     - 1
     - in
     - ``core_clk``
     - south
     - header offered on pipe K (K = 0 to 3)
   * - ``hdrK_ready``
     - 1
     - out
     - ``core_clk``
     - south
     - slice K can take a header
   * - ``hdrK_data``
     - 1024
     - in
     - ``core_clk``
     - south
     - 128-byte header window
   * - ``hdrK_meta``
     - 128
     - in
     - ``core_clk``
     - south
     - metadata, bits 47:0 are carried to the copies
   * - ``cpK_valid``
     - 1
     - out
     - ``core_clk``
     - south
     - copy offered on pipe K
   * - ``cpK_ready``
     - 1
     - in
     - ``core_clk``
     - south
     - pipe K can take a copy
   * - ``cpK_hdr``
     - 512
     - out
     - ``core_clk``
     - south
     - 64-byte inner header
   * - ``cpK_desc``
     - 128
     - out
     - ``core_clk``
     - south
     - copy descriptor
   * - ``cfg_req``
     - 1
     - in
     - ``reg_clk``
     - north
     - register access request
   * - ``cfg_write``
     - 1
     - in
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``cfg_addr``
     - 16
     - in
     - ``reg_clk``
     - north
     - word address
   * - ``cfg_wdata``
     - 32
     - in
     - ``reg_clk``
     - north
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - ``reg_clk``
     - north
     - access done
   * - ``cfg_rdata``
     - 32
     - out
     - ``reg_clk``
     - north
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``core_clk``
     - 1
     - in
     -
     - north
     - 690 ps
   * - ``reg_clk``
     - 1
     - in
     -
     - north
     - 4.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - reset of the ``core_clk`` logic, active low
   * - ``reg_rst_n``
     - 1
     - in
     - asynchronous
     - north
     - reset of the ``reg_clk`` logic, active low
   * - ``scan_en``
     - 1
     - in
     - static
     - north
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - 36
     - in
     - chain's own
     - north
     - bits 8K+7 to 8K feed slice K, bits 35 to 32 the top's own chains
   * - ``scan_out``
     - 36
     - out
     - chain's own
     - north
     - same order as ``scan_in``, driven 0 in the RTL

The south edge carries 4 x 1,796 = 7,184 signal pins.
From west to east, for each pipe in turn, they are ``hdrK_data``, ``hdrK_meta``, ``hdrK_valid``, ``hdrK_ready``, ``cpK_hdr``, ``cpK_desc``, ``cpK_valid`` and ``cpK_ready``.
The header and copy links have an input and output delay of 275 ps to ``core_clk``, and the register port 2.0 ns to ``reg_clk``.

Slice
-----

A slice has the same links without the pipe number, in the same order on its south edge.
Every other port is on its north edge.
All slice ports except the clock, the reset and the scan pins are on ``core_clk`` and are registered on both sides of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Use
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``hdr_meta``
     - 1, 1, 1024, 128
     - in, out, in, in
     - header link (south)
   * - ``cp_valid``, ``cp_ready``, ``cp_hdr``, ``cp_desc``
     - 1, 1, 512, 128
     - out, in, out, out
     - copy link (south)
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     - clock and raw reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - scan, ``scan_out`` driven 0 in the RTL
   * - ``vtep_req_valid``
     - 1
     - out
     - VTEP request, one cycle
   * - ``vtep_req_bank``
     - 2
     - out
     - bank, hash bits 1:0
   * - ``vtep_req_row``
     - 8
     - out
     - row before displacement, hash bits 9:2
   * - ``vtep_req_sel``
     - 7
     - out
     - displacement select, hash bits 16:10
   * - ``vtep_req_ctx``
     - 5
     - out
     - context number
   * - ``vtep_rsp_valid``, ``vtep_rsp_ctx``, ``vtep_rsp_data``
     - 1, 5, 64
     - in
     - VTEP response, the whole 64-bit row
   * - ``seg_req_valid``, ``seg_req_index``, ``seg_req_ctx``
     - 1, 8, 5
     - out
     - segment request
   * - ``seg_rsp_valid``, ``seg_rsp_ctx``, ``seg_rsp_data``
     - 1, 5, 152
     - in
     - segment response, entry bits 151:0
   * - ``tbl_valid``, ``tbl_op``, ``tbl_addr``, ``tbl_data``
     - 1, 2, 10, 128
     - in
     - table command from the top, one cycle
   * - ``tbl_done``
     - 1
     - out
     - command done, one cycle
   * - ``tbl_rdata``
     - 32
     - out
     - counter value, valid with ``tbl_done``
   * - ``tbl_drained``
     - 1
     - out
     - drain status, a level

Header and copy links
=====================

``hdr_ready`` is high while a context is free and the slice is out of reset, and it does not depend on ``hdr_valid``.
The slice places no rule on ``hdr_valid``, which may fall without a transfer.
``hdr_data`` and ``hdr_meta`` are taken only at a transfer and may change at any other edge.
``hdr_ready`` may also be low for a cycle while a VNI bucket is written.

Once ``cp_valid`` is high, it stays high and ``cp_hdr`` and ``cp_desc`` stay unchanged until the copy transfers.
The only exception is a core reset, which withdraws the copy.
``hdr_ready`` and ``cp_valid`` fall asynchronously when ``core_rst_n`` asserts.
The egress logic that samples them must be reset with ``core_rst_n`` or must tolerate a metastable sample in that cycle.
A slice emits at most one copy a cycle.
Copies leave each slice in the order in which the headers were accepted, and within a packet in list order (node after node, members 0 to 3 in each node).
Copies of different slices have no order between them.

Header parsing
==============

The slice checks the outer headers in the 128-byte window as follows.

1. The Ethernet type is at bytes 12 and 13. A type of 0x8100 or 0x88A8 is a VLAN tag of 4 bytes, and the next type follows it. At most two tags are allowed. The outer Ethernet header is L = 14 + 4 x tags bytes long.
2. The type after the tags must be 0x0800.
3. IPv4 starts at byte L. The version (high nibble of byte L) must be 4, the header length IHL (low nibble) at least 5, the MF flag (bit 0x20 of byte L+6) 0, the 13-bit fragment offset (low 5 bits of byte L+6 and byte L+7) 0, and the protocol (byte L+9) 17. The outer source address is bytes L+12 to L+15. The checksum, length and TTL are not checked.
4. UDP starts at U = L + 4 x IHL. The destination port (bytes U+2 and U+3) must be 4789.
5. VXLAN starts at V = U + 8. The I flag (bit 0x08 of byte V) must be set. The other flags and the reserved bytes are ignored. The VNI is bytes V+4 to V+6.

The inner header starts at O = L + 4 x IHL + 16, one of the 13 values 50, 54 to 98.
Byte j of the copy's inner header is window byte O + j when O + j < 128, and 0 otherwise.
The number of valid bytes is min(64, 128 - O), from 30 to 64.

.. list-table:: Malformed headers
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Example
   * - A type after two tags is a tag type
     - three stacked 0x8100 tags
   * - Type not 0x0800 after the tags
     - 0x86DD (IPv6)
   * - IPv4 version not 4
     - byte L = 0x65
   * - IHL below 5
     - byte L = 0x44
   * - MF flag set
     - byte L+6 = 0x20
   * - Fragment offset not 0
     - bytes L+6, L+7 = 0x00, 0x01
   * - Protocol not 17
     - 6 (TCP)
   * - UDP destination port not 4789
     - 8472
   * - VXLAN I flag clear
     - byte V = 0x00

A malformed header is counted, takes a context, makes no lookup and no copy, and its context retires in order behind the packets accepted before it.

Hashes
======

VNI bucket hash
---------------

Way w (0 to 3) of the VNI table is indexed by an 8-bit bucket.
Bit i of the bucket is the parity of the 24-bit VNI ANDed with mask M[w][i].

.. list-table:: Masks (hex)
   :header-rows: 1
   :widths: 8 11 11 11 11 12 12 12 12

   * - Way
     - i = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - be98f8
     - 9439a8
     - 89cb78
     - 34916b
     - 282187
     - 0f7f6b
     - aeb5da
     - aef350
   * - 1
     - 5097f2
     - 74d485
     - 6cda17
     - e77980
     - 36e20b
     - 8f31b0
     - 9f3dec
     - 7c7bdd
   * - 2
     - fb1c1e
     - 62e5e2
     - 08802d
     - ab04cb
     - 7ccf92
     - 50dbf5
     - e45c22
     - 6012d2
   * - 3
     - 7170af
     - fb0c3d
     - ee25e3
     - 17108a
     - cf59a9
     - b89ed4
     - 2ae9c5
     - 5b134c

Over GF(2) each way has rank 8, any two ways rank 16 and all four rank 24, so the four buckets of a VNI are independent.
The masks are the low 24 bits of 32 successive values of the xorshift32 generator (t ^= t << 13, t ^= t >> 17, t ^= t << 5) seeded with 0x4D524501, in the order of the table.

VTEP hash
---------

The 32-bit outer source address s is hashed by one invertible xorshift step, with 32-bit wrap.

   t = s ^ (s << 13), t = t ^ (t >> 17), H = t ^ (t << 5)

The fields of H are the bank H[1:0], the row H[9:2], the tag H[31:10] (22 bits) and the select H[16:10] (7 bits).
The top replaces the row by row ^ DISP[select], where DISP is the 128-entry displacement table.
The bank is never displaced.
Because the hash is invertible and the select is part of the tag, the bank, the row before displacement and the tag identify the source address exactly.
A tag compare on the displaced row is therefore exact while every entry of the row was written under the displacement in force.
The hash is linear over GF(2), so every address shares its bank and tag with 255 others, which differ from it only in the row.
The smallest XOR difference between two such addresses is 0x439EFA, so no two addresses of one aligned /10 share bank and tag, but addresses spread over a /8 can (10.0.0.1 and 10.67.158.251 are in bank 1 with tag 0x128121, in rows 0x48 and 0x25).
During a group move such a pair can meet in one row, which step 3 of Inserting a tunnel prevents.

Tables
======

SRAM contents, the stash, the displacement table and the staging words have no reset.
They are undefined at power-up and are kept through both resets, so software must write every row that it relies on before traffic (see Initialisation).
Tables cannot be read back, so software keeps its own copy of every row and writes whole rows.

VNI table
---------

Each slice has four ways of 256 buckets.
A bucket row is {entry1[127:64], entry0[63:0]}.
The stash holds 8 more entries of the same format.

.. list-table:: VNI entry, 64 bits
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63
     - valid
     - entry in use
   * - 62:39
     - vni
     - 24-bit VNI
   * - 38:23
     - bd
     - bridge domain
   * - 22:14
     - head
     - first node of the flood list
   * - 13
     - list
     - 1 when the list has a first node, 0 for an empty list
   * - 12:0
     - reserved
     - written 0

Flood list
----------

Each slice has 512 nodes.
Even nodes are in one macro and odd nodes in the other, at row node >> 1.
Member k (k = 0 to 3) of a node is node[29k + 28 : 29k].

.. list-table:: Flood node, 128 bits
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 115:0
     - members
     - four 29-bit members, member 0 in the low bits
   * - 124:116
     - next
     - next node
   * - 125
     - last
     - 1 when the node has no next
   * - 127:126
     - reserved
     - written 0

.. list-table:: Member, 29 bits
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 28
     - valid
     - member in use
   * - 27
     - multihomed
     - the port's segment is multihomed, so DF state applies
   * - 26:21
     - port
     - local port, 0 to 63
   * - 20:0
     - nexthop
     - carried to the descriptor

VTEP table
----------

The top has four banks of 256 rows.
A row is {entry1[63:32], entry0[31:0]}.

.. list-table:: VTEP entry, 32 bits
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - entry in use
   * - 30:9
     - tag
     - H[31:10] of the source address
   * - 8:1
     - segment
     - segment index of the source VTEP
   * - 0
     - reserved
     - written 0

Segment table
-------------

The top has four banks of 64 rows of 256 bits.
Segment s is in bank s[1:0] at row s[7:2].
Only bits 151:0 are used and sent to the slices, and bits 255:152 are written 0.

.. list-table:: Segment entry
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - local_ports
     - split-horizon set, the local ports on a segment shared with the source
   * - 127:64
     - df_ports
     - ports whose segment elects this switch designated forwarder
   * - 151:128
     - sh_label
     - split-horizon label, carried to the descriptor

Displacement table
------------------

The displacement table has 128 entries of 8 bits at the top, DISP_0 to DISP_127.
Entry i is XORed into the row of every lookup whose select is i.
The tunnels that share a select form a group, and software moves a group by changing its entry.

Lookups and filter
==================

The VNI lookup compares all eight entries of the VNI's four buckets and the eight stash entries.
An entry matches when it is valid and its vni is equal.
A table match wins over a stash match, and among table matches the lowest way wins, and within a way entry 0.
With no match the packet is a VNI miss, which is counted and makes no copy.
The VTEP and segment lookups of a VNI miss still take place, and its context retires once they have returned.
A match whose list bit is 0 makes no copy either.

The VTEP lookup reads the displaced row of the bank and compares both entries.
An entry hits when it is valid and its tag equals H[31:10], and entry 0 wins if both hit.
A miss is counted and uses segment 0.
Software keeps segment 0 as the entry for sources that share no segment.
The segment lookup reads the segment of the hit entry, or segment 0 on a miss.

A member passes when

   valid and not local_ports[port] and (not multihomed or df_ports[port])

An invalid member is skipped without being counted.
A valid member in the split-horizon set is counted as a split-horizon drop.
A valid member outside that set that is multihomed and not in df_ports is counted as a non-DF drop.

Walk and copies
===============

The walk starts at the head node and emits the passing members of each node.
It stops after a node whose last bit is 1, or after the 512th node read.
If the 512th node's last bit is 0, one walk-bound event is counted.
The members of the 512th node are still emitted.

.. list-table:: Copy descriptor, ``cp_desc``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 20:0
     - nexthop
     - from the member
   * - 26:21
     - port
     - from the member
   * - 27
     - multihomed
     - from the member
   * - 28
     - last
     - see below
   * - 29
     - vtep_hit
     - 1 when the VTEP lookup hit
   * - 36:30
     - valid_bytes
     - valid bytes of ``cp_hdr``, 30 to 64
   * - 52:37
     - bd
     - bridge domain from the VNI entry
   * - 76:53
     - sh_label
     - from the segment entry
   * - 79:77
     - 0
     -
   * - 127:80
     - meta
     - ``hdr_meta[47:0]`` of the packet

The last bit is 1 exactly when the member is the last passing member of its node and that node ends the walk (its last bit is 1, or it is the 512th node).
A packet whose remaining nodes are all wholly dropped ends with a copy whose last bit is 0, and then no copy of the packet has it set.
The egress pipeline must treat the bit as a hint.

Counters
========

Each slice has eight 32-bit counters.
They wrap, are cleared by a core reset and are read as COUNTk_c.
A counter includes a header or copy transfer from the third cycle after it, and every event of a packet once the packet has retired.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - c
     - Counter
     - Counts
   * - 0
     - headers accepted
     - every header transfer, malformed ones too
   * - 1
     - malformed
     - headers failing a parsing check
   * - 2
     - VNI misses
     - well-formed headers whose VNI matches no entry
   * - 3
     - VTEP misses
     - VTEP lookups without a hit
   * - 4
     - copies
     - copy transfers
   * - 5
     - split-horizon drops
     - members dropped by the split-horizon set
   * - 6
     - non-DF drops
     - members dropped by DF state
   * - 7
     - walk-bound events
     - walks stopped at 512 nodes with the last bit 0

Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Phase
     - Master
     - Block
   * - 1
     - Drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. Holds them stable until ``cfg_ack`` rises.
     - Takes the operands at the first ``reg_clk`` edge that sees ``cfg_req`` high while it is idle.
   * - 2
     - Waits.
     - Performs the access in ``core_clk`` and raises ``cfg_ack``, with ``cfg_rdata`` valid after a read. At that edge it lowers its request level to the core, whatever ``cfg_req`` does.
   * - 3
     - Lowers ``cfg_req``.
     - Lowers ``cfg_ack`` at the first edge that sees ``cfg_req`` low. ``cfg_rdata`` keeps its value.
   * - 4
     - May raise ``cfg_req`` for the next access once ``cfg_ack`` is low.
     - Becomes idle once the core has also withdrawn its acknowledge, and takes the next request then.

The ``cfg_*`` inputs are synchronous to ``reg_clk`` within their 2.0 ns input delay, and ``cfg_req`` is sampled without a synchronizer.
The request and the acknowledge cross between the clocks through two-flop synchronizers, and only the operands held at phase 1 cross to the core.
The time to ``cfg_ack`` is not fixed, and the master must wait for it.
It is bounded because table writes take priority over lookups at every table.
After a write, ``cfg_rdata`` has no meaning.
If the request level falls while the core is still performing the access, as after a reset of ``reg_clk``, the core completes the access without an acknowledge and takes the next request only afterwards.
A new request is therefore never answered with the acknowledge of an older access, however long that access takes.

Register map
------------

``cfg_addr`` is a word address.
Unmapped addresses read 0 and ignore writes, a write to a read-only register is ignored, and a write-only register reads 0.
Bits that a register does not define read 0 and are ignored on a write.
Every access is acknowledged.
No register clears on a read, and a repeated write or commit writes the same value, so every access may be performed twice without harm.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x4D524501
     - design identifier
   * - 0x0001
     - CONTEXTS
     - RO
     - 20
     - contexts per slice, ``CONTEXTS``
   * - 0x0002
     - DRAINED
     - RO
     - 0x0000000F (core)
     - bit k is ``tbl_drained`` of slice k
   * - 0x0003
     - MARKER
     - WO
     -
     - bit k = 1 sets the drain marker in slice k
   * - 0x0008 to 0x000F
     - STAGE0 to STAGE7
     - RW
     - none
     - staging words
   * - 0x0010
     - COMMIT
     - WO
     -
     - writes the staged row, see below
   * - 0x0100 + 16k + c
     - COUNTk_c
     - RO
     - 0 (core)
     - counter c (0 to 7) of slice k (0 to 3)
   * - 0x0200 + i
     - DISP_i
     - RW
     - none
     - bits 7:0, displacement i (0 to 127)

Reset values marked core are set by a core reset, and a reset of ``reg_clk`` changes no register.

Staging and commit
------------------

A row is {STAGE7, ..., STAGE0}, and word w is row[32w + 31 : 32w].
Software writes the staging words in any order and then writes COMMIT.
The commit writes the row as staged at that moment and leaves the staging words unchanged, so rows that share words need only the changed words rewritten.
It is acknowledged after the row is written in every target, so a lookup issued after the acknowledge sees the new row.

.. list-table:: COMMIT fields
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - row
     - row within the table, bits above the table's row width are ignored
   * - 19:16
     - table
     - table code
   * - 22:20
     - target
     - 0 to 3 one slice, 4 all four slices, for slice tables only
   * - 31:23
     -
     - ignored

.. list-table:: Table codes
   :header-rows: 1
   :widths: 10 18 36 18 18

   * - Code
     - Table
     - Row
     - Staged bits
     - Target
   * - 0
     - VNI bucket
     - {way[1:0], bucket[7:0]}
     - 127:0
     - slices
   * - 1
     - VNI stash
     - entry, 0 to 7
     - 63:0
     - slices
   * - 2
     - flood node
     - node, 0 to 511
     - 127:0
     - slices
   * - 3
     - VTEP row
     - bank in row[1:0], stored bank row in row[9:2]
     - 63:0
     - top
   * - 4
     - segment
     - segment index, 0 to 255
     - 255:0
     - top

A VTEP commit names the stored row, and no displacement is applied to it, so software computes H[9:2] ^ DISP[select] itself.
Other table codes, and targets 5 to 7 for a slice table, write nothing and are acknowledged.

Initialisation
--------------

Before the first header is offered, software writes every VNI bucket and all 8 stash entries in every slice, all 1,024 VTEP rows and all 128 displacements.
It also writes segment 0, every segment that a VTEP entry names, and every flood node that a list reaches.
Entries not in use are written with their valid bit 0.
The displacement table must be written in full before VTEP lookups begin, because every lookup is displaced and an unwritten entry sends it to an undefined row.

Slice links
===========

Lookup links
------------

A request is one cycle of ``vtep_req_valid`` or ``seg_req_valid`` with its fields, and a response one cycle of ``vtep_rsp_valid`` or ``seg_rsp_valid``.
Neither has a ready signal.
A slice holds 8 credits on each link, which equal the slots of its response buffer.
It sends a request only with a credit and gets the credit back once it has consumed the response, so the top accepts every request and never holds a response back.
A packet makes at most one VTEP request and, after its response, one segment request, so the context number names the request.
Responses to requests that went to different banks can return in any order.

Without contention a segment round trip is 5 cycles.
A request registered in the slice at edge n reaches the top's input register at n+1, the bank read at n+2, the bank output register at n+3, the crossbar return register at n+4 and the slice's input register at n+5.
A VTEP round trip is 6 cycles, because the top registers a VTEP request once more, at n+1, before the displacement table is read and the displaced row reaches the crossbar's input register at n+2.

Table link
----------

The top sends a command as one cycle of ``tbl_valid`` and sends no other command to that slice until the slice answers with one cycle of ``tbl_done``.
A command to all four slices is sent to each in the same cycle and is done when all four have answered.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - tbl_op
     - tbl_addr
     - Command
   * - 0
     - {way[1:0], bucket[7:0]}
     - write the VNI bucket with ``tbl_data``
   * - 1
     - [2:0] stash entry
     - write the stash entry with ``tbl_data[63:0]``
   * - 2
     - [8:0] node
     - write the flood node with ``tbl_data``
   * - 3
     - [9] = 1
     - set the drain marker
   * - 3
     - [9] = 0, [2:0] counter
     - read the counter, returned on ``tbl_rdata`` with ``tbl_done``

``tbl_drained`` is 1 when no context that was open when the last marker was set is still open.
It is 1 after a core reset, and falls with the ``tbl_done`` of a marker if any context is open.
Contexts retire in order, so a new marker replaces an older one.
A context that retires in the cycle in which the marker is set counts as retired before it, and a header that transfers at the edge that ends that cycle counts as accepted after it.
A context retires in the cycle after its last copy transfers, so the bit follows the copy link.

Software procedures
===================

Changing entries
----------------

A row is written whole in one cycle, so a lookup sees either the whole old row or the whole new row.
Rows written by separate commits change at separate times, and a packet in flight can see any mix of them.
To move an entry, software writes it into its new place first and clears the old place afterwards.
A lookup then finds the entry throughout, and while both places hold it they hold the same data.
A new flood list is written before the VNI entry that points to it.

Inserting a VNI
---------------

1. Compute the four buckets of the VNI and write the entry into a free place among their eight entries.
2. If none is free, relocate. Search for an entry of those buckets that has a free place in one of its own other three buckets (searching further along such moves where needed), move it there, and write the new entry into the place it left.
3. If no relocation is found, write the entry into a free stash entry.
4. If the stash is full, software reports the table full.

VNIs must be distinct among the table and the stash, except while an entry is being moved.

Inserting a tunnel
------------------

1. Compute H and the group (the select). The tunnel's place is row H[9:2] ^ DISP[select] of bank H[1:0].
2. If that row has a free entry, write the tunnel there.
3. Otherwise choose a new displacement d' for the group, where d is the value in force. Every tunnel of the group, the new one included, must get a row with room while the group's old entries are still in the table, and d ^ d' must differ from the row difference of every two tunnels of the group that share bank and tag. Write the group's entries into their new rows, then write the new DISP value, then read that DISP entry back, then clear the old places.
4. If no value of the 256 serves, software may move the group in two steps through an intermediate value that meets step 3 for the tunnels already placed, move other groups first, or report the table full.

A lookup uses the displacement in force when its request is displaced at the top, and finds the group in its old or its new rows during the move.
This holds only because of the rules of step 3.
A new place counted as free only once the group's own old entries have left can still be full during the move, and then an entry is in neither place and its lookups miss.
Two tunnels with one bank and tag that trade rows (10.0.0.1 and 10.67.158.251 under d ^ d' = 0x6D) leave a row holding one tunnel's old entry and the other's new entry, both with the same tag, so a lookup of either can take the other's segment.
A request displaced with the old value can still wait at its bank for up to about 32 cycles after the DISP write, which is close to the time the register port takes to turn round to the next commit.
The read-back of step 3 adds a whole access (about 20 ns), so no old place is cleared while such a request waits.

The reference model places 1,024 random tunnels and 2,048 random VNIs by these procedures on 20 seeds (``python3 -m model.placement --tunnels 1024 --vnis 2048 --seeds 20``).
It loads the VTEP table in two ways.
One is group by group, largest group first, with each group's displacement chosen once, as when the table is loaded before traffic.
The other is one tunnel at a time in random order, with group moves under step 3.

.. list-table:: Placement over 20 seeds
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Range
     - Mean
   * - Tunnels placed, direct-mapped, one entry a row
     - 626 to 665
     - 644.5
   * - Tunnels placed, two entries a row, no displacement
     - 902 to 932
     - 918.1
   * - Tunnels left unplaced with displacement, loaded group by group
     - 0
     - 0
   * - Tunnels left unplaced with displacement, inserted one at a time
     - 0 to 3
     - 0.70
   * - VNIs needing the stash after relocation
     - 0 to 9
     - 3.7
   * - VNIs left unplaced with the 8-entry stash
     - 0 to 1
     - 0.05

Every tunnel was placed on every seed when the table was loaded group by group.
Inserted one at a time, 0 to 3 tunnels a seed found no value that meets step 3, and the model does not try the two-step move of step 4.
A tunnel that finds no place by steps 3 and 4 is reported as table full, although loading the whole set group by group would have placed it.
One VNI was left without a place on one seed, so 2,048 arbitrary VNIs are not guaranteed to fit.
An insert that finds no bucket after relocation and no free stash entry is rejected by software, which reports the table full.

Reusing a flood node
--------------------

A packet in flight can still hold a pointer to a node after the node has been unlinked, in its context or in the node queue, and back-pressure on the copy link has no time limit.
No delay is therefore safe, and software follows this procedure before it writes an unlinked node N with new content.

1. Commit the change that unlinks N (the previous node's next pointer or the VNI entry's head) in every slice whose list reached N, and wait for the acknowledge.
2. Write MARKER with bit k set for each of those slices, and wait for the acknowledge.
3. Read DRAINED until bit k is 1 for each of those slices.
4. Write node N.

Packets accepted after the acknowledge of step 1 never reach N, and those accepted before it were open when the marker was set.
DRAINED stays 0 for as long as the copy link of slice k is held back, which has no time limit.
Software that cannot wait bounds its polling, leaves N unlinked and writes the new content into another free node instead.
N can be used once a later marker has drained.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A table write and a lookup meet on one bank or macro in one cycle
     - The write goes first. The lookup is served afterwards and sees the new row.
   * - A lookup issued after a commit's acknowledge
     - Sees the new row in every target.
   * - A lookup of a packet already in flight when the commit is made
     - Sees the old or the new row. Each lookup and each node read of the packet decides separately.
   * - A row rewritten while it is looked up
     - The lookup sees the whole old or the whole new row, never a mix.
   * - Requests of several slices for the same row wait at one bank in the same cycle
     - One read is made, and its data goes to every requester.
   * - Requests of several slices for different rows of one bank
     - The bank serves the waiting slices in turn (round robin). The order between slices is free.
   * - A commit to all four slices during traffic
     - Each slice writes when its command arrives, possibly in different cycles. Until the acknowledge one slice can see the new row and another the old. After it all four see the new row.
   * - A commit to one slice
     - The other slices are not affected.
   * - A DISP write during traffic
     - A request displaced after the write uses the new value. A request in flight uses either, and one displaced before the write is read with its old row even if it waits at the bank after the acknowledge.
   * - Two tunnels of one group with the same bank and tag while the group moves
     - They never trade rows, because step 3 of Inserting a tunnel refuses such a value. A tag compare then finds only the source's own entry.
   * - A counter event in the cycle in which the counter is read
     - The value read is the one before or after the event.
   * - A marker set while DRAINED bit k is already 0
     - The new marker replaces the old, and the bit returns to 1 when every context open at the new marker has retired.
   * - A marker set in the cycle in which a context retires
     - The context counts as retired before the marker.
   * - A header transferring at the edge at which a marker is set
     - The header counts as accepted after the marker.
   * - An unlinked flood node rewritten while a packet may still follow the old pointer
     - The packet can emit the new node's members. Software must use the drain procedure.
   * - A VNI in both the table and the stash
     - The table entry wins.
   * - A header offered while no context is free
     - ``hdr_ready`` is low, and the header is taken once a context retires.
   * - ``cp_ready`` held low
     - The walker waits, contexts fill and ``hdr_ready`` falls. Lookups still complete and table writes are still acknowledged.

Resets
======

Each slice and the top have their own reset synchronizers, so the slices and the top can leave a core reset up to one cycle apart.
A reset ends at the fourth rising edge of its clock that samples the raw reset high (one edge later if the release meets that edge's recovery window).
The raw reset must be held low for at least two cycles of its clock.

Core reset
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - Outcome
   * - ``core_rst_n`` falls
     - ``hdrK_ready`` and ``cpK_valid`` fall within 690 ps, without waiting for an edge. An edge inside that time can still carry one header, which is lost, or one copy, which is delivered. A copy that was offered is withdrawn.
   * - While asserted
     - No header or copy transfers and the core raises no register acknowledge. Every packet in flight is lost, and the egress pipeline may have received only some copies of a packet.
   * - Cleared
     - Contexts, node queues, pending lookups, credits, counters (0), drain markers (``tbl_drained`` and DRAINED bits 1) and the table writer.
   * - Kept
     - Every table, the stash, the displacement table, the staging words and the core's read data. A row is never written in part by a reset.
   * - Register access whose acknowledge had reached the ``reg_clk`` synchronizer
     - The acknowledge still reaches ``cfg_ack`` (a late acknowledge), with the data read before the reset, which the core keeps. The request level falls at the edge that raises ``cfg_ack``, whatever ``cfg_req`` does, so the request is retired before the core takes requests again and the access is not performed again. ``cfg_rdata`` keeps its value however long the master holds ``cfg_req``.
   * - Register access in progress without that
     - It is performed again after the reset with the same operands, which are held in ``reg_clk``. A repeated commit writes the same row with the same data, in every target. A repeated read returns the value at the repeat, so a counter read counts from 0.
   * - Reset ends
     - ``hdrK_ready`` rises in the first cycle after the end with every context free, and a header offered in that cycle is accepted and handled with the kept tables. The core takes no register request during the first 15 ``core_clk`` cycles after the end, and can take one at the 16th edge. A late acknowledge retires its request within that time, 4.4 ns before the core first samples it (Kittiwake-MRE Specification, section Register port after a core reset), so the core does not see the request again. An access still pending then is performed.

Register-port reset
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - When
     - Outcome
   * - ``reg_rst_n`` falls
     - ``cfg_ack`` falls at once, and the port takes no new request until the reset ends. A request that the port first sees at an edge less than 690 ps after the assertion may still be taken, and is then performed once or not at all.
   * - While asserted
     - The request and acknowledge levels are cleared, and no access taken before the reset is acknowledged. An access that the core has started is completed. An access that the core has not started is performed once if the core sees its request before the cleared level reaches it, and otherwise not at all. Traffic, tables and registers are not affected.
   * - Reset ends
     - The port takes a request at the first edge after the end that sees ``cfg_req`` high, once the core has withdrawn any acknowledge of the access before the reset. An access whose ``cfg_req`` stayed high through the reset is then performed with the same operands and acknowledged, possibly for the second time.
