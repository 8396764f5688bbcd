Whole sign-off run alone, and clock gates cut at macros
=======================================================

The layout of de785e2 (layout run full_rows_gate_spread, record "Supply
straps on M7, compact clock gates, and a whole sign-off run") was judged by a
whole sign-off run at commit 7d66c0d, with 10 jobs, in a clone with its own
copy of the synthesized netlist, the final DEF and the GDS. No other sign-off
run shared the machine this time. Layout experiments and CI trials did, at up
to 8 threads.

Whole run
---------

The run ended after 3 h 45 min with SIGNOFF FAIL: 24 checks pass, and the
four that read the timing audit did not get a verdict.

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, bench, coverage,
         crossings, equiv, rtl, lvs, macros, gatesim, parasitics, electrical,
         slack, corners, power, drc, routing, mutants, ir, goals
   ERROR sdc          0 of 1 items passed, 13522 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 13522 s
   ERROR constrained  0 of 1 items passed, 13522 s
   OPEN  clocks       0 of 1 items passed, 13522 s
   SIGNOFF FAIL lsu (not signed off): 24 passed; failed: sdc, constrained, exceptions; open: clocks

The timing audits of the two modes started 45 minutes in, side by side, each
in one thread and about 3.4 GB. The sign-off process itself held about
10 GB, and at least 21 GB stayed free in every sample. Each audit traces
every one of the 5,925 ports twice. The first trace took about 2 h in both
modes, at 20 to 130 ports a minute. At the time-out of 180 minutes the second trace had reached
3,303 ports in the functional mode and 3,695 in shift, at about 60 a minute.
The audit therefore needs about 3 h 40 min a mode on this layout. The
sign-off configuration now gives every tool six times its time-out
(patience 6, 6 hours for the audit), so the next whole run can end.

The other figures equal those of the run of 4abda97, and --record wrote the
same runs/signoff.csv:

.. list-table:: Sign-off figures, layout of de785e2, whole run at 7d66c0d
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func
     - +30.7 ps at SS, +131.5 ps at TT, +184.0 ps at FF
   * - Hold WNS, func
     - +5.1 ps at FF, +13.4 ps at TT, +21.2 ps at SS
   * - Setup and hold WNS, shift
     - +848.4 ps at SS; hold +5.3 ps at FF
   * - Static IR drop
     - 1.96% on VDD (13.7 mV), 2.11% on VSS (14.8 mV), limit 3%
   * - DRC
     - 0 violations on the 110 windows drawn
   * - Power (workload)
     - 176.1 mW, 143.8 mW of it in the macros, 3.7 mW leakage
   * - Cells
     - 127,010 placed, 91,767 synthesized, 21,009 registers
   * - Coverage
     - 99.66% of lines, 99.58% of branches
   * - Mutants
     - 96.7% (29 of 30), control 95.0% (19 of 20)

So sdc, constrained and exceptions stay unjudged on the routed layout; the
early run on the placed layout, which passes them in CI, stands in. The
clocks check would also fail on clock slew (next section), for which the
project's script stands in.

Clock gates cut at macros
-------------------------

Both slow clock leaves lie beside a data bank: bank 3 and its mirror,
bank 11. Their registers sit on two sides of the bank and level with it
(x = 71 to 73 um and x = 94 to 98 um), with the leaf buffer on the east side.
The router took the first net north over the bank and back down on M6 and
M7, from the buffer at (94.4, 24.3) um up to y = 60 um and down to
(72.8, 18.6) um. The gate clusters allow this, since a cluster of 16
registers or fewer is never cut, however far apart its registers lie.

Three ways were built from the placement of de785e2 in a scratch copy, each
to GDS:

.. list-table:: Final layout, the flow's own figures and the project's scripts
   :header-rows: 1

   * - Change
     - Result
   * - A cluster whose box takes in any part of a macro is cut at its widest
       gap between registers, along either side (747 gate copies in place of
       493)
     - clock slew 51.0 ps at TT, 0 of 21,013 pins over; port skew +23.6 ps
       at SS and -19.5 ps at FF; setup +25.6 ps, hold +4.6 ps at FF;
       131,667 cells, SLVT 7.5%; register clock spread 63.9 ps at SS (was
       37.1 ps); the route and floorplan checks pass, and so does the
       sign-off equivalence check (6 of 6 items, run alone)
   * - A cluster is cut only where registers lie on both sides of a macro
       and level with it, at the macro's centre line (472 copies)
     - setup -73.4 ps after the tree and -2.1 ps at the end: the fill
       gate's enable, from an input port with half the period, now fed 17
       copies over 351 um
   * - After the tree, a copy of the buffer of each leaf that spans a macro
       so drives the far side (122 leaves)
     - clock slew 38.3 ps, but port skew +113.1 ps at SS: the copies' input
       nets now ran round the banks instead

The first way passes every check of the project on its own layout but one.
In a CI trial from a clone (2,440 s), the equivalence of the synthesized and
the layout netlists came back undecided, since the copies of the gates could
not be paired with their gate. Copies were then taken out gate by gate, as
plain wires in a copy of the netlist. With the copies of the first 86 of the
172 copied gates kept, the proof passes. Halving the other 86 led to
u_input_queue.g_entry[1].g_lane[12].u_gate.u_icg: with only its copies kept
the proof fails ("clock differs" at lane_addr[0]), and one of them takes its
enable from an AND gate that the timing repair built anew, of the same
function as the gate that feeds the others. With every copy but that gate's
kept, the proof still fails, so other gates were affected too.

The flow of commit 6a2191f (commits 08d9ed1 and 6a2191f, layout
full_rows_gate_macro) therefore cuts the clusters as in the first way, and
keeps setup repair from rebuilding logic cones once the gates are copied, in
the tree stage, the global-route rounds and the routed repairs. The
equivalence proof then pairs every copy, and the project's scripts pass on
the final layout:

.. list-table:: Final layout, the flow's own figures and the project's scripts
   :header-rows: 1

   * - Figure
     - full_rows_gate_spread (de785e2)
     - full_rows_gate_macro (6a2191f)
   * - Gate copies
     - 493
     - 747
   * - Clock slew at TT, worst register pin
     - 64.3 ps (12 pins over 60 ps)
     - 35.9 ps
   * - Worst port register at SS / FF
     - +24.6 / +24.1 ps
     - +30.8 / +25.9 ps
   * - Register clock spread at SS / FF
     - 37.1 / 36.7 ps
     - 64.8 / 53.8 ps
   * - Macro clock pins, latest at SS
     - 549.4 ps (mean of registers 463.9 ps)
     - 582.0 ps (mean of registers 468.1 ps)
   * - Setup WNS at SS, extracted
     - +17.3 ps
     - +16.9 ps
   * - Hold WNS at FF, extracted
     - +6.8 ps
     - +4.2 ps
   * - Leader loop / tag to banks
     - +49.9 / +70.2 ps
     - +49.1 / +65.2 ps
   * - Cells, cell area
     - 126,995, 19,249 um2
     - 124,725, 18,983 um2
   * - SLVT share, utilization at the end
     - 20.5%, 66.74%
     - 17.5%, 66.22%
   * - Router violations
     - 0
     - 0

On that layout the route and floorplan checks pass, scan shift passes
through 16 chains of 21,009 flops, the four-state reset run passes on both
netlists, the equivalence proof passes in both steps, and each broken-input
case fails as it should. A sign-off run of the slack and electrical checks
alone on it passes both (36 of 36 and 13 of 13 items), with setup +20.3 ps
at SS and hold +1.2 ps at FF, a thinner hold than the +5.1 ps of de785e2:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1934 s
   PASS  slack        36 of 36 items passed, 1936 s
   figures: period_ns=0.9009 setup_slack_ns=0.020255 hold_slack_ns=0.001247
   SIGNOFF PARTIAL lsu (not signed off): 2 passed; not run: lock, design, ...

The register clock spread grew because more
gated branches of different depth hang off the tree; port registers stay
within the 45.0 ps that ports allow, and no other check reads the spread. No
whole sign-off run has judged this layout yet.

Route stage extraction
----------------------

The route stage wrote its SPEF before the routed repairs and the clock
buffer swaps, so the routed-layout check read 12 repaired nets without their
new buffers (warnings only on the layout of de785e2). On the first layout
above, the stale SPEF read -1.8 ps of hold at FF where a fresh extraction
gives +4.6 ps. The stage now extracts again at its end. The final DEF of
de785e2 is unchanged byte for byte, and the route check reads the same
figures (+17.3 ps setup at SS, +6.8 ps hold at FF).
