Dirty masks in rows beside the bank rows
========================================

Three arrangements of the eight dirty masks had failed to route. In two
upright columns the router found 6,500 nets to cross the line x = 143 um and
counted 4,222 tracks across it. Turned on their side, the masks left 4,310 of
4,713 router violations at their pin edges. In two columns of facing pairs,
global routing stayed 17,268 gcell edges over the adjusted capacity, and setup
on global routes ended at -80.2 ps.

Every bus between the centre and the L2 link crosses the east half from west
to east (fill data, write-back data and the store-miss buffer, about 3,200
nets), so the binding figure is the height of M1 to M4 that the macros close
on a north-south line. The table below counts that height on the worst line
through a dirty mask, and the west-east tracks left across it. M2 and M4 are
counted over the free height and M6 over the whole height less its straps,
with the 25% adjustment of the router. The count is an estimate: it gives
4,635 tracks for the upright columns, where the router counted 4,222.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Macros on the worst line through a mask
     - Free height
     - Tracks across (estimate)
   * - Upright columns
     - 84 um of banks and 115 um of masks
     - 56 um
     - 4,635
   * - Facing pairs in two columns
     - 84 um of banks and two masks (56 um)
     - 115 um
     - 6,786
   * - On their side
     - 84 um of banks and 33 um of masks
     - 137 um
     - 7,608
   * - Rows beside the bank rows
     - 84 um of banks and one mask (28 um)
     - 143 um
     - 7,807

The line through the tag macro and a bank pair (x = 111 to 118 um) closes
130.8 um in every arrangement, and no mask may add to it.

Fix
---

Masks 0 to 3 stand in a row above the south bank row and masks 4 to 7 in a
row below the north one, upright with their pins facing west. From west to
east they take turns between the rows, so that a north-south line crosses at
most one mask. Each stands over one half of a bank body or in the middle gap
of the bank rows, so none sits in front of a bank channel or on the line of
the tag macro, and each keeps at least 8 um free to the west of its pins.

The first try put mask 4 over the west half of bank 12, on the line of the
tag macro (158.8 um closed). Its global route stayed about 19,000 gcell edges
over through the repair rounds, and setup fell to -82.1 ps in the second
round, so the run was stopped there. With the masks clear of the tag line,
two distances from the bank rows were tried. With 4 um, the narrow band
between the south bank row and its masks crowded (up to 139% near the middle
gap), and setup on global routes stayed negative. With 14 um, the overflow is
spread more widely but has half as many tracks over 115%, and setup on global
routes closes. The flow keeps 14 um.

.. code-block:: text

   4 um:  [INFO GRT-9010] 12603 gcell edges exceed the adjusted capacity by 15759 tracks; all have free tracks.
          up to 139% near (91.2, 45.6) um. With 2673 tracks over 115%
          route: repair round 3, setup WNS -10.2 ps, hold WNS 6.0 ps
   14 um: [INFO GRT-9010] 19391 gcell edges exceed the adjusted capacity by 21683 tracks; all have free tracks.
          up to 138% near (160.7, 62.7) um. With 1258 tracks over 115%
          route: repair round 3, setup WNS 6.2 ps, hold WNS 6.8 ps

.. list-table::
   :header-rows: 1

   * - Figure (netlist of 91,548 cells)
     - Facing pairs
     - Rows, one on the tag line
     - Rows 4 um off
     - Rows 14 um off
   * - Placed setup WNS
     - +53.9 ps
     - +62.4 ps
     - +75.9 ps
     - +44.9 ps
   * - Gcell edges over, first global route
     - 13,051
     - 19,714
     - 10,056
     - 22,613
   * - Tracks over 115%, last round
     - 6,878
     - 5,131 (round 2)
     - 2,673
     - 1,258
   * - Gcell edges over, last round
     - 17,268
     - stopped
     - 12,603
     - 19,391
   * - Setup WNS on global routes
     - -80.2 ps
     - -82.1 ps (round 2)
     - -10.2 ps
     - +6.2 ps
   * - Hold WNS on global routes
     - +0.2 ps
     - -63.4 ps (round 2)
     - +6.0 ps
     - +6.8 ps

The runs with rows 4 um and 14 um off already let hold repair use the delay
cells, so their cell counts are not compared here. No detailed route was made in these runs. The overflow counts
against the adjusted capacity, and every edge over it still had free tracks.
