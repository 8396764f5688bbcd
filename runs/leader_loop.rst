Leader loop, plain and restructured
===================================

The coalescer's leader loop was first written plainly, with a priority encoder
for the leader and an indexed multiplexer for its line address (commit
de5a6c9). The restructured loop (commit b1eb866) finds the leader with a
prefix OR as a one-hot vector, selects its address by AND-OR, and clears the
emitted lanes at the next slot through a first-slot flag, so the last-slot
signal drives one flop instead of 32. Both give the same line order and lane
masks: the unit test ran them side by side for four million cycles with no
mismatch, and the project bench passes on the restructured one.

Both versions were synthesized, floorplanned and placed with the flow of
commit dfd4e3e, each in its own work tree, with only rtl/lsu_coalescer.sv
differing (4 threads, slow corner, func mode, 5% OCV and 27 ps uncertainty,
ideal clocks at placement). The loop endpoints are the coalescer's
lanes_done, line and lane-mask registers.

.. list-table::
   :header-rows: 1

   * - Version
     - Coalescer cells
     - Block cells (synthesis)
     - Cells after placement
     - Loop slack at placement (ps)
     - Block setup WNS (ps)
   * - Plain (de5a6c9)
     - 3,139
     - 92,093
     - 109,167
     - +52.4
     - +52.4
   * - Restructured (b1eb866)
     - 3,315
     - 91,548
     - 108,787
     - +62.0
     - +53.9

In the plain version the loop is the block's worst path:

.. code-block:: text

   Endpoint: u_coalescer.lanes_done[19]$_DFFE_PP_
                                792.83   data arrival time
                                 52.36   slack (MET)

After the restructuring the loop gains 9.6 ps at placement for 176 more cells
in the unit. The worst path of the block is then the queue's read pointer,
which the last slot of the head advances (u_input_queue.select_pointer to
itself, +53.9 ps). Replicated leader-address registers were not used: every
slot of a stream of single-line instructions is a first slot, so a leader
registered a cycle ahead would need a bubble and change the per-cycle masks.

Not measured here: the loop's slack after the clock tree and routing, which
the later layout records give for the restructured version only.
