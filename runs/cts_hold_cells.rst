Hold cells at the clock tree
============================

With the dirty masks in rows, the clock tree stage of the flow added 37,026
hold buffers to the placed design of the record on the dirty masks in rows,
and 145,824 cells stood after it. Most of them sit on the input ports behind
sh_req_addr, sh_req_data and l2_fill_data. Every input is timed from the
mean clock arrival with the early derate (the specification's input minimum
of 0 ps), while its queue or link register is captured with the late one, so
each input needs about 5% of twice the insertion delay, plus the uncertainty
and the hold time, in delay cells. One input at the fast corner:

.. code-block:: text

   255.3  reference clock arrival (early)        launch
     3.2  port to register
   294.5  queue register clock arrival (late)   capture
     8.0  clock uncertainty
     5.8  library hold time
    49.8  ps to fill with delay cells

The platform bars every xp size, the HB1xp67 to HB4xp67 delay cells among
them, so the repair built these 50 ps out of BUFx2 and BUFx4 cells of about
10 ps each. The scan links between clock leaves and short paths between
registers on different branches took the rest.

Fixes
-----

Each change was tried on the same placed database (netlist of 91,548 cells)
and kept only if it cut the hold cells:

* Hold repair alone may use the four HB cells. HB4xp67 gives 31 ps at the
  fast corner against 10 ps for BUFx2.
* A clock gate with more than 256 registers gets a copy for each cluster of
  up to 256, cut by halves along the longer side. The gates of the link fill
  and write data, the store-miss buffer and the replay registers each spread
  over 1,000 to 1,400 registers, needed four or five levels below the gate,
  and held every other branch back by as much.
* The scan chains walk the clock leaves depth first along the tree, so that
  a link between two leaves mostly joins siblings or cousins.
* The tree builder put a leaf buffer in front of each of the two clock mux
  pins that clk reaches. The mux is now driven by the first buffer after the
  port.
* The tree may use BUFx16f and BUFx24, with BUFx24 at the root.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Hold buffers
     - Cells after it
     - Mean insertion delay, slow / fast
   * - Flow before
     - 37,026
     - 145,824
     - 473 / 285 ps
   * - Delay cells for hold repair
     - 19,441
     - 128,239
     - not measured
   * - and gate copies, scan by tree order
     - 15,009
     - 124,492
     - not measured
   * - and the mux driven from the port buffer
     - 12,741
     - 121,961
     - 437 / 261 ps
   * - and BUFx16f and BUFx24 in the tree
     - 11,949
     - 120,452
     - 382 / 239 ps

The last column is the mean arrival at the 21,039 registers. The hold cells
on the scan links fell from 4,461 to 346. Those on input ports fell from
23,186 to 7,903, still two cells an input on average, because 40 to 50 ps at
the fast corner is more than one HB4xp67 gives. Short paths between registers on
different branches keep about 2,800.

These did not help and were left out:

.. list-table::
   :header-rows: 1

   * - Tried
     - Hold buffers
     - Why it was dropped
   * - Hold margin 0 ps instead of 5 ps
     - 13,103
     - no fewer cells
   * - Gate copies for every 64 registers
     - 12,747
     - no shorter tree, more clock wire
   * - Registers behind the input ports clocked a stage early
     - 13,193
     - the mean moved with them, and the paths from the queue to the
       coalescer took the cells instead
   * - Clock slew aim of 60 ps (earlier placement)
     - 20,760
     - hold times grew with the slew, and the tree was no shorter

Ports
-----

The signoff electrical check wants a buffer or pad at every switching port,
and 2,259 outputs and 105 inputs met logic directly. The placement stage now
buffers every output, and the clock tree stage buffers each port that hold
repair or the scan order left bare. That adds about 2,400 cells, so the same
placed database ends the clock tree stage with 122,815 cells. The full flow
run with these changes is recorded in the table of runs.

The aims of 8,000 hold buffers and 120,000 cells after the clock tree are
not met. The input ports alone need about 7,900 cells while their capture
registers sit at the mean arrival.
