Supply straps on M7, compact clock gates, and a whole sign-off run
==================================================================

Two layout changes answer the open items of the whole run on the frozen RTL
(runs record "Whole sign-off run on the frozen RTL"), and a second whole
sign-off run judges the result. The RTL is still the frozen one (a9afb71);
synthesis gives the same netlist of 91,767 cells.

Supply grid without M6 to M9 via stacks
---------------------------------------

The earlier grid joined each M6 strap to the M9 strap of its net by a via
stack. Its M7 pad took the whole width of the M9 strap, 1.576 um where M7 may
be at most 0.64 um wide, and the kit's wide power via put its 288 nm V6 cuts
34 nm apart, where 45 nm is the least (86 and 930 markers on a fifth of the
die). A probe of the floorplan database listed the stack's vias: V6 in 3 rows
of 5 cuts of 288 x 32 nm, V7 in 3 rows of 13, V8 in 2 rows of 14.

The grid of commit 33b458a (layout full_rows_strap_grid) has instead:

* an M7 strap of 0.544 um on the centre line of each M9 strap, so still
  outside the M7 bands;
* M8 straps of 1.6 um over the M6 straps of their net, every 5.4 um in
  place of every 21.6 um, so that M6, M7, M8 and M9 of a net meet at one
  spot under each M9 strap;
* M6 to M7 and M7 to M8 by 32 nm cuts at 80 nm (48 nm apart), with the
  wide power via barred: 3 rows of 7 V6 cuts and 20 rows of 7 V7 cuts at
  each crossing, and M8 to M9 by 13 x 14 V8 cuts as before.

The probe of the new floorplan found 376 such crossings a net, each with
those arrays, and no power shape on M7 wider than 0.544 um.

