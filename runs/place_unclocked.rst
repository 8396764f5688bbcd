Placement with unclocked scan flops
===================================

The first placement of the full netlist (93,884 cells) reported a setup WNS
of +83.4 ps and no path at all into the leader loop registers:

.. code-block:: text

   setup WNS 83.4 ps, TNS 0.0 ps
   leader loop worst slack none ps (118 endpoints)
   tag to bank worst slack 83.4 ps

The only timed register paths were those between macros. The scan flop swap
rebuilds each flop under its own name and copied only the connections of
pins whose LEF use is SIGNAL. The clock pin of DFFHQN and SDFH is declared as
CLOCK, so every one of the 19,976 flops lost its clock, and all paths through
them went untimed.

The swap now copies every connection that is not a supply, and the floorplan
check fails when a scan flop has no clock net. The same netlist then placed
as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unclocked flops
     - Clocked flops
   * - Setup WNS before repair
     - not timed
     - -132.0 ps
   * - Setup WNS after repair
     - +83.4 ps
     - +46.7 ps
   * - Leader loop slack
     - no path
     - +77.2 ps
   * - Tag to bank slack
     - +83.4 ps
     - +89.7 ps
   * - Cell area
     - 17,345 um2
     - 17,327 um2
   * - SLVT share
     - 0.5%
     - 17.4%

Hold was not judged in either run, because the clocks are ideal at placement.
