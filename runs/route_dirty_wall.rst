Dirty-mask wall at global routing
=================================

The first global route stopped with congestion (GRT-0116). The dirty-mask
macros stood in two upright columns of four, abutted, at x = 143 and 169 um.
Each column blocked M1 to M4 over 115 um of height, right where every wire
between the centre and the L2 link has to pass:

.. code-block:: text

   [WARNING GRT-9012] 39% of the die asks for more than detailed routing can fill,
     up to 254% near (148.2, 159.6) um.
   [WARNING GRT-1285] 6500 nets must cross the edge of the area from (0.0, 0.0)
     to (143.1, 258.7) um, but at these settings the router counts 4222 tracks across it

The congestion report put almost all overflow into the band from x = 140 to
180 um, over the whole height between the bank rows. The fill data, the
write-back data and the store-miss data (about 3,200 nets) all cross that band.

The dirty masks now lie on their side (R90, 28 um wide and 8.36 um tall), still
in two columns of four in the east third, with the second column half a pitch
higher than the first. A horizontal line then crosses at most one macro, and a
vertical cut through a column loses 33 um of M1 to M4 instead of 115 um. Their
supply pins become upright M4 strips, so their macro grid joins them to the
M6 straps instead of M5. check_power_grid finds both supply nets connected.

.. list-table::
   :header-rows: 1

   * - Figure
     - Upright columns
     - Staggered on their side
   * - Global route
     - failed, GRT-0116
     - finished
   * - Gcell edges over the adjusted capacity
     - 39% of the die
     - 18,109 edges, 19,831 tracks over, all with free tracks
   * - Placed setup WNS
     - +66.6 ps
     - +48.5 ps
   * - Setup WNS, hold WNS at 4_cts
     - -2.2 ps, +4.9 ps
     - +4.9 ps, +5.0 ps
   * - Hold buffers at 4_cts
     - 22,238
     - 32,895

The first run used the netlist of 93,445 cells, the second a newer one of
93,089 cells, since the RTL changed in between. The hold buffer count rose by
about 10,000 between the two runs, and the cause was not traced yet.
