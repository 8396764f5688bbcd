M7 over the core margins: the layout again, the ECO again, and sign-off
======================================================================

The requirements reserve a third of the M7 tracks for the chiplet's
north-south global routes, and the chiplet routes over the block's whole
footprint, the die. Up to commit 51b5f18 the abstract left only the eight
M7 bands open, 130 tracks each at the band width (1,040 in all), and
closed M7 over the two 2.16 um core margins at the west and east die edges.
The die holds 3,180 M7 track positions (pitch 64 nm, first at 16 nm), so a
third is 1,060: every instance was 20 tracks short. The floorplan check
measured the bands against the core width and allowed half a track a band
below a third, so it passed.

Mend
----

Two mends were open: bands sized from the die's tracks with ceil (133
tracks each, taking 24 more tracks from the block's own M7 in the core,
where the crossbars already make it scarce), or the core margins opened in
the abstract with the block's own M7 kept out of them. Commit 076f177 takes
the second, which leaves the core, bands and grid as they were:

- The floorplan puts M7 routing blockages over both core margins, full
  height. The block had no supply shapes there, and its pins are on M4, M5
  and M6.
- flow/m7_reserve.tcl takes every M7 routing blockage as an opening and
  counts the open tracks: a position counts where a wire of M7's minimum
  width (32 nm) lies inside an opening, 32 nm clear of closed M7 beside it
  (no spacing at a die edge). The abstract opens exactly these openings.
- The floorplan check's item "M7 reserve" counts them across the die and
  fails below a third with no tolerance. The views read-back counts the
  same in the written abstract.

.. list-table::
   :header-rows: 1

   * - Layout
     - Open M7 tracks (floorplan check)
     - Share of 3,180
     - Verdict
   * - Floorplan of the flow of 51b5f18, checked with the check of 04c7320
     - 1,032 (the bands alone; 1,040 at the band width)
     - 32.45%
     - FAIL M7 reserve (the scan items also fail there, since chains are
       stitched at placement)
   * - Placed layout of 076f177, same check
     - 1,098 (bands 1,032, margins 33 and 33)
     - 34.53%
     - PASS, 21 of 21
   * - Abstract written from the final layout of 076f177, views read-back
     - 1,098
     - 34.53%
     - PASS at SS and FF, both revisions
   * - That abstract with M7 closed over both margins
       (tests/cases/views_readback_m7_bad.tcl)
     - 1,032
     - 32.45%
     - FAIL, as it should

First revision laid out again
-----------------------------

The flow of 076f177 rebuilt the first revision from the frozen RTL in 11
minutes at 8 threads (DEF sha256 9c3012bd...4b91). The later commits of
this record change the track count's bounds and messages, not the layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6a2191f (bands only)
     - 076f177 (margins open)
   * - Router violations
     - 0
     - 0
   * - Setup WNS, flow extraction, SS
     - +16.9 ps
     - +30.5 ps
   * - Hold WNS, flow extraction
     - +4.2 ps
     - +11.0 ps
   * - Leader loop, tag to bank
     - +49.1 ps, +65.2 ps
     - +59.1 ps, +63.3 ps
   * - Cells in the final report, cell area
     - 124,725, 18,983 um2
     - 133,622, 19,767 um2
   * - Hold buffers (scripts/hold_cells.py), behind input ports
     - 12,246, 8,184
     - 19,830, 8,880
   * - SLVT share
     - 17.5%
     - 18.8%
   * - Model clock insertion at SS, earliest and latest
     - 386.5, 538.3 ps
     - 364.9, 489.6 ps

The blockages move nothing in the core directly, but placement, the tree
and the repairs took another course from the first global route on. The
clock tree came out faster (the models' latest insertion 489.6 ps at SS
against 538.3), and the route stage's three repair rounds added
2,966, 2,473 and 2,238 hold buffers, the last round with no hold violation
left: the repair pads endpoints that meet hold narrowly (13,541 of them in
that round). Earlier runs recorded here, on earlier versions of the flow,
left between 12,441 and 31,202 hold buffers, so the count moves with the
tree and the repairs more than with the floorplan.
It is listed as a weakness in the README; no setting was changed for it.

