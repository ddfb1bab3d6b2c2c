Top runs 9 and 10: on the slice with registered spine inputs
============================================================

Both runs take interim slice views, written from the tree stage of slice
run 14a (top run 9) and 14b (top run 10) with ``make slice-views``, since
the slice was still being routed. The views carry the new pin plan (every
spine data pin below the SRAM shelf, 0.126 um apart) and the budgets of the
registered spine inputs (600 ps, at least 40 ps). The top's RTL is
unchanged (d4f47bc), at 4 to 5 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 8a (slice run 9's views)
     - Top run 9
     - Top run 10
   * - setup WNS after the tree, SS (ps)
     - -32.0, spine into the south-east slice
     - -22.8, ``scan_in`` into a slice (flow mode only)
     - +26.9, ``qm_valid`` into the ingress clock gate
   * - hold WNS after the tree, FF (ps)
     - +6.2
     - +2.5
     - +2.9
   * - hold buffers at the tree
     - 2,075
     - 1,459
     - 309
   * - delay chain
     - 18 buffers, 445.3 ps apart for 440.3
     - 19 buffers, 503.0 ps apart for 375.3
     - 13 buffers, 386.4 ps apart for 378.6
   * - global route
     - 3 overflows
     - 1 overflow
     - 1 overflow

With the slice's spine inputs registered at its pins, no spine path is
among the top's worst after the tree, and the hold buffers fall from 2,075
to 309. Run 9's chain came from the global route correction that was then
taken out (``top_8.rst``), and left the top's registers 128 ps late.

Both runs ended global routing with a single overflow, on a slice's spine
edge, where the pins now stand 0.126 um apart on M4::

    H 189.2400 143.6400 capacity:3 usage:4 overflow:1
        net:pkt_hdr\[136\] net:pkt_hdr\[76\] net:tbl_wdata\[33\]
        net:spine_north_net_753716

The soft blockage at the spine channel's mouth cleared the overflow there
(48 tiles after 15 rounds in run 8b, 14 in run 9, 17 in run 10, none at the
end). M6 and M7 carry under 9% of their capacity, so the top's global route
now keeps 15% of their tracks in reserve in place of 25%
(``flow/rmr_top/grt_pre.tcl``). Run 10b repeated run 10's global route so,
and it ended without overflow::

    Total          5211101        444794            8.54%             0 /  0 /  0
