First detailed routes
=====================

Two runs reached detailed routing with the dirty masks on their side. The
first continued from the clock tree database of the netlist of 93,089 cells,
after three rounds of repair on global routes (setup WNS -39.8 ps). The second
was a full run of the flow on the netlist of 91,548 cells, to the GDS. In both
the router stopped well short of a clean route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38727.
   [INFO DRT-0199]   Number of violations = 16488.
   [INFO DRT-0199]   Number of violations = 9017.
   [INFO DRT-0199]   Number of violations = 7288.
   [INFO DRT-0199]   Number of violations = 4713.
   [WARNING DRT-9910] 4713 violations are left after 3 rounds; this call does not close the route.
   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.
     Cure: fewer wires over blocks (most over u_dirty_tracker.g_mask\[0\].u_macro.u_macro)

Most markers are M4 end-of-line and spacing faults (2,178 end-of-line keep-out,
1,081 end-of-line spacing and 1,054 metal spacing of the 4,713). Counted by
place, 4,310 of the 4,713 markers (4,429 of 5,344 in the first run) lie within
1.5 um of the lower edge of a dirty mask, where the turned macro has its M4
pins. The pins sit 0.13 um apart on a horizontal edge of a horizontal layer, so
each one is reached by a V4 via from M5, and the via pads on M4 cannot keep
their end-of-line spacing at that pitch. The rest of the die left 403 markers.
Extraction of the routed layout then refused it for 74 shorts:

.. code-block:: text

   [ERROR RCX-0577] 74 faults of the layout; no parasitics are kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Full run
   * - Setup WNS, TNS on global routes after repair
     - -39.8 ps, -158 ps
     - -13.5 ps, -13.5 ps
   * - Hold WNS on global routes
     - -8.6 ps
     - +5.0 ps
   * - Leader loop, tag to bank slack
     - not reported
     - +46.8 ps, +50.1 ps
   * - Gcell edges over the adjusted capacity
     - 18,109 (19,831 tracks)
     - 9,327 (9,488 tracks)
   * - Router violations left
     - 5,369 after one round
     - 4,713 after three rounds
   * - Markers at the dirty-mask pin edges
     - 4,429 of 5,344
     - 4,310 of 4,713
   * - Cell area
     - 20,768 um2
     - 21,126 um2

The dirty masks now stand upright again, in two columns of the east third.
Each column holds two pairs that face a shared 8 um channel, as the banks do,
and the pairs of the two columns alternate in height. A line from north to
south then crosses at most two of them (56 um of blocked M1 to M4), against
four (112 um) in the first upright columns, and their pins are on vertical
edges again. Routed timing was not measured on either run.