Second revision by its ECO again
--------------------------------

The ECO script of 215c491 on the new database gave 0 router violations but
setup -5.2 ps at SS by the flow's extraction, from u_issue.cmp_scope[1]
through eco_scope_n (OR2x2 beside the scope flops, 17.3 fF of wire to
spare_21, 76 ps with a 114 ps slew into the spare) to data bank 14's enable.
Commit 8977d9b makes that new gate OR2x4: setup +4.1 ps, now from the tag
macro through the way 3 epoch spares to bank 14's enable, hold +9.9 ps, 0
router violations, 13 cells added (DEF sha256 9c618037...53a9).

Sign-off runs
-------------

Both runs were made in clones of their own, each with its own copy of the
synthesized netlist, the final DEF and the GDS from the builds above (and,
for the second revision, the patched sources and the first revision's DEF
as the frozen start). Two whole runs do not fit in the machine's 47 GB
together, so the first revision had the whole run, started first, and the
second a run of every check but the timing audit and the checks that wait
for it, started once the first run's routing check had passed. The second
revision's whole run came later, alone on the machine.

First revision: whole run at 076f177
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lsu.toml -j 7 --record``, started 19:50 UTC.

It gave SIGNOFF PASS in 4 h 08 min; the sign-off command's own process
held up to 15.3 GB. The two timing audits ran from about 35 minutes in to
4 h 08 min, one trace of the ports each in about 1 h 45 min, with the
second revision's run and a CI trial beside them for part of that time.
runs/signoff.csv is the file that ``--record`` wrote.

.. code-block:: text

   PASS  lock, size, placement, grid, structure, design, crossings, equiv,
         bench (14 of 14), rtl, coverage, lvs, parasitics, electrical,
         slack (36 of 36), corners, macros, power, ir, gatesim (20 of 20),
         routing (6 of 6), mutants
   PASS  drc          3 of 3 items passed, 3928 s
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
           note: 106032 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 14841 s
   PASS  clocks       10 of 10 items passed, 14844 s
   PASS  constrained  19 of 19 items passed, 14844 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          21 of 21 items passed, 14856 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   rebuilt, frozen, antenna, levels, faults, record
   figures: power_mw=176.74 setup_slack_ns=0.043294 hold_slack_ns=0.011316
            timed_endpoints=95654 exceptions=8 excepted_endpoints=4
   SIGNOFF PASS lsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check read a port skew of 29.4 ps, a clock slew of 32.1 ps and
a clock skew of 54.2 ps; the static drop was 2.11% at most (14.8 mV on
VSS), and the macros took 143.8 mW of the 176.7 mW.

Second revision: every check but the timing audit, at 452b3f9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lsu_eco.toml --only`` lock, design, bench, gatesim,
size, equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack and electrical,
``-j 3``, started 58 minutes after the first run. Coverage and mutants of
this RTL and bench run in CI. It took 1 h 47 min, and its own process held
up to 16.5 GB.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, frozen (7 of 7),
         equiv, lvs, crossings, rtl, parasitics, electrical, slack (36 of
         36), corners, macros, bench (15 of 15), power, ir, routing,
         gatesim (22 of 22)
   PASS  drc          3 of 3 items passed, 6383 s
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
   figures: power_mw=176.75 setup_slack_ns=0.004138 hold_slack_ns=0.00896
            cells_added=11 cells_removed=2 cells_moved=0 nets_rerouted=188
   SIGNOFF PARTIAL lsu_eco (not signed off): 22 passed; not run: coverage,
   mutants, antenna, clocks, sdc, constrained, exceptions, rebuilt, levels,
   goals, faults, record