The layout built with it routed clean (0 router violations, setup +10.3 ps,
hold +8.1 ps by the flow's extraction), but the port skew script failed:
one input-queue lane register was clocked 63.6 ps after the mean arrival at
SS, over the 45.0 ps that ports allow. The grid moved the placement, and
the gate of that lane (u_input_queue.g_entry[1].g_lane[30]), one ICGx1 for
81 registers over 94 x 132 um, drove a 255 um trunk from one BUFx24: 57 ps
of wire and a 172 ps slew at the far leaf buffer. The route stage's swap to
SLVT clock buffers, which had answered a smaller case on the old layout,
took 3 buffers and left the register at +63.6 ps.

Clock gates cut by spread
-------------------------

Before the tree, the flow gave a gate copies only for more than 256
registers. After placement, 179 of the 237 gates spread their registers
over more than 40 um (width plus height), 68 over more than 100 um, and the
lane gates of the input queue over up to 262 um. Commit de785e2 also cuts a
gate whose registers spread over more than 60 um, by halves along the
longer side, down to clusters of 16, and puts each copy at the centre of its
cluster. That gave 493 copies from 148 gates (24 before).

.. list-table:: Final layout, the flow's own figures
   :header-rows: 1

   * - Figure
     - full_rows_port_clocks
     - full_rows_gate_spread
   * - Setup WNS at SS, extracted
     - +10.2 ps
     - +17.3 ps
   * - Hold WNS, extracted
     - +9.0 ps
     - +6.8 ps
   * - Leader loop
     - +17.0 ps
     - +49.9 ps
   * - Cells
     - 131,445
     - 126,995
   * - Cell area
     - 19,409 um2
     - 19,249 um2
   * - SLVT share of cells
     - 9.5%
     - 20.5%
   * - Register clock mean at SS
     - 488.4 ps
     - 463.9 ps
   * - Register clock spread at SS / FF
     - 72.7 / 48.9 ps
     - 37.1 / 36.7 ps
   * - Worst port register at SS / FF
     - +27.3 / +21.8 ps
     - +24.6 / +24.1 ps
   * - Clock buffers swapped to SLVT
     - 5
     - 0
   * - Router violations
     - 0
     - 0

The SLVT share rose because setup repair at global route swapped cells to
SLVT (11.4% after the tree, 20.5% after global route): the tighter tree no
longer lends the skew that some paths had taken from it. It stays under the
32% that the specification allows. Hold repair added fewer cells. The
macros' clock pins still arrive later than the registers' (mean 514.2 ps,
latest 549.4 ps at SS); hold at them is repaired.

On the layout of de785e2 the project's scripts gave: route check, every item
passes; port skew +24.6 ps at SS and +24.1 ps at FF; floorplan check 20 of
20, with 66.74% of the core used at the end; scan shift through 16 chains
of 21,009 flops, PASS; four-state reset run on both netlists, PASS;
equivalence RTL to synthesized to routed, PASS.

Clock slew at the typical corner
--------------------------------

The sign-off clocks check also holds every register clock pin to 60 ps at
the typical corner. Its timing audit does not finish in a session (below),
so a project script now measures that slew (make clock-slew, seen to fail at
135.8 ps with the largest leaf driven by the weakest buffer). On the layout
of de785e2 it reads 64.3 ps on 12 of 21,013 pins, all behind two leaf
nets:

* clknet_0_u_load_xbar_g_slice_0__u_gate_u_icg_part2_gclk: 16 registers in
  25 x 20 um, driven from a corner of the box, 137.7 um of wire of which
  71.9 um on M7, 64.3 ps;
* clknet_leaf_1_u_input_queue_g_entry_0__g_lane_28__u_gate_u_icg_part4_gclk:
  8 registers in 26 x 25 um, 142.3 um of wire, 93.8 um on M7, 62.8 ps.

Every other leaf stays under 48 ps, and the tree builder's estimate at
placement was 37.4 ps. The earlier layout (b4660bd) read 72.2 ps on 4 pins.
Three tries, none adopted:

=============================================  ==================================
Try                                            Result
=============================================  ==================================
SLVT cell of the same size for the 3 slowest   63.5 ps: the wire sets the edge
leaf drivers (on the routed database)
Clock routes on M4 to M6 only (route stage     146.9 ps on 4 pins; port skew
from the tree of de785e2)                      +53.9 ps; setup +9.2 ps
The 59 leaf buffers over 10 um from the        72.6 ps on 3 pins, at another
centre of their registers moved there before   leaf; port skew +36.3 ps; setup
routing                                        +12.0 ps
=============================================  ==================================

The slow leaves come from the router's detours, which move from run to run,
so the repair has to work on routed wires (split the leaf, or route its net
again). The miss stands open as clock_slew.

Whole sign-off run
------------------

The whole run was started at commit c32e11e (the layout of de785e2, and the
open items without the rows that this layout answers) with 10 cores, in a
clone with its own copy of the build. Every check but the four that read the
timing audit ended within 54 minutes, and all of them pass:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 112 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  structure    6 of 6 items passed, 139 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  design       14 of 14 items passed, 167 s
   PASS  bench        14 of 14 items passed, 202 s
   PASS  macros       15 of 15 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  crossings    3 of 3 items passed, 432 s
   PASS  equiv        6 of 6 items passed, 437 s
   PASS  rtl          6 of 6 items passed, 1064 s
   PASS  lvs          7 of 7 items passed, 1333 s
   PASS  gatesim      20 of 20 items passed, 1997 s
   PASS  parasitics   3 of 3 items passed, 2321 s
   PASS  electrical   13 of 13 items passed, 2322 s
   PASS  slack        36 of 36 items passed, 2329 s
   PASS  corners      11 of 11 items passed, 2329 s
   PASS  power        4 of 4 items passed, 2388 s
   PASS  ir           2 of 2 items passed, 2769 s
   PASS  routing      6 of 6 items passed, 3068 s
   PASS  drc          3 of 3 items passed, 3083 s
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
           note: 106278 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3220 s
   N/A   frozen, antenna, rebuilt

The timing audits of the two modes started 38 minutes in and ran side by
side. About 88 minutes in, the kernel's out-of-memory killer stopped the
run's own process (9.7 GB resident), while the run of 4abda97 below and a
layout experiment shared the machine's 47 GB; the log ends after mutants,
with no verdict. The two audit sessions ran on without it and wrote their
last lines 4 h 20 min after the start, but no check read them, so clocks,
sdc, constrained and exceptions were not judged, and the run recorded
nothing. The audits traced about 20 ports a minute each while other runs
shared the machine and up to about 110 alone, twice over 5,925 ports a mode.
A whole run alone on the machine should end within about 4.5 hours.

Because the record check comes after the audits, the same layout was also
judged at commit 4abda97 by a run of every check except clocks, sdc,
constrained and exceptions, with --record, which wrote runs/signoff.csv. It
passed the same 24 checks (SIGNOFF PARTIAL), goals 7 of 7, and found
levels and faults with nothing to judge. Its figures:

.. list-table:: Sign-off figures, layout of de785e2
   :header-rows: 1

   * - Figure
     - Value
     - Item
   * - Setup WNS, func
     - +30.7 ps at SS, +131.5 ps at TT, +184.0 ps at FF
     - u_issue.replay_pending to u_store_xbar.g_hold[11].low_data_q[37] at SS
   * - Hold WNS, func
     - +5.1 ps at FF, +13.4 ps at TT, +21.2 ps at SS
     - sh_req_data[899] to u_input_queue.g_entry[1].g_lane[28].lane_data[3] at FF
   * - Setup WNS, shift
     - +848.4 ps at SS
     -
   * - Static IR drop
     - 1.96% on VDD (13.7 mV), 2.11% on VSS (14.8 mV), limit 3%
     - at the dirty masks 3 and 5
   * - DRC
     - 0 violations on the 110 windows drawn
     -
   * - Power (workload)
     - 176.1 mW, 143.8 mW of it in the macros, 3.7 mW leakage
     -
   * - Cells
     - 127,010 placed, 91,767 synthesized, 21,009 registers
     -
   * - Coverage
     - 99.66% of lines, 99.58% of branches
     -
   * - Mutants
     - 96.7% (29 of 30), control 95.0% (19 of 20)
     -

On the earlier grid the drop was 2.89% and 2.73%; nothing else at the supply
changed between the two layouts.
