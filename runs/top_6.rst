Top run 6: the 367.47 x 262.44 um die to GDS, on the slice's views after its tree
=================================================================================

The frozen RTL (a17a179) on the die of commit b65d116, sized for the
168.48 x 108.0 um slice of slice run 8. The slice views were written from
slice run 8's database after its tree and repair (``make slice-views`` with
``RMR_TREE=1``: propagated clocks on placement parasitics, one corner a
session), so the top's timing figures are estimates. Once the slice was
routed, its GDS was merged into the top's GDS in place of the empty cell.

.. list-table::
   :header-rows: 1

   * - Stage (SS, func)
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells
     - SLVT
   * - clock tree
     - -22.3
     - -50.5
     - +6.8 / +5.8
     - 10,935
     - 7.5%
   * - global route
     - -20.9
     - -155.0
     - -1.1 / +6.0
     - 11,051
     - 7.6%

Global route used 8.5% of the M2 to M7 resources with no overflow, and the
detailed router ended with no marker after 65.7 minutes on 6 threads. The
final top passes the floorplan check with the routed slice: spine and west
channels 12.00 um, east channel 2.78 um, no instance or wire in the keep-out
on M1 to M7, 20 of 20 chains traced, SLVT 7.6% of the top's cells and 16.2%
of the whole block's 110,575 cells with four slices.
