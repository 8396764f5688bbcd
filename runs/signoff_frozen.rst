Whole sign-off run on the frozen RTL
====================================

The whole sign-off run was made at commit 1b8abdd on the final layout that
the flow of b4660bd builds from the frozen RTL (a9afb71), with 3 cores, in a
clone of the repository with its own copy of the build, so that no later
edit could reach it. Two fixes went in just before it, each from an
``--only`` run on the same layout:

* The crossings check failed 2 of 4 items. The reset synchronizer's second
  stage also drives the port reset, which a synchroniser entry of three
  stages does not allow, and the shift-mode entry matched nothing, because
  the check does not search the shift mode. The configuration now lists the
  first two stages as the synchronizer, and the third as an ordinary
  register, and crossings passes.
* Static IR drop passed (2.89% on VDD, 2.73% on VSS, against 3%) with the
  macro grid over the dirty masks, so its open item was removed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    6 of 6 items passed, 145 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  placement    4 of 4 items passed, 206 s
   PASS  crossings    3 of 3 items passed, 581 s
   PASS  equiv        6 of 6 items passed, 992 s
   PASS  lvs          7 of 7 items passed, 1535 s
   PASS  grid         7 of 7 items passed, 1675 s
   PASS  rtl          6 of 6 items passed, 3314 s
   PASS  coverage     3 of 3 items passed, 3767 s
   PASS  macros       15 of 15 items passed, 3894 s
   PASS  bench        14 of 14 items passed, 3899 s
   PASS  parasitics   3 of 3 items passed, 4604 s
   PASS  electrical   13 of 13 items passed, 4605 s
   PASS  slack        36 of 36 items passed, 4611 s
   PASS  corners      11 of 11 items passed, 4611 s
   PASS  power        4 of 4 items passed, 4934 s
   PASS  ir           2 of 2 items passed, 5783 s
   PASS  routing      6 of 6 items passed, 6731 s
   PASS  gatesim      20 of 20 items passed, 7994 s
   FAIL  drc          3 of 5 items passed, 10534 s
           fail rule/M7.W.2: 86 of 'Max. horizontal width of M7 : 640nm' at (53.70, 160.11) in mahimahi_lsu, (56.90, 162.81) in mahimahi_lsu, (56.90, 152.01) in mahimahi_lsu and 83 more; stock blocks have none
           fail rule/V6.S.1-2-3: 930 of 'Min. spacing between V6 : 45nm' at (53.21, 160.11) in mahimahi_lsu, (53.21, 160.23) in mahimahi_lsu, (57.06, 162.93) in mahimahi_lsu and 927 more; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 11107 s
           note: survivor 21 (all): rtl/mahimahi_lsu.sv:307: u_issue.held_scope[0] stuck at 1 in 'held_scope == lsu_pkg::SCOPE_SYSTEM', in the logic of u_tag_stage.fill_sys (Yosys's $eq, pin A, bit 0 of 2)
           note: survivor 107 (control): rtl/lsu_miss_unit.sv:270: '(state == FILL_WAIT) && fill_valid' stuck at 0, in the logic of u_miss_unit.tag_read
   N/A   frozen, antenna, rebuilt

.. list-table:: Worst slack by mode and corner
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +24.5 ps
     - +18.9 ps
   * - func, FF
     - +211.0 ps
     - +7.4 ps
   * - shift, SS
     - over 800 ps
     - +20.1 ps
   * - shift, FF
     - over 800 ps
     - +7.7 ps

The worst setup path at SS starts at u_issue.replay_pending and ends in the
store crossbar. Static drop is 20.3 mV on VDD at dirty mask 2 and 19.1 mV on
VSS at dirty mask 5.

DRC found two rules broken in the supply grid, both at the M6 to M9 via
stacks that join each M6 strap to the M9 strap of its net. The markers above
lie on the M6 straps (every 5.4 um in y) under the M9 pairs (every 24.9 um
in x). A stack's M7 pad is as wide as the M9 strap over it (1.576 um, the
limit being 0.64 um), and its V6 cuts stand 34 nm apart where the deck wants
45 nm. The deck ran on a fifth of the die, so every stack is likely to break
both rules. The M6 to M9 connection needs narrower via arrays on M7 and a
wider V6 cut pitch, which was not tried in this session because each DRC run
takes over an hour.

