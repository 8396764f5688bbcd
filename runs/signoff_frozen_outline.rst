Whole sign-off run on the frozen outline
========================================

The specification's limits now hold the frozen outline as a goal (die area
52,790 to 52,800 um2), and commit d16c3f7 copies them. The first revision's
final layout, which the flow of commit 6a2191f builds, was judged by a
whole sign-off run at d16c3f7, with 7 jobs and `--record`, in a clone with
its own copy of the synthesized netlist, the final DEF and the GDS. The
layout was not rebuilt for the run: it is the build of the same flow made
earlier on this machine, whose stage hashes matched the commit's inputs.
The CI trial from a fresh clone at ed86c07, which built both revisions from
an empty build folder while the run went on, gave DEFs equal byte for byte
to the ones judged here (sha256 72684e48...f929 for the first revision's,
124,725 cells, and 543c93fb...3280 for the second's).

Whole run
---------

When this record was written, 5 h 30 min into the run, it had passed every
check that had ended, 23 of them, and the timing audit was still tracing
the request address inputs. The clocks check and the goals wait for the
audit, and the earlier whole run on the same layout (f59b61f) passed all
three. The N/A lines (rebuilt, frozen, antenna) are left out below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Its processes held up to 31.5 GB together (the sum
of their resident sets, sampled once a minute), most of it in the first 95
minutes, when DRC, routing, IR drop, power, mutants and gate-level runs ran
beside the timing sessions; the sign-off command's own process held 9.4 GB.
From then on only the two timing audits ran, one thread and about 3.9 GB
each, and the run held about 17 GB. For part of the time other work shared
the machine: the second revision's runs (one killed twice for lack of
memory), a CI trial, and the views and bench work at one or two threads.

Timing audit
------------

The audits of the two modes started 51 minutes in, side by side, each in
one thread. Each traces every one of the 5,925 ports twice, in the order of
their names, so the 1,024 fill data inputs come first and the 1,536
request address and 1,024 request data inputs last. At 5 h 30 min the
functional audit's second trace had reached port 3,066 of 5,925, moving at
about 22 ports a minute on the request address inputs.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Path
   * - func SS setup
     - +20.3 ps
     - l2_fill_valid to the enable of the fill clock gate u_l2_link.u_fill_gate.u_icg_part37
   * - func TT setup
     - +115.1 ps
     - the same
   * - func FF setup
     - +165.7 ps
     - the same
   * - func SS hold
     - +14.2 ps
     - u_coalescer.g_lane[11].lane_word[3] to u_issue.replay_lane_word[58]
   * - func TT hold
     - +8.2 ps
     - u_coalescer.g_lane[15].lane_data[26] to u_issue.replay_lane_data[506]
   * - func FF hold
     - +1.2 ps
     - u_store_xbar.g_hold[14].low_data_q[12] to u_data_banks.g_bank[14].u_bank.store_data[12]
   * - shift SS / TT / FF setup, scan_clk
     - +6160.1 / +6292.8 / +6364.4 ps
     - scan_in[15] to u_input_queue.g_entry[0].g_lane[31].lane_addr[19]
   * - shift SS / TT / FF setup, reset
     - +852.2 / +866.9 / +874.3 ps
     - rst_n to u_reset_sync.stage1_n
   * - shift SS / TT / FF hold
     - +14.2 / +8.2 / +1.2 ps
     - the same paths as func, on the scan clock

The hold path at FF is read element by element against the flow's
extraction in the runs record "Hold at the fast corner, flow and sign-off
extraction".

Static IR drop is 15.5 mV on VDD and 14.8 mV on VSS at 0.70 V (2.21% and
2.11%, limit 3%), DRC finds nothing on the 110 windows that the deck drew,
and the mutants and coverage are as before (29 of 30 and 19 of 20, 99.66%
of lines and 99.58% of branches).
