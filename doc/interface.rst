Embroidery-RMR interface
========================

This document gives everything that can be seen at the ports and registers
of ``rmr_top`` and of the slice partition ``rmr_slice``. A testbench can be
written from it alone. Sizes, latencies and the reasoning behind them are in
the specification.

Conventions
-----------

Every signal except ``pclk`` domain signals is sampled on the rising edge of
``clk``. A transfer on a valid/ready link happens at a rising edge where both
are high. Bit fields are written ``[msb:lsb]``. Parity is even. The parity
bit equals the XOR of the bits it covers, so the covered bits and the parity
bit together hold an even number of ones.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.125 GHz (888.9 ps)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``presetn``
     - in
     - 1
     - async
     - reset of the ``pclk`` domain, active low
   * - ``qm_valid``
     - in
     - 1
     - clk
     - packet offered by the queue manager
   * - ``qm_desc``
     - in
     - 64
     - clk
     - descriptor, see below
   * - ``qm_hdr``
     - in
     - 240
     - clk
     - restored header vector, byte 0 in bits [7:0]
   * - ``qm_ready``
     - out
     - 1
     - clk
     - registered, and the block takes the packet at an edge where both are high
   * - ``rel_valid``
     - out
     - 4
     - clk
     - bit n: lane n releases a handle in this cycle
   * - ``rel_handle``
     - out
     - 112
     - clk
     - lane n in bits [28n+27:28n]
   * - ``apb_psel`` ``apb_penable`` ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 slave
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     -
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     -
   * - ``apb_pready`` ``apb_pslverr``
     - out
     - 1 each
     - pclk
     -
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - level interrupt, registered
   * - ``repN_valid`` (N = 0..3)
     - out
     - 1
     - clk
     - a replica for pipe N in this cycle
   * - ``repN_data``
     - out
     - 304
     - clk
     - replica, see below
   * - ``repN_credit``
     - in
     - 1
     - clk
     - pipe N's parser returns one credit
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in`` ``scan_out``
     - in, out
     - 20 each
     -
     - chains 4N to 4N+3 run through slice N, chains 16 to 18 through the top's ``clk`` registers, chain 19 through its ``pclk`` registers

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [27:0]
     - handle
     - packet handle, returned on the release lanes
   * - [28]
     - prune_en
     - remove the ingress port from the bitmaps of its own pipe
   * - [29]
     - xid_en
     - skip every node whose replication ID equals xid
   * - [45:30]
     - xid
     - exclusion replication ID
   * - [51:46]
     - ingress port
     - the pipe is bits [51:50], the port within the pipe bits [49:46]
   * - [59:52]
     - group
     - multicast group, 0 to 255
   * - [63:60]
     - pipe mask
     - bit n sends the packet to pipe n

A descriptor with a pipe mask of zero is taken, counted in no register and
dropped: it produces no replica and no release. A queue manager should not
send one.

Replica
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [239:0]
     - header after the override merge
   * - [267:240]
     - handle
   * - [283:268]
     - replication ID of the node
   * - [287:284]
     - egress port within the pipe
   * - [291:288]
     - override class
   * - [297:292]
     - ingress port
   * - [298]
     - first replica of this packet in this pipe
   * - [299]
     - override applied
   * - [300]
     - parity of [299:240]
   * - [301]
     - parity of [79:0]
   * - [302]
     - parity of [159:80]
   * - [303]
     - parity of [239:160]

A replica has no end-of-packet bit. The release lane marks the end of a
packet in its pipe.

Table entries
-------------

Group head, 32 bits, 256 entries per slice, addressed by group:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [8:0]
     - head node pointer
   * - [9]
     - valid
   * - [30:10]
     - unused, stored and read back
   * - [31]
     - parity of [30:0]

Replication node, 64 bits, 512 entries per slice. Node pointer bit 8 selects
the bank, bits [7:0] the entry in it:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - replication ID
   * - [31:16]
     - port bitmap, bit n for port n of the pipe
   * - [40:32]
     - next node pointer
   * - [41]
     - end of list
   * - [62:42]
     - unused, stored and read back
   * - [63]
     - parity of [62:0]

Override entry, 64 bits, 256 entries per slice, addressed by
``{class[3:0], egress port[3:0]}``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [47:0]
     - six value bytes, value byte i in [8i+7:8i]
   * - [53:48]
     - byte mask, bit i enables value byte i
   * - [58:54]
     - byte offset into the header
   * - [62:59]
     - unused, stored and read back
   * - [63]
     - parity of [62:0]

Value byte i replaces header byte ``offset + i`` when mask bit i is set.
Header bytes are numbered from 0 (bits [7:0]) to 29 (bits [239:232]). A value
byte whose position would lie beyond byte 29 is dropped, so offsets 25 to 31
are legal and merge only what fits. "Override applied" depends on the mask
alone, so an entry at offset 30 or 31 with a nonzero mask sets it although
no byte changes.

