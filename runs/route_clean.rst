Clean detailed route with the dirty masks in rows
=================================================

Three full runs of the flow, with the dirty masks in rows and the clock tree
stage of the record on hold cells, reached a detailed route without a single
router violation. Each run took about eight minutes from synthesis to GDS.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38801.
   [INFO DRT-0199]   Number of violations = 2607.
   [INFO DRT-0199]   Number of violations = 150.
   [INFO DRT-0199]   Number of violations = 0.

Extraction in the final stage
-----------------------------

The final stage of the first two runs reported hold WNS -51.2 ps at the write
address pins of the dirty masks, with register clocks 150 ps ahead of the
macro clocks. The stage extracted the routed layout but never read the
parasitics back, so the timer saw the pins without their wires. The stage now
writes the SPEF and reads it back for each corner. The second run then read
+14.4 ps of setup and +8.3 ps of hold, and the mean clock arrival at the
registers was 426 ps at the slow corner and 269 ps at the fast one, 7% below
the estimate on global routes (458 and 292 ps).

Delay cells on global routes
----------------------------

The second run also let hold repair on global routes use the HB delay cells.
Its rounds closed setup on global routes (+2.7 ps against -18.1 ps), but the
repair added 10,900 delay cells, so the routed layout held 138,426 cells
against 130,415. The flow keeps hold repair on global routes to buffers.

Setup on global routes
----------------------

In the third run the worst paths on global routes run from the coalesced
lane words into the hold registers of the store crossbar. Hold repair on
global routes put a BUFx2 right at the launching register, where it drives
24 fF of the whole fanout:

.. code-block:: text

   487.24 ^ u_coalescer.g_lane[3].lane_word[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   111.14  661.72 ^ hold80801/Y (BUFx2_ASAP7_75t_L)
   1302.72 ^ u_store_xbar.g_hold[12].low_data_q[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   413.83 1314.73   clock network delay (propagated)
   -15.56   slack (VIOLATED)

The capture clock there is 73 ps ahead of the launch clock. The path from
u_issue.replay_pending that ended the facing-pairs run at -80.2 ps had +6.2 ps
on global routes with the masks 14 um off the bank rows and +14.4 ps in the
first run here. On the extracted layout the third run meets setup by 23.4 ps,
so no change was made for these paths, and none needs a change of the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run, delay cells on global routes
     - Third run, new netlist
   * - Netlist cells
     - 91,548
     - 91,548
     - 91,767
   * - Placed setup WNS, cells
     - +66.5 ps, 109,071
     - same database
     - +69.3 ps, 110,072
   * - Clock tree: setup, hold WNS
     - -22.2 ps, +7.9 ps
     - same database
     - +3.2 ps, +8.9 ps
   * - Clock tree: hold buffers, cells
     - 14,388, 125,527
     - same database
     - 15,218, 127,047
   * - Global routes: setup WNS, TNS
     - -18.1 ps, -18.1 ps
     - +2.7 ps, 0
     - -15.6 ps, -122.8 ps
   * - Global routes: hold WNS
     - +2.7 ps
     - +3.5 ps
     - +5.1 ps
   * - Gcell edges over the adjusted capacity
     - 18,279 (21,555 tracks)
     - 19,830 (21,650 tracks)
     - 22,459 (26,331 tracks)
   * - Router violations
     - 0
     - 0
     - 0
   * - Extracted setup WNS, hold WNS
     - not read back
     - +14.4 ps, +8.3 ps
     - +23.4 ps, +4.4 ps
   * - Extracted leader loop, tag to bank
     - not read back
     - +80.9 ps, +41.1 ps
     - +51.3 ps, +56.6 ps
   * - Routed cells, cell area
     - 130,415, 19,768 um2
     - 138,426, 20,196 um2
     - 133,678, 20,037 um2

The third run used the netlist of the RTL with the store wait at tag
compare. Its extracted figures come from the flow's own extraction and its
timer, one corner at a time from the same SPEF.
