Hold at the fast corner, flow and sign-off extraction
=====================================================

The worst hold path of the first revision's final layout (the flow of
6a2191f) runs from the store crossbar's hold register of bank 14 into the
bank's store data register. The sign-off slack check of the whole run at
d16c3f7 gives it +1.2 ps at FF, while the flow's own extraction gave +4.3
ps. `make hold-path` reports that one path at FF in a timer session that
loads only the fast corner and the functional constraints, once on the
flow's parasitics (`6_final.spef`) and once on the parasitics that the
sign-off run extracted for FF. The session is the same in both runs, so
the two reports differ in extraction alone.

.. code-block:: text

   make hold-path
   make hold-path PATH_SPEF=<sign-off run folder>/parasitics/FF.spef

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - Flow's parasitics
     - Sign-off's parasitics
     - Difference
   * - Data arrival at the D pin
     - 305.95
     - 303.99
     - -1.96
   * - of which the launch register's QN and the OAI22 after it
     - 63.26
     - 61.34
     - -1.92
   * - Capture clock at the CLK pin
     - 309.00
     - 310.48
     - +1.48
   * - of which the trunk buffers wire32224, clkbuf_2_0_0 and clkbuf_3_1_0
     - 92.70
     - 95.30
     - +2.60
   * - Clock reconvergence pessimism removed
     - 18.20
     - 18.35
     - +0.15
   * - Library hold time
     - 2.82
     - 2.89
     - +0.07
   * - Slack
     - +4.33
     - +0.96
     - -3.37

Sign-off's extraction puts less capacitance on the two short data nets, so
the data arrives 2 ps earlier. It puts more on the long trunk nets behind
wire32224, which the launch and capture branches share only up to
clkbuf_2_0_0, so the capture clock arrives 1.5 ps later after the common
part is removed. The derates (5% early and late on cells and nets), the
corner's Liberty and the uncertainty are the same in both sessions.

The remaining 0.24 ps, between +0.96 ps here and the +1.2 ps of the sign-off
run's own report, comes mostly from the library hold time (2.60 ps there
against 2.89 ps here), which follows the slews that each session computes at
the register's pins. The sign-off session also gives the clock mux
(_093636_) 2 ps less on the capture side, but that part is common to both
branches and its reconvergence credit shrinks by as much.

The whole run at d16c3f7 passes hold at FF, so the layout was not changed
for this path. Should a later layout miss hold at sign-off, the flow's hold
repair would need about 4 ps more margin at FF than it has now, which is
the extraction difference on this path plus its rounding.
