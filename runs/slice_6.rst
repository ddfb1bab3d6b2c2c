Slice run 6: global route across the SRAM columns
=================================================

The first global route of the slice after its clock tree (run 5, RTL
a17a179, outline 179.01 x 102.06 um) did not converge. The overflow stood at
about 12,000 from the 10th to the 20th congestion iteration::

    congestion-5    10,037 tiles  19,863 overflow
    congestion-10    8,442 tiles  12,028 overflow
    congestion-20    7,691 tiles  12,167 overflow

Almost all of it is horizontal, in tiles over the SRAMs, whose obstructions
cover M1 to M4. Only M5, which runs north-south, crosses them, so every
east-west net must pass a tall column (header store, node banks) in the
channels above and below it, 7.95 um each at this outline. Counting nets
with pins on both sides of a column gave 453 across the low header store,
551 across the high one and 661 across the node banks, against about 556
horizontal tracks in two channels after the router's 25% derate, before any
cell uses them. Most of those nets were internal to one unit that the
placer had spread over both sides of a column (input buffer 95, expander
97, override wrapper 59, merge 169).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - placement regions for the skid (west) and for the merge with the input buffer (between the header columns), outline 179.01 x 108.0 um, cells barred from the channels over the columns
     - global placement diverged (GPL-0305) while the walker also had a region, because the cells outside the regions no longer fit; with two regions it placed, but the merge region ran at 70% and its own wiring overflowed everywhere (64,822 at the 5th iteration), and setup after the tree fell to -138.6 ps (merge parity to the skid across the low header column, whose entries are clocked 59 ps early)
   * - outline 179.01 x 108.0 um (channels of 10.9 um), cells barred from the channels over the columns, no regions
     - see below