Range table entry, 16 entries per slice, held in flip-flops:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - first boundary
   * - [19:16]
     - class
   * - [20]
     - valid
   * - [63:21]
     - read as 0, ignored on write

No reset clears any table. Software writes every entry that it uses after
power-up. Every lookup reads all 16 range table entries, so all 16, the
invalid ones included, must be written before traffic starts.

Replication
-----------

A packet sent to pipe n is handled by slice n alone. The slice reads the
group head of the descriptor's group. An invalid head, or one with a parity
error, ends the packet in this pipe with no replica. Parity is checked before
the valid bit, and a head with a parity error counts one parity error. Otherwise the slice walks
the list from the head pointer, one node after the other, until a node with
the end bit set has been handled.

For each node:

1. A node with a parity error sends nothing, ends the walk at once and
   counts one parity error. This holds for the 512th node too, which then
   counts no walk-limit error.
2. With xid_en set and the node's replication ID equal to xid, the node sends
   nothing and the walk goes on.
3. Otherwise the bitmap is ANDed with the pipe's 16 bits of the live mask,
   and, when prune_en is set and the ingress port lies in this pipe, the bit
   of the ingress port is cleared.
4. One replica leaves for each remaining bit, in ascending port order.

A node with the end bit set ends the walk whether it sent anything or not,
a node skipped by xid included.

A walk whose 512th node has no end bit handles that node in full, then stops
and counts one walk-limit error (a loop in the list). Nodes sent before that
stay sent.

The override class of a replica comes from the range table and the node's
replication ID: it is the class of the highest-numbered valid entry whose
boundary is not above the ID. When every valid entry's boundary is above the
ID, the ID wraps to the class of the highest-numbered valid entry. With no
valid entry the class is 0. The rule is defined by entry number, so it gives
an exact result for unsorted entries as well. Software that keeps the
entries sorted by boundary gets interval labelling.

The override entry at ``{class, egress port}`` is then merged into the
header. An entry with a parity error is not merged, sets no "override
applied" bit and counts one parity error; the replica still leaves, with the
class that the range table gave.
"Override applied" is set when the entry's parity is good and its byte mask
is not zero. The replica's header parity bits are those of the merged
header.

Ordering. Within a pipe, replicas leave in packet order, and within a
packet in list order and ascending port. There is no order between pipes.

Release. When a packet's walk in a pipe has ended and all of its replicas in
that pipe have left, lane n carries its handle for one cycle, in a cycle
after that of its last replica in the pipe. Each packet is released exactly
once on each lane that its pipe mask names, including packets that send no
replica there. Releases on one lane may come in another order than the
packets arrived, and several lanes may release in the same cycle.

Queue manager link
------------------

``qm_ready`` comes straight from a register. The block takes at most one
packet per cycle. A packet is sent to the slices that its pipe mask names once
every one of them has room (16 packets per slice may be outstanding), in
arrival order. A packet that waits for one slice holds back every later
packet.

Replica links
-------------

Each link is a credit link. The slice's credit counter resets to 8, the
parser's buffer depth, and one replica leaves only while the counter is above
zero. The parser pulses ``repN_credit`` for one cycle for each replica it has
taken from its buffer, never more than it has received since its own reset.
Credits that arrive while the ``clk`` domain is in reset are ignored, and
the parsers are reset with the block, so none crosses the link around a
reset. At most one replica leaves per cycle per pipe.

Latency. Into an idle block with credits available, a packet taken at edge 0
sets ``repN_valid`` after edge 10, and the parser samples its first replica
at edge 11. A packet with two or more replicas in a pipe sends one per cycle
while credits last.

APB registers
-------------

APB3 with wait states and PSLVERR. Register accesses complete in the first
access-phase cycle, except a write of TBL_CMD, which holds ``apb_pready``
low until the command is done. That write takes at most 7 access cycles when
no reset meets it. An unmapped address, and a write to a read-only register,
end with PSLVERR and change nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x524D_0001
   * - 0x004
     - STATUS
     - RO
     - [0] the ``clk`` domain is in reset, as seen from ``pclk``
   * - 0x008
     - IRQ_STATUS
     - RO
     - [0] a parity error count is not zero, [1] a walk-limit count is not zero, [2] the drain fence is done
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - [2:0]; ``apb_irq`` is high while some bit is set in both IRQ_STATUS and IRQ_ENABLE
   * - 0x010
     - TBL_ADDR
     - RW
     - [8:0] index, [11:9] table, [13:12] slice
   * - 0x014
     - TBL_WDATA0
     - RW
     - write data [31:0]
   * - 0x018
     - TBL_WDATA1
     - RW
     - write data [63:32]
   * - 0x01C
     - TBL_CMD
     - RW
     - write: [0] 1 writes, 0 reads the entry at TBL_ADDR. Read: [0] the last command's direction, [1] the last command ended with an error
   * - 0x020
     - TBL_RDATA0
     - RO
     - read data [31:0] of the last good read
   * - 0x024
     - TBL_RDATA1
     - RO
     - read data [63:32]

