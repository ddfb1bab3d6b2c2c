Slice run 5: the first clock tree, and hold at the SRAMs and scan inputs
=======================================================================

The slice was taken through the clock tree for the first time, on the RTL of
a17a179, with the SRAM clock pins taken off before the tree and the SDC read
again after it. Timing repair after the tree stopped::

    [INFO RSZ-0046] Found 7007 endpoints with hold violations.
    ...
    [INFO RSZ-0032] Inserted 5506 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Two causes stood out in the fast-corner paths. The SRAMs hung on their
nearest leaf of the ungated tree, which arrives 65 ps after the gated
registers that write them::

    183.7  u_in/g_ib[5].line[92]$_DFF_P_/CLK   (behind the line's clock gate)
    248.5  u_header_lo/u_ram/clk               (leaf of the ungated tree)
    -63.6  slack at u_header_lo/u_ram/wd_in[92], library hold 50.0

The tree builder balances the gated branches coarsely, so registers on
different branches differ by up to about 100 ps at SS, and the chains, cut
by location alone, crossed branches at almost every flop. Hold violators on
scan inputs made up most of the rest.

Fixes
-----

* Each SRAM gets a buffer of its own beside its clock pin, fed from the root
  of the ungated register tree. An SRAM gives its read data 218 ps after the
  clock and needs 50 ps of hold on every input, so clocking it ahead of its
  registers helps both. Levels 2, 3 and 4 above the leaf were tried from the
  same tree; four levels (the root net of the register tree) left the fewest
  violators (3,622 before repair, against 3,858 and 4,101).
* The chains are ordered by the clock net that each flop has before the tree
  (the port or a gate's output), then by location, so neighbours in a chain
  share a branch.
* The hold margin of the flow went from 15 to 6 ps, which still leaves the
  few ps by which flat timing reads hold worse inside a block.

Result
------

.. list-table::
   :header-rows: 1

   * - After the tree
     - Hold violators before repair
     - Hold buffers
     - Worst hold after repair
     - Setup after repair
   * - SRAMs on leaves, chains by location
     - 7,007
     - 5,506, stopped (RSZ-0060)
     - -15.7 ps
     - met
   * - SRAMs from the tree's root, chains by branch
     - 2,166
     - 947
     - +6.0 ps (the margin)
     - met

The clock gating checks remain the tightest setup paths after the tree: the
gates sit at the top of the tree (175 ps at SS) while their enables come from
registers at the leaves (415 ps), 265 ps of skew that repair covered.