Survivor 21 is the system-coherent flag of a fill, which no port shows in
this revision. Survivor 107 removes the tag row read that the miss unit makes
when the fill arrives. That read is redundant in this design: from the victim
read to the tag write only the held set is read, issue is closed, nothing
writes the tag macro and the macro holds its output, so the row that the
fill merges its way into is the same either way. A probe in a scratch copy
of the tag stage compared that row with the macro's contents at every fill,
with the mutant on, over about 9,400 fills of the random, corners and
reset_mid runs, and never saw them differ. No bench case can catch it, and
it is listed as an open item.

The timing audit
----------------

The clocks, sdc, constrained and exceptions checks read a timing audit in
func/SS. On the routed layout it traces the registers of each of the 5,930
ports, once before and once after the exceptions are applied. Its first
pass reached 1,017 ports after 52 minutes and 3,105 after 92 minutes, 20 to
50 a minute as the load of the machine changed, so the two passes need
several hours after the other checks, more than the session had left. The same audit on the placed layout,
with ideal clocks and no extracted wires, takes about 12 minutes in the
early run of CI, and there sdc, constrained and exceptions pass. The routed
layout adds propagated clocks, extracted wires and port delays that count
from a reference pin at the mean clock arrival. Which of these slows the
audit was not measured.

The clocks row of the open items starts with 'tool:'. The project's port
skew script stands in for the port register skew, and the early run for the
constraint checks. goals, faults, levels and record were not reached either
in this run; goals, faults and levels were judged in ``--only`` runs on the
layout of bb02c2f below, and record was not, so runs/signoff.csv does not
exist yet.

Port register skew
------------------

While the run went on, the port skew script measured each port register
against the mean clock arrival over every register on the extracted layout.
Twelve registers of input queue entry 1, lane 26, behind one leaf of a gated
branch, lay up to +46.2 ps from the mean at SS, over the 45.0 ps (5% of the
period) that the clocks check allows:

.. code-block:: text

   FAIL port_skew/slow +46.2 ps from the mean at u_input_queue.g_entry[1].g_lane[26].lane_data[1]$_DFF_P_/CLK (limit 45.0 ps, 8498 registers)

The route stage of bb02c2f now gives the leaf buffer above each port
register that is more than 38 ps late, and the buffer above that leaf, the
SLVT cell of the same size. The footprint is the same, so no route moves.
Five buffers were swapped:

.. list-table::
   :header-rows: 1

   * - Figure
     - b4660bd
     - bb02c2f
   * - Worst port register, SS
     - +46.2 ps
     - +27.3 ps
   * - Worst port register, FF
     - not measured
     - +21.8 ps
   * - Setup WNS, SS (flow's extraction)
     - +10.2 ps
     - +10.2 ps
   * - Hold WNS, FF (flow's extraction)
     - +7.9 ps
     - +9.0 ps

The layout of bb02c2f passes the routed-layout, floorplan, scan shift and
four-state checks, the clock report and the equivalence check. An ``--only``
run of the sign-off on it at 730ad7b gives:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 4193 s
   PASS  slack        36 of 36 items passed, 4196 s
           pass setup/func/SS: 0.024452 ns (at least 0), u_issue.replay_pending$_DFFE_PP_/QN to u_store_xbar.g_hold[7].low_data_q[38]$_DFF_P_/D
   PASS  routing      6 of 6 items passed, 4812 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

Hold at FF rose from +7.4 to +9.6 ps. The goals check of that run could not
judge its figures, which come from the bench and placement checks that the
run left out. A second ``--only`` run with them passes all seven goals:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
           pass bench_line_rate: 1 (at least 1)
           pass bench_load_hit_latency: 8 (at most 8)
           pass die_width_um/max: 203.47 (at most 203.48)
           pass die_height_um/max: 259.47 (at most 259.48)
           pass die_area_um2: 52795 (at most 52795)