IRQ_ENABLE resets to 0. TBL_ADDR and the write data reset to 0 on
``presetn``. A command copies them into holding registers that no reset
touches, and the ``clk`` side reads only those. TBL_CMD's read fields and
TBL_RDATA take no reset either, and are unknown until the first command.
A command that ``presetn`` abandons changes neither, except that a read whose
acknowledge the ``pclk`` side takes by the edge at which its internal reset
rises (the 2nd ``pclk`` edge after ``presetn`` falls, or the 3rd if a
synchronizer stage resolves late) still loads TBL_RDATA with the entry's
data. Unused register bits read as 0 and are ignored on write.

Tables by TBL_ADDR.table:

.. list-table::
   :header-rows: 1

   * - Table
     - Name
     - Index range
     - Width
   * - 0
     - group head
     - 0 to 255
     - 32 (upper half read 0)
   * - 1
     - replication node
     - 0 to 511
     - 64
   * - 2
     - override
     - 0 to 255
     - 64
   * - 3
     - range table
     - 0 to 15
     - 21
   * - 4
     - control, in the ``clk`` domain
     - 0 to 2
     - see below

Control table (table 4):

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Function
   * - 0
     - LIVE_MASK
     - [15:0] live ports of the addressed slice's pipe. Reset to 0 by ``rst_n``.
   * - 1
     - ERRORS
     - read: [15:0] parity errors, [31:16] walk-limit errors of the addressed slice, each saturating at 0xFFFF. Any write clears both. Reset to 0 by ``rst_n``.
   * - 2
     - FENCE
     - write: start a drain fence (the slice field is ignored). Read: [0] active, [1] done

A command ends with PSLVERR and no effect when the table is 5 to 7, the
index is beyond its table's range, the ``clk`` domain is in reset, or it
starts a fence while one is active. Index bits above a table's range must be
zero.

Drain fence
-----------

A fence write takes effect when its command completes. The fence is done when
every packet that was sent to a slice before that point has been released on
that slice's lane. The done bit sets within 2 ``clk`` cycles of the last such
release. Packets sent later do not hold it up and do not count towards it. A
new fence can start only once the previous one is done. The done bit stays
set until the next fence starts.

Software changes a list under traffic in this order: unlink the node, start a
fence, wait for done, and only then reuse the node. A packet that read the
old list sees the old node; a packet sent after the fence started sees the new
list.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - table write against a packet's read of the same entry
     - the order is free: the packet sees the whole old or the whole new entry
   * - header store write against read
     - invisible; each packet gets its own header
   * - table command against the datapath's use of the same SRAM
     - the command takes one SRAM cycle and stalls the stage that uses it. A group head command waits instead while the slice's input buffer is full, and the slice holds back its packet credits meanwhile, so the command ends within the bound given for ``tbl_done``
   * - live mask write against a packet in its walk
     - nodes masked before the write completes use the old mask, later nodes the new one
   * - range table or override write against a packet in flight
     - each replica uses the old or the new entry; the order is free
   * - two releases on one lane in one cycle
     - one waits a cycle in a holding register; both leave
   * - ERRORS clear against an error of that slice in the same cycle
     - the clear wins and that error is not counted
   * - fence start against a release in the same cycle
     - the release counts towards the fence if its packet was sent before the fence started
   * - APB access against ``rst_n``
     - see below
   * - APB access against ``presetn``
     - see below

Resets
------

``rst_n`` resets the ``clk`` domain: the queue manager link, the ingress
queue, the spine, the four slices' pipelines and credit counters, the release
lanes, the live mask, the error counters and the drain fence. It clears no
table. Every packet in flight is dropped with its handle, and the queue
manager and the parsers are reset with the block. The internal reset is a
register that follows ``rst_n`` through a two-stage synchronizer, and it rises
at the third ``clk`` edge after ``rst_n`` falls, or the fourth if the
synchronizer's first stage resolves late. In every cycle in which it is
high, ``qm_ready`` is low and no release leaves, so the block takes no packet
at an edge where the logic behind the port is reset. A packet taken at the
last edge before that is dropped with the others. Replicas stop one cycle
later. ``repN_valid`` comes from a slice register that the internal reset
clears, so it can still be high in the first cycle in which the internal
reset is high, and it is low from the second cycle until the reset ends. A
replica in that first cycle belongs to a packet that the reset drops, and the
parser, which is in reset or entering it, may take it or not.
``rst_n`` must be low for at least 8 ``clk`` cycles and 4 ``pclk`` cycles,
whichever is longer, and ``clk`` must run meanwhile. ``qm_ready`` rises by
the sixth ``clk`` edge after ``rst_n`` rises. The first replica after a reset
leaves no earlier than the 15th ``clk`` edge after ``rst_n`` rises, so a
parser must have left its own reset by the 14th.

