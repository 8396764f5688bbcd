Dirty masks upright in facing pairs
===================================

With the dirty masks back on their vertical pin edges, in two columns of two
facing pairs that alternate in height, the full flow on the netlist of 91,548
cells ran through the clock tree with less hold repair than with the turned
macros, and then stopped at the timing limit on global routes:

.. code-block:: text

   route: repair round 1, setup WNS -31.4 ps, hold WNS 0.1 ps
   route: repair round 2, setup WNS -11.8 ps, hold WNS 3.4 ps
   route: repair round 3, setup WNS -80.2 ps, hold WNS 0.2 ps
   route: setup WNS -80.2 ps on global routes, under -60 ps, so detailed routing is not started

The third round of repair made the worst slack worse: rerouting sent the fanout
of u_issue.replay_pending to the hold registers of the store crossbar around the
congestion, and three of those registers end the worst paths (-80.2, -52.2 and
-50.9 ps). The global routes exceed the adjusted capacity on 17,268 gcell
edges, by 25,058 tracks, against 9,327 edges and 9,488 tracks with the turned
macros. The overflow sits between x = 120 and 160 um, over the whole height
below y = 180 um, where a north-south line crosses the bank row and the two
pairs of the west column (140 um of blocked M1 to M4, against 117 um with the
turned macros).

.. list-table::
   :header-rows: 1

   * - Figure (netlist of 91,548 cells)
     - Turned macros
     - Upright pairs
   * - Placed setup WNS
     - +67.4 ps
     - +53.9 ps
   * - Setup WNS, hold WNS at 4_cts
     - +8.0 ps, +5.0 ps
     - +32.7 ps, +4.9 ps
   * - Hold buffers at 4_cts
     - 31,202
     - 19,576
   * - Cells at 4_cts
     - 141,427
     - 128,302
   * - Setup WNS on global routes
     - -13.5 ps
     - -80.2 ps
   * - Gcell edges over the adjusted capacity
     - 9,327
     - 17,268
   * - Router violations
     - 4,713
     - not routed

Neither arrangement of the dirty masks routes. Turned, their pins cannot be
reached cleanly. Upright, any eight of them in the east third block at least
56 um of M1 to M4 on some north-south line, next to the 84 um of the bank rows,
where the fill, write-back and store-miss buses cross. The next step is to
spread the four pairs over distinct x ranges, so that no line crosses more than
one pair, or to move them out of the east third next to the tag macro, which
also feeds them. Either changes the first floorplan of the architecture.
