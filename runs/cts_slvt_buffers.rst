Clock tree of SLVT buffers
==========================

Most hold buffers sit on input ports, because the 5% derate on a clock path of
about 500 ps parts the launch reference from the capture clock by some 50 ps.
A shorter tree should need fewer of them. One run built the tree of SLVT
buffers (BUFx4, BUFx8 and BUFx12, root BUFx16f) from the same placed database
as the run of the record on scan order (netlist of 93,445 cells), in a scratch
folder:

.. code-block:: text

   LVT tree:  Latency 55.8 - 492.3 ps ... registers of clk lie 104.2 ps apart
   SLVT tree: Latency 50.1 - 408.3 ps ... registers of clk lie 90.4 ps apart

.. list-table::
   :header-rows: 1

   * - Figure at 4_cts
     - LVT tree
     - SLVT tree
   * - Hold endpoints before repair
     - 8,920
     - 7,941
   * - Hold buffers in
     - 22,238
     - 29,340
   * - Setup WNS, hold WNS
     - -2.2 ps, +4.9 ps
     - +2.5 ps, +4.9 ps
   * - Cell area
     - 19,331 um2
     - 19,894 um2

The tree was 17% shorter, but hold repair added 7,000 more buffers, so the
flow keeps the LVT tree. Why the shorter tree cost more buffers was not traced.
