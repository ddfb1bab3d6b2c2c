Slice runs 16 and 17: SRAM clock leads, and the grid at the shelf's foot
========================================================================

Run 16 starts from run 14's placement (the same synthesis of d4f47bc,
floorplan and pin plan) and builds the tree again with longer leads for
two SRAMs: 150 ps for the override table and 90 ps for both halves of the
header store, 45 ps for the others as before
(``flow/rmr_slice/cts_post.tcl``). It was taken to global routing at 4
threads. Run 17 starts from run 16's synthesis and builds everything from
the floorplan on, with the cell grid's new SRAM halo
(``flow/rmr_slice/pdn.tcl``).

Why the leads
-------------

On slice run 14c (routed, after its ECO; timed in a separate session on
sign-off's extracted parasitics, SS, without sign-off's derates) every
SRAM's paths read as follows::

    SRAM                 clock    inputs: setup  hold   read data: setup  hold
    u_override/u_ram     368.0            148.3  174.4             -151.9  165.7
    u_header_lo/u_ram    400.0            127.7   51.0               15.5  130.1
    u_header_hi/u_ram    392.6            139.8   49.7              -22.4  122.1
    u_group_head/u_ram   395.6             88.4   53.5              190.4  123.6
    u_node_bank0/u_ram   417.0             18.4   90.9               97.1  209.8
    u_node_bank1/u_ram   418.6             22.0   70.0              136.7  189.9

and at FF the override table's inputs kept 65.4 ps of hold slack and its
read data 185.3 ps. The override table's read data runs through the merge's
byte select and the parity tree into the skid's parity bits, the worst path
of run 14c (-102.1 ps in sign-off), with a lead of only 26 ps; its own
inputs had 148 ps to give. The header store's halves are the next.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 14b
     - Slice run 16
   * - SRAM leads after the tree (ps)
     - override 51.6, header 27.7 and 46.9, others 30.5 to 54.4
     - override 145.2, header 88.8 and 91.2, others 28.6 to 54.4
   * - hold buffers at the tree
     - 1,521
     - 1,600
   * - setup after the tree, SS
     - 0.0 ps
     - -0.7 ps
   * - global route
     - 0 overflows
     - 0 overflows (M2 41.0%, M3 37.6%, M4 34.3%, M5 14.5%)
   * - setup on the global route before repair, SS
     - -137.9 ps, 609 endpoints
     - -83.4 ps, 54 endpoints
   * - setup after repair
     - -71.3 ps
     - +0.1 ps
   * - hold buffers at global route
     - 625
     - 513 (hold +6.1 ps after repair)

The global route step took 67 minutes at 4 threads, most of it in hold
repair. Run 16 was not routed on its own. The closing ``make signoff`` run
(slice run 18, ``release_1.rst``) repeats it to the same figures up to
global route and takes it on to sign-off.

The grid at the shelf's foot (run 17)
-------------------------------------

Slice run 14b's sign-off read 2.13% of static drop on VDD and 1.28% on VSS
(1% allowed), worst at a clock buffer at (143.9, 64.0), just under the
group head. The cell grid leaves out its vias within each SRAM's halo, which
was 1 um on every side: the rails of the rows within 1 um of the shelf's
foot (y 63.97 and 64.51) had their M2 to M5 via stacks at 13 of the 24
straps that cross them, none under the override table and node bank 0
(34 um) nor under node bank 1 and the group head (25 um). The grid of run
14c's database was removed and built again in a separate session, and the
flow's own drop analysis run at SS on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - SRAM halo of the cell grid
     - VDD
     - VSS
   * - 1 um on every side (as run 14c was built)
     - 3.49%
     - 1.57%
   * - 0.2 um at the foot only
     - 1.97%
     - 1.06%
   * - 0.2 um on every side
     - 0.88%
     - 0.95%
   * - 0.2 um, 1 um on the side of the SRAM's pins (committed)
     - 0.88%
     - 0.95%

The worst point moved to a cell of the expander at (91.7, 62.4), under the
joint of the override table and node bank 0. This analysis is the flow's,
at SS; sign-off reads the drop at TT and read 2.13% where this read 3.49%,
so the new figures are estimates until a slice with the new grid is routed
and signed off.

Run 17 built the slice from its floorplan with the new grid, at 4 threads.
Its placement differs from run 16's in detail. Global route: 0 overflows;
setup -104.5 ps on 65 endpoints before repair (``rep_data[244]``) and
-25.0 ps after it; hold repair left -25.9 ps on one scan input
(``u_expander/p_replid[14]``). The run was stopped in detailed routing to
give its cores to the closing ``make signoff`` run, so the new grid is not
yet routed, and its DRC and sign-off drop are not known.

A trial of the tree step on run 16's placement moved clock gates whose port
registers arrived more than 20 ps after the mean, one buffer up the tree at
a time, to answer the port skew of the skid's first entry. On placement
parasitics the skid's first entry was not among them (seven input buffer
rows were), although routed it stands 56 to 69 ps after the mean, so the
trial was dropped.
