Second revision without the timing audit
========================================

The second revision's layout, which `make eco` builds from the first
revision's final database (the ECO script of 215c491, unchanged at
d16c3f7), was to have a whole sign-off run beside the first revision's
whole run at d16c3f7. It did not fit in the machine's 47 GB:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Jobs
     - Started
     - Ended
   * - Both whole runs started together
     - 7 each
     - with the first
     - killed for lack of memory after 13 minutes, when the first run's
       processes held 27.0 GB and its own 23.0 GB
   * - Second whole run started when 30 GB had been free for three minutes
     - 5
     - 39 minutes after the first
     - killed for lack of memory after 17 minutes, when the first run's
       routing check took its processes to 31.5 GB
   * - Every check but the timing audit
     - 3
     - 81 minutes after the first, once its routing check had passed
     - stopped by hand after DRC, 2 h 35 min in

The memory figures are the sums of the resident sets of each run's
processes, sampled once a minute. The sign-off command's own process holds
9.4 GB for the first revision and up to 12.7 GB for the second, and each
timing session about 3.5 GB. `make signoff` now starts the second whole run
only once the first has judged routing, DRC, IR drop, power, mutants and
gate-level runs.

The third run was `signoff run signoff/lsu_eco.toml --only` every check but
sdc, constrained, exceptions, coverage, mutants, gatesim and record, with
its own `--out`. The clocks check that it holds waits for the timing audit,
which the run therefore started as well, so it was stopped once DRC had
passed and only clocks and the checks that come after it were left.
Coverage, mutants and gate-level runs had passed on the same RTL and bench
at 68db9b9 and 683672e.

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, equiv, frozen,
         crossings, lvs, rtl, bench (15 of 15), macros, parasitics,
         electrical, slack (36 of 36), corners, power, ir, routing
   PASS  drc          3 of 3 items passed, 9089 s
           note: the deck ran on 110 of the die's 546 windows; --seed draws others
   not finished: clocks, goals, levels, faults (N/A: rebuilt, antenna)

Worst paths, against the first revision's whole run at the same commit:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - First revision
     - Second revision
     - Path of both
   * - func SS setup
     - +20.3 ps
     - +20.2 ps
     - l2_fill_valid to the enable of the fill clock gate u_icg_part37
   * - func TT setup
     - +115.1 ps
     - +115.2 ps
     - the same
   * - func FF setup
     - +165.7 ps
     - +165.7 ps
     - the same
   * - func FF hold
     - +1.2 ps
     - +1.2 ps
     - store crossbar hold register of bank 14 to its store data register
   * - func TT hold
     - +8.2 ps
     - +7.6 ps
     - coalescer lane 15 data to the replay data register
   * - func SS hold
     - +14.2 ps
     - +14.2 ps
     - coalescer lane 11 word to the replay word register
   * - shift SS setup, scan_clk
     - +6160.1 ps
     - +6160.4 ps
     - scan_in[15] to the input queue's lane 31 address register

Static IR drop is 15.5 mV on VDD and 14.8 mV on VSS at 0.70 V (2.21% and
2.11%), and total power is 176 mW in both revisions, as the drop analysis
states it. The ECO cells change neither figure at this precision.

No whole run has judged the second revision, so it has no sign-off verdict.
The timing audit, the clocks check (port skew and clock slew at sign-off),
the goals and the record check are the part that is missing.
