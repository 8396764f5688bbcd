Macro clock pins on the register tree
=====================================

The tree builder would give the 25 macros a tree of their own, clocked well
ahead of the registers. The clock stage therefore takes the 33 macro clock pins
off the clock net before the tree is built and joins them to the register tree
afterwards. In the first attempt each pin was connected straight to the nearest
ungated register leaf. Ungated leaves are few near the macros, so the chosen
leaves lay 9 to 78 um from the pins, and each long wire loaded its leaf with a
macro pin:

.. code-block:: text

   u_dirty_tracker.g_mask[3]  rclk  leaf clknet_leaf_112  BUFx8  distance 59.9 um
   102.19  566.39 ^ clkbuf_leaf_112__020748_/Y (BUFx8_ASAP7_75t_L)
   171.16  737.56 ^ u_dirty_tracker.g_mask[3].u_macro.u_macro/rclk (fakeregfile_64x64)

Every register on those leaves was clocked late as well, up to 136 ps after
its neighbours, and hold repair stopped at its buffer limit with 23,879 buffers
in and the hold WNS still at -72.2 ps.

The stage now places a clock buffer beside each macro, of the same cell as the
nearest register leaf buffer and driven from that buffer's input net, so the
macro sits one level beside the leaf instead of on it. After this change the
register clock arrivals at the slow corner lay between 490 and 536 ps (mean
506.7 ps, standard deviation 4.6 ps), and the macros between 518 and 561 ps.

.. list-table::
   :header-rows: 1

   * - Figure at 4_cts
     - Pins on leaves
     - Own buffers
   * - Setup WNS, TNS
     - -13.1 ps, -104.3 ps
     - +2.6 ps, 0
   * - Hold WNS, TNS
     - -72.2 ps, -51,163 ps
     - -35.7 ps, -22,122 ps
   * - Leader loop slack
     - +46.3 ps
     - +68.8 ps
   * - Tag to bank slack
     - +0.9 ps
     - +64.9 ps
   * - Hold buffers
     - 23,879
     - 24,675
   * - Cell area
     - 19,632 um2
     - 19,490 um2

Both runs used the same netlist of 93,329 cells. Hold repair stopped at its
default limit of 20% new buffers in both runs (RSZ-0508), so hold was still
open. Of the 3,886 endpoints left failing in the second run, about 3,000 were
scan inputs (SI) and 410 were input ports into the queue and link registers.
The next record, on the scan chain order, deals with the scan inputs.
