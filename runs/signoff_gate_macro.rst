Whole sign-off run on the layout with clock gates cut at macros
===============================================================

The final layout that the flow of commit 6a2191f builds (layout run
full_rows_gate_macro, record "Whole sign-off run alone, and clock gates cut
at macros") was judged by a whole sign-off run at commit f59b61f, whose
flow is the same, with 10 jobs and `--record`, in a clone with its own copy
of the synthesized netlist, the final DEF and the GDS. The layout was built
again from an empty build folder before the run (`make final`, 14 min 28 s,
124,725 cells, setup +16.9 ps and hold +4.2 ps by the flow's extraction, the
figures of 6a2191f). No other whole run shared the machine. A CI trial and
the second revision's ECO, bench, coverage, mutant and gate-level runs did,
at up to 8 threads.

Whole run
---------

The run ended after 5 h 57 min with SIGNOFF FAIL. Every item that judges the
design passes. The one failing item is the pending-list item of the clocks
check: the row lsu:clocks, written while no run had judged this layout,
stood under a check with nothing failing, and a pending row under a passing
check fails the run.

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, bench, macros,
         coverage, crossings, equiv, rtl, lvs, gatesim, parasitics,
         electrical, slack, corners, power, drc, routing, mutants, ir,
         exceptions, constrained, sdc, goals
   FAIL  clocks       10 of 11 items passed, 21407 s
           fail pending/*: nothing fails under the pending row lsu:clocks: remove the row
   SIGNOFF FAIL lsu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row is now removed, together with the project's row for sdc,
constrained and exceptions, which pass. No whole run has been made since,
so the block has no SIGNOFF PASS yet.

Timing audit
------------

The audits of the two modes started 44 minutes in, side by side, each in
one thread and about 4 GB. Each traces every one of the 5,925 ports twice.
In the functional mode the first trace took 2 h 29 min and the second
2 h 28 min, and shift ended a few minutes earlier. The 1,024 fill data
inputs and the 1,536 request address inputs are the slow part, at about 25
ports a minute. With patience 6 the audit had six hours and ended after
5 h 14 min, inside its time-out.

.. code-block:: text

   pass slew/func/TT | 35.624 ps (at most 60), u_return.g_lane[28].data_q[15]$_DFF_P_/CLK; 0 of 21013 pins over
   pass port_skew/func/SS/clk | 0.026798 ns (at most 0.045045), u_l2_link.l2_req_wdata[1012]$_DFF_P_/CLK at 0.4568, mean 0.43; 0 of 8519 port registers over
   pass port_skew/func/FF/clk | 0.023482 ns (at most 0.045045), u_l2_link.l2_req_wdata[811]$_DFF_P_/CLK at 0.2925, mean 0.269; 0 of 8519 port registers over
   pass endpoints/func | 0 endpoints are unconstrained

The sign-off clock slew (35.6 ps) and port skew (+26.8 ps at SS, +23.5 ps
at FF) agree with the project's scripts on the same layout (35.9 ps, +30.8
and +25.9 ps, the port skew script reading 8,498 port registers against the
mean of all 21,013 registers).

Figures
-------

.. list-table:: Layout of 6a2191f, whole run at f59b61f, against the layout of de785e2 (run at 7d66c0d)
   :header-rows: 1

   * - Figure
     - de785e2
     - 6a2191f
   * - Setup WNS, func, SS / TT / FF
     - +30.7 / +131.5 / +184.0 ps
     - +20.3 / +115.1 / +165.7 ps
   * - Hold WNS, func, FF / TT / SS
     - +5.1 / +13.4 / +21.2 ps
     - +1.2 / +8.2 / +14.2 ps
   * - Clock slew at TT, sign-off
     - no verdict (64.3 ps by the script)
     - 35.6 ps, 0 of 21,013 pins over
   * - Port register skew, SS / FF
     - no verdict
     - +26.8 / +23.5 ps (limit 45.0 ps)
   * - Static IR drop, VDD / VSS
     - 1.96% / 2.11%
     - 2.21% (15.5 mV) / 2.12% (14.8 mV), limit 3%
   * - DRC
     - 0 on 110 windows
     - 0 on 110 windows
   * - Power (workload, TT)
     - 176.1 mW
     - 175.5 mW, 143.8 mW of it in the macros, 3.7 mW leakage
   * - Cells placed, utilization (sign-off's count)
     - 127,010
     - 124,740, 66.8%
   * - Wire length
     - 2.228 m
     - 2.193 m
   * - Timed endpoints, exceptions
     - no verdict
     - 95,726, 8 exceptions on 4 endpoints
   * - Coverage, mutants
     - 99.66% / 99.58%, 29 of 30 and 19 of 20
     - the same

The worst setup path at every corner is the fill valid input to the
enable of a copy of the fill data's clock gate, and the worst hold at FF is
a store data register of bank 14. Hold at FF is
the thinnest figure of the block, +1.2 ps after the 8 ps uncertainty.

Not run
-------

No whole run has been made with the pending rows removed, and none has
judged the second revision; its own runs are in the record "Functional ECO:
system-scope loads miss without the system-coherent flag".