``presetn`` resets the ``pclk`` domain: the APB slave, IRQ_ENABLE, TBL_ADDR,
the write data and the ``pclk`` side of the table handshake. It reaches them
through a two-stage synchronizer, so the ``pclk`` side's internal reset rises
at the second ``pclk`` edge after ``presetn`` falls, or the third if the first
stage resolves late, and an access is served normally until then. It must be
low for at least 7 ``pclk`` cycles, with ``pclk`` running. Packets keep
flowing.

Table commands and resets:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - command issued while the ``clk`` domain is in reset (STATUS[0] set)
     - PSLVERR at once, no effect
   * - ``rst_n`` while a command is outstanding
     - the command ends with PSLVERR, or with OKAY if the ``clk`` side finished it first. It ends by the 4th ``pclk`` edge after the internal reset rises (the 5th if a synchronizer stage resolves late). A write that ends with PSLVERR was done once or not at all. A read that ends with OKAY returns the entry's data.
   * - ``presetn`` while a command is outstanding
     - the APB transfer is abandoned, unless it ends normally by the edge at which the ``pclk`` side's internal reset rises. The ``clk`` side does the command exactly once or not at all, with the address and data that software gave.
   * - command in the first ``pclk`` cycle after ``presetn`` rises
     - ignored by APB until ``presetn`` has been seen high; the first access after that is served normally
   * - command in the first cycles after ``rst_n`` rises
     - PSLVERR while STATUS[0] is still set; served normally after

Slice partition ports
---------------------

``rmr_slice`` is hardened once and placed four times. It takes no
parameters from the top. Its reset is synchronous and comes from a register
at the top that also resets the top's own logic, so both levels enter and
leave reset on the same edge. Every output is driven by a register, and no
path runs from ``rst`` to an output. The registers behind ``pkt_credit``,
``tbl_done``, ``err_parity``, ``err_walk``, ``rel_valid`` and ``rep_valid``
are cleared at every edge at which ``rst`` is high, so these outputs can be
high in the first cycle in which ``rst`` is high and are low from the second
cycle until ``rst`` falls. The top takes each of them except ``rep_valid``
into a register that the same reset clears, so it ignores them in that first
cycle. ``rep_valid`` goes to ``repN_valid`` as described under Resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``pkt_valid``
     - in
     - 1
     - a packet for this slice
   * - ``pkt_handle``
     - in
     - 28
     -
   * - ``pkt_group``
     - in
     - 8
     -
   * - ``pkt_port``
     - in
     - 6
     - ingress port
   * - ``pkt_excl``
     - in
     - 1
     - clear bit ``pkt_port[3:0]`` from every bitmap
   * - ``pkt_xid_en`` ``pkt_xid``
     - in
     - 1, 16
     -
   * - ``pkt_epoch``
     - in
     - 1
     - drain fence epoch, returned with the release
   * - ``pkt_hdr``
     - in
     - 240
     -
   * - ``pkt_credit``
     - out
     - 1
     - one packet slot freed; the top starts with 16 credits. Held back while a group head command waits for the input buffer, then returned one per cycle
   * - ``tbl_valid``
     - in
     - 1
     - one cycle per table command
   * - ``tbl_write``
     - in
     - 1
     -
   * - ``tbl_table``
     - in
     - 2
     - 0 group head, 1 node, 2 override, 3 range
   * - ``tbl_index``
     - in
     - 9
     -
   * - ``tbl_wdata``
     - in
     - 64
     -
   * - ``tbl_done``
     - out
     - 1
     - one cycle, 4 cycles after ``tbl_valid``. A group head command that meets a full input buffer waits, and its ``tbl_done`` comes at most 13 cycles after ``tbl_valid``, whatever the traffic. One command at a time, and the next ``tbl_valid`` may come in the cycle after ``tbl_done``
   * - ``tbl_rdata``
     - out
     - 64
     - valid with ``tbl_done``, and bits above the entry's width are 0
   * - ``live_mask``
     - in
     - 16
     -
   * - ``err_parity`` ``err_walk``
     - out
     - 1 each
     - one cycle per error
   * - ``rel_valid``
     - out
     - 1
     -
   * - ``rel_handle``
     - out
     - 28
     -
   * - ``rel_epoch``
     - out
     - 1
     -
   * - ``rep_valid``
     - out
     - 1
     -
   * - ``rep_data``
     - out
     - 304
     -
   * - ``rep_credit``
     - in
     - 1
     -
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in`` ``scan_out``
     - in, out
     - 4 each
     -
