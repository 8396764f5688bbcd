Routed layout against the sign-off timing checks
================================================

The third run of the record on the clean detailed route was the first layout
given to the sign-off checks slack, electrical and clocks. Slack passed all
36 items, with +38.7 ps of setup and +13.6 ps of hold at the slow corner and
+2.5 ps of hold at the fast one. Electrical failed on two counts:

.. code-block:: text

   fail slew/func/SS: 19 pins over; worst u_issue.replay_lane_data[663]$_DFF_P_/SE 0.3305 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk

The 19 pins are scan enable pins at the end of the scan_en tree. scan_clk
reaches the clock mux on two pins, and only clk had a buffer at its port.
The layout also held 37 inputs and 3 outputs without a port buffer, which
the check would have met next: setup repair on global routes had put
inverter pairs behind some inputs in place of their delay cells, and the
scan order had joined three scan_out ports to flop outputs that also feed
logic. The clocks check of that run was stopped when a newer layout replaced
it.

Fixes
-----

* Every port gets a buffer of its own after the clock tree and again after
  the repairs on global routes. An output gets one that drives the port
  alone.
* Estimates of wires follow the extraction rules. The clock tree stage then
  adds 12,441 hold buffers where it added 15,218 on the same netlist, and the
  routed layout holds 129,943 cells instead of 133,678.
* After detailed routing, timing is repaired once more on extracted wires,
  and the changed nets are routed again. A layout that read -15.7 ps of setup
  on extracted wires, on the enables of two store crossbar clock gates, closed
  in one round with 8 more cells:

  .. code-block:: text

     Startpoint: u_miss_unit.state[2]$_DFFE_PP_
     Endpoint: u_store_xbar.g_hold[9].u_gate.u_icg
     -15.69   slack (VIOLATED)
     [INFO RCX-0911] Round 1 kept: setup slack 20.411, total 0.000, hold slack 4.454, pins at or over limits 0.

* Extraction counts the platform's via resistances (17.2 ohm for V1 to V3
  down to 6.3 ohm for V8), which the technology LEF lacks and sign-off sets.
  Without them the flow read hold 2 to 5 ps better and slews a few percent
  lower than sign-off. The routed repair keeps 5 ps of setup and 4 ps of hold
  in hand.

The second sign-off run, on the layout with the port buffers and the routed
repair but without the via resistances, still failed on 4 scan enable slews
(0.3224 ns against 0.32 ns) and on one hold path at the fast corner, by
0.08 ps (u_store_miss_buffer.send_data[902] to u_l2_link.l2_req_wdata[902]).
The third, with the via resistances, passed slack (36 of 36 items) and failed
on one slew only:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_l2_link.u_fill_gate.u_icg/SE 0.341 ns (at most 0.32)

The flow had never seen these slews. The functional constraints hold scan_en
at 0, and under that case analysis the timer gave the scan enable nets no
real slew: the fill gate's SE pin read 186 ps with it and 351 ps without. The
repairs of slew and load now lift the case analysis on scan_en while they
run, and so does the routed repair.

One more difference stood between the flow's figures and sign-off's. The
reference pin of the port budgets is chosen when the constraints are read,
and every stage read them before any wire was estimated. The routed repair
and the final report now read the constraints again on the extracted wires,
as sign-off does. On the final layout the hold slack of the input ports was
+1.0 ps against the stale reference and is +6.3 ps against the routed one.

Two further changes were tried and left out. A slew aim of 290 ps for every
repair cleared the slews but took the routed layout from 129,703 to 137,129
cells. The tree builder's repair of a routed clock tree kept its round once,
with the worst port register at 33.0 ps from the mean, but setup fell to
+1.4 ps, and in the later runs it took its round back for the hold slack it
cost. The route hook still tries it, judged by skew.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Stage (netlist of 91,767 cells)
     - Setup WNS, TNS
     - Hold WNS
     - Leader loop
     - Tag to bank
     - Cells
   * - Placement
     - +39.7 ps, 0
     - ideal clocks
     - +41.9 ps
     - +64.8 ps
     - 109,116
   * - Clock tree (13,180 hold buffers)
     - -9.9 ps, -18.8 ps
     - +6.9 ps
     - +5.7 ps
     - +39.2 ps
     - 125,726
   * - Global routes
     - -0.9 ps, -0.9 ps
     - +8.1 ps
     - +18.3 ps
     - +44.5 ps
     - 129,950
   * - Extracted, after detailed routing
     - +9.9 ps, 0
     - +6.3 ps
     - +59.1 ps
     - +59.3 ps
     - 129,954

