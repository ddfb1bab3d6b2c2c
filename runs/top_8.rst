Top run 8: spine trunk repeaters
================================

Top run 7's worst path ran from the spine register into the south-east
slice (-119.5 ps at global route). Its north pair buffer drove the stubs of
its own pair and the whole 115 um trunk to the south pair, and the south
buffer's input took 232.5 ps at SS::

     3   87.5   41.0   52.4  936.7 v spine_north_924104/Y (BUFx12f_ASAP7_75t_SL)
     2   43.7   57.5  232.5 1169.2 v spine_south_924103/Y (BUFx16f_ASAP7_75t_SL)

``flow/rmr_top/spine_tree.tcl`` now puts a repeater halfway between the pair
buffers and makes every pair buffer a BUFx12f, since each slice pin carries
about 20 fF of the slice's own wire. On top run 7's placement, with ideal
clocks and placement parasitics, the worst spine path to a slice pin went
from 410.1 to 306.5 ps.

Run 8 used top run 7's RTL and the slice views of run 9, at 4 threads.

For these runs the tree step also measured the register tree against the
slice insertion on a quick global route of the whole design, and corrected
the delay chain by the difference to the placement parasitics' read. The two
reads differed by 35.6 ps in run 8a and by 6.0 ps in run 8b, and no buffer
was added. In top run 9 they differed by 158.6 ps, and the correction added
six buffers, which left the top's registers 128 ps later than the slices'
insertion asks. A global route with its congestion left in is no measure of
a clock tree, so the correction was taken out again.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8a
     - 8b (repeaters 4 um clear of the west gap)
   * - setup WNS after the tree, SS (ps)
     - -32.0 (``u_spine/pkt_hdr[118]`` into the south-east slice)
     - not read
   * - hold buffers at the tree
     - 2,075
     - 2,206
   * - global route
     - failed, 3 overflows after 30 rounds
     - 48 overflowed tiles after 15 rounds, stopped

In 8a the overflows lay at the mouth of the west gap, where the table
controller's 599 cells and 42 of the repeaters stood in the spine channel,
and on the north-east slice's edge at y = 167 um. Run 8b kept the repeaters
4 um clear of the gap, and the overflow moved to the same mouth and across
the channel near y = 160 um. It was stopped there, because the slice's pin
plan changed (slice runs 10 to 14) and the spine channel must be judged on
the new slice views.
