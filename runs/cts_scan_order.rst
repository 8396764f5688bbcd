Scan chain order and hold
=========================

The chains are stitched by location after the first global placement. After
the tree was built, about 3,000 of the hold failures left were scan inputs
(SI) of neighbouring flops on different leaves of the clock tree. The 5%
derate on a clock path of about 500 ps parts such neighbours by up to 50 ps,
and only the common part of their clock path is credited back. One example:

.. code-block:: text

   Startpoint: u_issue.replay_lane_data[6]$_DFF_P_
   Endpoint: u_load_xbar.out_valid$_DFF_P_/SI
    442.97  clock network delay (propagated)      launch
    572.82  clock network delay (propagated)      capture
    -35.89  clock reconvergence pessimism
     23.29  library hold time

The clock stage now reorders every chain after the tree is built. Each chain
keeps its flops, but walks them leaf by leaf, with the leaves and the flops of
a leaf in the order of the serpentine used for stitching. A link inside a leaf
shares its whole clock path, so only the about 3,000 steps from one leaf to the
next can need hold buffers, against about 20,000 links before. Hold repair was
also allowed up to 40% new buffers.

.. list-table::
   :header-rows: 1

   * - Figure at 4_cts
     - Order by location
     - Order by leaf
   * - Hold endpoints before repair
     - 13,513
     - 8,920
   * - Hold buffers in
     - 24,675 (stopped at the limit)
     - 22,238
   * - Hold buffers driving an SI pin
     - not counted
     - 1,072
   * - Hold WNS, TNS
     - -35.7 ps, -22,122 ps
     - +4.9 ps, 0
   * - Setup WNS, TNS
     - +2.6 ps, 0
     - -2.2 ps, -2.2 ps
   * - Cell area
     - 19,490 um2
     - 19,331 um2

The second run used a newer netlist of 93,445 cells, so the figures are not a
strict comparison. Most of the hold buffers now sit on input ports: 7,107
buffer chains end on D pins, with 16,342 buffers inside those chains, because
an input with a minimum delay of 0 ps at the mean clock arrival reaches a queue
register whose late clock is 70 to 90 ps after that mean at the slow corner.
A shorter tree would lose less to the derate, so the insertion delay of about
500 ps is the next thing to cut.