Global routes end 19,756 gcell edges (23,205 tracks) over the adjusted
capacity, all with free tracks, and 1,372 tracks over 115%. Detailed routing
ends with no violation, also after the routed repair. By the flow's own
extraction the port registers lie within 31.3 ps of the mean clock arrival
at the slow corner and 27.0 ps at the fast one, and no pin breaks a slew
limit with scan_en free. The floorplan check passes all 20 items on the
placed and the final database, the broken floorplan still fails it, and the
equivalence check proves the routed netlist equal to the synthesized one.
From floorplan to GDS the run took about 12 minutes: 19 s floorplan, 97 s
placement, 140 s clock tree, 194 s global routes and repair, 203 s detailed
routing with the routed repairs, and about 70 s for the final stage and the
GDS.

Sign-off of the final layout
----------------------------

The checks slack, electrical and clocks ran on the final DEF with four jobs.
Slack passed all 36 items and electrical all 13 (slew, capacitance, port
buffers). Both checks still fail on one item each, because the bench's
pending list keeps rows for the hold miss and the scan enable slews of the
earlier layout, under which nothing fails now:

.. code-block:: text

   fail pending/slew/*/SS: nothing fails under the pending row lsu:electrical:slew/*/SS: remove the row
   fail pending/hold/*/FF: nothing fails under the pending row lsu:slack:hold/*/FF: remove the row

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +34.3 ps
     - +28.9 ps
   * - func, TT
     - +140.9 ps
     - +16.4 ps
   * - func, FF
     - +198.5 ps
     - +5.0 ps
   * - shift, every corner
     - over 6 ns
     - +5.0 ps (FF)

Slack and electrical took 26 minutes. The clocks check did not finish. Its
audit of the port paths had reached 507 of about 6,000 ports after
26 minutes, about 20 a minute, and the run was stopped, so the port skew of
this layout is not signed off. The flow's own extraction puts the port registers within
31.3 ps of the mean clock arrival, against the 45 ps (5% of the period) that
the check allows.

Final layout with the mask grid
-------------------------------

The whole sign-off run of the layout of a218f93 then showed the static drop
at the dirty masks over its limit (record on the static drop at the dirty
masks). The final layout adds a macro grid over each mask. Its fine M5
straps cost routes over the masks, and the flow figures came down somewhat:

.. list-table::
   :header-rows: 1

   * - Stage (netlist of 91,767 cells)
     - Setup WNS, TNS
     - Hold WNS
     - Leader loop
     - Tag to bank
     - Cells
   * - Placement
     - +44.7 ps, 0
     - ideal clocks
     - +71.5 ps
     - +76.4 ps
     - 109,540
   * - Clock tree (13,813 hold buffers)
     - +11.2 ps, 0
     - +10.0 ps
     - +22.1 ps
     - +21.4 ps
     - 125,542
   * - Global routes
     - -22.6 ps, -147.4 ps
     - +6.8 ps
     - +12.5 ps
     - -9.9 ps
     - 131,445
   * - Extracted, after detailed routing
     - +10.2 ps, 0
     - +7.9 ps
     - +17.0 ps
     - +36.1 ps
     - 131,445

Global routes end 24,940 gcell edges (29,319 tracks) over the adjusted
capacity, 2,445 tracks over 115%, all with free tracks, and detailed routing
ends with no violation. The run took 534 s from floorplan to GDS: 23 s
floorplan, 85 s placement, 91 s clock tree, 128 s global routes and repair,
160 s detailed routing and routed repair, 45 s final stage and GDS.

The tree builder's repair of the routed clock tree kept a round in the first
run with the mask grid, and left the head of a scan chain
(u_tag_stage.hit_way[1]) 47.8 ps from the mean at the slow corner. The route
hook no longer calls it. Without it the worst port register lies 45.0 ps from
the mean at the slow corner by the flow's own extraction (a group of lane 26
queue registers), exactly at the limit, and 28.7 ps at the fast one. This is
the narrowest margin of the layout, and the clocks check has not judged it.

Slack and electrical passed on this layout, all 36 and all 13 items, in
26 minutes. The worst setup path at the slow corner starts at
u_issue.replay_pending, and the worst hold path at the fast corner is an
input of lane 26 into its queue register, the group that lies furthest from
the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +24.5 ps
     - +18.9 ps
   * - func, TT
     - +151.3 ps
     - +13.7 ps
   * - func, FF
     - +211.0 ps
     - +7.4 ps
   * - shift, every corner
     - over 6 ns
     - +7.7 ps (FF)

The clocks check ran with them and was stopped again during its audit, so
the port skew stays unjudged.