Second revision: whole run at a481885
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lsu_eco.toml -j 7 --record``, started 00:37 UTC, in
a clone at a481885 (no commit after 8977d9b changes an input of the
layout), with the same copies of the built files as the run above:
the ECO layout's DEF (sha256 9c618037...53a9), GDS and synthesized netlist,
the patched sources, and the first revision's DEF (9c3012bd...4b91) as the
frozen start.

It gave SIGNOFF PASS in 4 h 24 min; its largest process held up to
20.2 GB. Nothing else ran beside it but the views read-back's broken cases
(under a minute). The two timing audits ran from about 30 minutes in to
4 h 24 min, one thread a mode: the second trace of the functional mode had
reached port 4,110 of 5,925 at 3 h 59 min and went on at about 41 ports a
minute. runs/signoff.csv gained its 16 figures (rows lsu_eco) from
``--record``; the first revision's rows stayed as they were.

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, bench (15 of 15),
         crossings, coverage (lines 99.662%, branches 99.583%), frozen
         (7 of 7), equiv, lvs, rtl, parasitics, electrical, slack (36 of
         36), corners, macros, gatesim (22 of 22), power, routing (6 of 6),
         ir, mutants (30 of 30, control 19 of 20)
   PASS  drc          3 of 3 items passed, 3735 s
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
           note: 106052 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 15820 s
   PASS  clocks       10 of 10 items passed, 15821 s
   PASS  constrained  19 of 19 items passed, 15822 s
           note: timed by set_max_delay alone, with no port budget: rst_n
   PASS  sdc          21 of 21 items passed, 15828 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   rebuilt, antenna, levels, faults, record
   figures: synth_cells=91360 cell_area_um2=19769 power_mw=176.75
            setup_slack_ns=0.004138 hold_slack_ns=0.00896
            timed_endpoints=95662 exceptions=8 excepted_endpoints=4 eco_cells=11
   SIGNOFF PASS lsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 11 cells added, 2 removed, 0 resized, 0 moved and
188 nets rerouted, with no change to ports, clock tree, placement, pins,
pin order or outline. The clocks check read a port skew of 29.4 ps at SS
(22.1 ps at TT, 19.7 ps at FF) over 8,515 port registers and a clock slew
of 32.1 ps at TT over 21,013 pins; the static drop was 1.96% on VDD
(13.7 mV) and 2.11% on VSS (14.8 mV), and the macros took 143.8 mW of the
176.7 mW. Slack, IR drop and power equal those of the partial run above,
on the same layout.

Worst paths of the functional mode (the shift mode's setup paths are
scan_clk paths with over 850 ps to spare, and its hold paths are those
below):

.. list-table::
   :header-rows: 1

   * - Corner, check
     - First revision
     - Second revision
   * - SS setup
     - +43.3 ps, l2_fill_valid to the enable of fill clock gate
       u_icg_part24
     - +4.1 ps, tag macro to the enable of data bank 14, through the way 3
       epoch spares of the ECO
   * - TT setup
     - +141.0 ps, l2_fill_valid to fill clock gate u_icg_part1
     - +141.1 ps, the same path
   * - FF setup
     - +194.1 ps, l2_fill_valid to u_icg_part24
     - +194.6 ps, the same path
   * - SS hold
     - +31.3 ps, coalescer lane 13 word to u_issue.replay_lane_word[66]
     - +28.6 ps, u_issue.held_addr[27] to the ECO's flop
       u_issue.cmp_ctrl_miss
   * - TT hold
     - +18.6 ps, between two u_issue.replay_lane_word registers
     - +17.0 ps, held_addr[27] to cmp_ctrl_miss
   * - FF hold
     - +11.3 ps, bank 14 output register to its load crossbar slice
       register
     - +9.0 ps, held_addr[27] to cmp_ctrl_miss

Both revisions' static drop is 1.96% on VDD (13.7 mV) and 2.11% on VSS
(14.8 mV) at 177 mW in the drop analysis.
