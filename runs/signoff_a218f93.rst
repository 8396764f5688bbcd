First whole sign-off run
========================

The first whole run of the sign-off command was made on the layout of commit
a218f93 (RTL of a9afb71), with 3 cores, on copies of its synthesized netlist,
final DEF and GDS so that later flow runs could not change them under it. The
configuration was signoff/lsu.toml with only those three paths moved. The run
was still going (timing, DRC, mutants and gate-level checks) when these lines
were taken, so the checks below are all it had judged.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   FAIL  crossings    2 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.7801 % (at most 3), 26.5 mV at u_dirty_tracker.g_mask[5].u_macro.u_macro
           fail drop/VSS: 3.272 % (at most 3), 22.9 mV at u_dirty_tracker.g_mask[3].u_macro.u_macro
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst u_coalescer.g_lane[31].u_gate.u_icg/SE 0.3224 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -8.3e-05 ns, u_store_miss_buffer.send_data[902] to u_l2_link.l2_req_wdata[902]; 1 of 44860 endpoints
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed

Setup passed in both modes at both corners. The worst clock path at the slow
corner in the functional mode has +34.4 ps (u_issue.replay_pending into the
store crossbar), and hold at the slow corner +28.3 ps.

The static drop misses its 3% limit at the dirty-mask macros. The masks were
moved from columns in the east third into rows just inside the bank rows to
clear the west-east routes, and the macro grid that feeds their M4 pins was
not re-derived for the new places, so their current comes a long way on thin
straps. The next step is a macro grid over each mask row tied to the M5 and M6
straps, then a new drop run.

The one hold miss (0.08 ps) and the four slews over the limit by 2.4 ps on the
scan-enable tree are for the routed repair. The flow of c744423 keeps 4 ps of
hold and a 10% slew margin in that repair, but its layout has not been
signed off.

The bench, coverage, mutant and gate-level checks of this run failed on one
run, r1_stale_row in
the hazards run. They read the bench from the working tree, which held an
uncommitted edit of the bench while the run went on; at gate level that edit's
new case (case_store_credit_zero) hung on its watchdog on the synthesized and
the final netlist alike, and every other run passed there from all four
starts. The bench of commit
114a5c6 passes every run in the CI step (bench and mutants, from a fresh
clone), so those results are not counted here. The committed bench has
not yet been run at gate level. crossings failed
on 2 of its 4 items, and the failing items were not read before these lines
were taken. Not judged yet: clocks, sdc, constrained, exceptions, drc,
goals, faults and record.
