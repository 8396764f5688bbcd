Mahimahi-LSU integration notes
==============================

Mahimahi-LSU is hardened once as the block mahimahi_lsu, and the chiplet
places 40 copies, one for each compute unit. Each copy faces its issue stage
on the west edge and its L2 slice on the east edge. The port behaviour is
specified in the Interface page, and the floorplan figures are derived in
the Plan.

Views
-----

Two revisions are delivered. The base revision ships first. The ECO
revision adds CTRL bit 1, under which a system-scope load misses on a line
filled without the system-coherent flag. Both revisions have the same
outline, pins and abstract, so you can swap one for the other without
touching the chiplet floorplan. Their GDS, netlist, parasitics and timing
models differ.

Run ``make views`` once the final stage is built. It writes the views into
``views`` under the build folder (``build/lsu/views`` by default):

====================== =======================================================
File                   Content
====================== =======================================================
mahimahi_lsu.gds       Layout of the final stage with the cell layouts merged
mahimahi_lsu.lef       Abstract of the routed block
mahimahi_lsu_SS.lib    Timing model at the slow corner (SS, 0.63 V, 100 C)
mahimahi_lsu_FF.lib    Timing model at the fast corner (FF, 0.77 V, 0 C)
mahimahi_lsu.v         Verilog netlist of the routed block
mahimahi_lsu_pg.v      The same netlist with the VDD and VSS connections
mahimahi_lsu.spef      Extracted parasitics of the final stage
mahimahi_lsu_func.sdc  Constraints of the functional mode
mahimahi_lsu_shift.sdc Constraints of the scan shift mode
====================== =======================================================

Run ``make eco-views`` for the ECO revision. It builds the revision with
``make eco`` and writes the same files into ``build/lsu_eco/views``. The
differences between the revisions are listed under Revisions below.

The three SRAM masters (fakeram7_64x256, fakeram_256x64 and
fakeregfile_64x64) are empty cells in the GDS, because the platform has no
layout for them. Their layout must be merged where the chiplet GDS is
assembled.

The SDC files hold the sign-off constraints of each mode written out as
plain commands on the final layout, so they need none of the scripts in this
repository. The port delays refer to the clock pin of the register nearest
the mean clock arrival (``-reference_pin``), as the block was signed off.
The README gives the sign-off state of each revision.

``make views-readback`` reads the views back as the chiplet would, for the
revision in ``RESULTS_DIR``. In one timer session a corner, it loads the
technology and cell LEF, the abstract, that corner's model and a top netlist
that instantiates the block once, with an SDC made from the func view. It
fails unless every port of the netlist view is a pin of both the abstract
and the model with the same direction, every instance pin is bound, clk is
a clock pin, every sh_* and l2_* pin has a setup and a hold check, and no
worst slack through the block is negative. It then opens the GDS with
KLayout and checks that its one top cell is mahimahi_lsu, that its outline
is the die, and that every master of the netlist is placed as often as the
netlist uses it and holds shapes, the three SRAM masters excepted. The
check does not read the shift SDC, the SPEF or the power netlist, and it
does not compare the abstract's obstructions or the GDS layers with the
layout, except that it counts the M7 tracks that the abstract leaves open
and fails below a third of them. Both revisions pass it at SS and FF on the
views written at commit 726a8d4 (1,098 of the 3,180 M7 tracks open), and
``make views-readback-bad`` shows it failing on an abstract and a model
that each lack a pin, on an abstract with M7 closed over the core margins
and on a GDS with one empty cell, made from the first revision's views.

Placement and pins
------------------

Place the block unrotated, with its long edges facing west and east. The
die is 203.472 x 259.470 um, and the core inside it 199.152 x 255.150 um.

======= ===================================================================
Edge    Pins, from the south end (west and east) or the west end (south)
======= ===================================================================
West    Lanes 0 to 15, the shader control band, lanes 16 to 31. Each lane
        band holds that lane's sh_req_addr, sh_req_data, sh_req_mask,
        sh_ret_data and sh_ret_mask bits, alternating between M4 and M6
East    Bytes 0 to 63, the address and control band, bytes 64 to 127. Each
        byte band holds that byte's l2_req_wdata, l2_req_be and
        l2_fill_data bits, alternating between M4 and M6
South   scan_in, scan_en, test_mode, scan_clk, clk, rst_n, scan_out, on M5
        in the gap in the middle of the south bank row
North   None
======= ===================================================================

The issue stage should drive the west pins in the same lane order, and the
L2 slice the east pins in byte order, so that no lane or byte crosses
another on the way in.

Abstract
--------

The abstract has a pin for each of the 5,930 signal ports and the two supply
pins, and its outline is the die.

================ ============================================================
Layers           Content of the abstract
================ ============================================================
M1 to M6         One obstruction over the whole die. The signal pins on M4,
                 M5 and M6 lie at the die edge inside it.
M7               Obstructions between the free bands and core margins,
                 which stay open
M8               VDD and VSS pins on the 47 and 48 straps of the nets (one
                 every 5.4 um for each), with obstructions over them
M9               VDD and VSS pins on the 8 straps of each net, with one
                 obstruction over each VDD and VSS pair
Implants         One obstruction over the die for each of LVTN, LVTP, SLVTN
                 and SLVTP
================ ============================================================

Free M7
-------

A third of the M7 tracks over the block is free for the chiplet's
north-south routes: 1,098 of the 3,180 M7 tracks across the die (34.5%),
counting only those where a minimum-width wire lies inside the free M7 at
minimum spacing from the obstructions. The free M7 runs the full height of
the block, in the two core margins at the die edges and in 8 vertical bands
of 130 tracks (8.320 um), centred in periods of 24.894 um across the core.
Measured from the west edge of the die, they lie at:

============ ==================
Free M7      x (um)
============ ==================
West margin  0.000 to 2.160
Band 0       10.447 to 18.767
Band 1       35.341 to 43.661
Band 2       60.235 to 68.555
Band 3       85.129 to 93.449
Band 4       110.023 to 118.343
Band 5       134.917 to 143.237
Band 6       159.811 to 168.131
Band 7       184.705 to 193.025
East margin  201.312 to 203.472
============ ==================

You may route straight through the bands and margins on M7, and must not use
M7 anywhere else over the block. The block has no wires and no power vias on
M7 inside them.

Timing models
-------------

Each model is written in a session that loads only its own corner, because
with both corners loaded the fast model gets the slow clock-to-output and
hides hold misses at the chiplet. The models time the extracted parasitics
of the final stage under the functional constraints without their port
drivers, since a driver on clk would be counted into every arc (16.1 ps
at SS and 7.8 ps at FF on this block). The setup and hold checks of the inputs include the block's OCV.
The clock-to-output arcs and the clock tree paths are written without it,
so derate them at the chiplet as you derate its own cells.

The table gives one input and one output of each revision, read by
scripts/model_figures.py from the models that make views and make
eco-views wrote at commit 726a8d4. The first revision's layout is the one
that the flow of commit 076f177 builds, and the second revision's is the
ECO of that layout by the script of commit 8977d9b. The clock edge at clk
is ideal, the output drives 5 fF, and the input has a 20 ps transition. Each
figure is the worse of rise and fall.

========= ====== ============== ============== ============== ==============
Revision  Corner clk to         clk to         Setup of       Hold of
                 sh_ret_data[0] sh_ret_data[0] sh_req_addr[0] sh_req_addr[0]
                 late (ps)      early (ps)     (ps)           (ps)
========= ====== ============== ============== ============== ==============
First     SS     648.6          613.6          -190.7         308.6
First     FF     367.9          351.4          -132.8         198.1
Second    SS     648.7          613.7          -190.8         308.7
Second    FF     367.9          351.4          -132.8         198.2
========= ====== ============== ============== ============== ==============

Each model also states the clock tree of clk as its earliest and latest
arrival: 364.9 and 489.6 ps at SS, 227.3 and 292.3 ps at FF, the same in
both revisions. The earliest is at a register and the latest at a
dirty-mask macro. The func SDC view sets the port drivers from the SS
library, so replace its set_driving_cell lines in a session at FF.

Clock insertion delay
---------------------

The port budgets count from the mean clock arrival at the block's 21,013
registers, so the chiplet must balance clk to that mean, which the models
do not state. The table gives it from the clk pin, read by ``make
clock-report-model`` on each final layout with its extracted parasitics,
one corner a session, under the models' constraints (ideal edge at clk, no
driver, no OCV). The 33 macro clock pins are listed apart.

========= ====== ================ ==============
Revision  Corner Mean at          Mean at
                 registers (ps)   macros (ps)
========= ====== ================ ==============
First     SS     414.0            445.8
First     FF     257.9            274.7
Second    SS     414.1            445.8
Second    FF     257.9            274.7
========= ====== ================ ==============

Under the sign-off constraints, with the clk driver and 5% OCV, ``make
clock-report`` reads a mean of 452.3 ps late and 383.5 ps early at SS, and
279.2 ps late and 238.2 ps early at FF, on the first revision's layout.

Clocks and port budgets
-----------------------

======== ======== ========================================================
Clock    Period   Use
======== ======== ========================================================
clk      900.9 ps Every function of the block
scan_clk 10 ns    Scan shift only, selected inside the block by test_mode
======== ======== ========================================================

The port delays below are the chiplet's share of each path, counted from the
clock at the block's port registers. The block meets its share with setup
uncertainty of 27 ps and hold uncertainty of 8 ps, and with 5% OCV. The
minimum delay is zero on every port.

Because the minimum input delay is zero, every input must hold its data
past the block's own clock insertion, and hold repair fills that time with
delay cells behind the input ports. The first revision's final layout holds
19,830 hold buffers, 8,880 of them in chains that start at an input port
(scripts/hold_cells.py on the netlist of the flow of 076f177), about two for
each of the 3,651 input bits. Most of the rest pad register-to-register
paths that met hold narrowly after routing. They are part of the released cell count and
area. A chiplet that can guarantee a minimum input delay (data held for
some time after its clock edge at the block) would let most of them go,
which takes a new layout of the block and so an agreement with its owner.
The second revision has the same hold buffers.

============== ====================== ======================================
Ports          Chiplet's share        Meaning
============== ====================== ======================================
sh_req inputs  360 ps                 Input arrives by 360 ps after the edge
sh_ret outputs 360 ps                 The chiplet needs 360 ps after the
                                      output leaves the block
l2 inputs      450 ps                 Input arrives by 450 ps after the edge
l2 outputs     450 ps                 The chiplet needs 450 ps after the
                                      output leaves the block
============== ====================== ======================================

Port budgets count from the mean clock arrival at the block's registers, so
the chiplet's tree must balance clk to that point, using the mean insertion
delay under Clock insertion delay above. In scan shift, scan_in and scan_out get a third of the
10 ns period at each end. test_mode is static in each mode, and scan_en is
held high through a shift.

Revisions
---------

The second revision differs from the first only in CTRL bit 1
(SYSTEM_MISS), which resets to 0. With the bit clear it behaves exactly as
the first revision, so you can fit either one and let software set the bit
once the memory model allows it. A CTRL write sets both bits from its data,
so a CONFIG that changes one bit must carry the value that you want in the
other. The Interface page gives the rule.

============================ =============================================
Item                         Second revision against the first
============================ =============================================
Outline, pins, supply pins   The same, and the abstracts are equal byte
                             for byte
Cells                        11 added (9 gates in former fill space and
                             the 2 spare flops that now hold CTRL bit 1
                             and its stage, under their new names), 2
                             removed (those flops' spare names), 0
                             moved, 14 spare cells used
Nets                         188 routed again
Scan                         The 2 flops join chain 8, which grows from
                             1,313 to 1,315 flops
Timing models                Within 0.1 ps of the first revision's
GDS, netlist, parasitics     Changed by the cells and nets above
============================ =============================================

The cell and net counts are the sign-off frozen check's figures (whole run
at commit a481885) for the layout that the ECO script of commit 8977d9b builds
on the first revision's layout of commit 076f177.

Power
-----

VDD and VSS enter on the M9 strap pairs and the M8 straps, which are the
block's supply pins. Connect the chiplet's grid to the M9 pairs, which lie
between the M7 bands.

The block's static IR drop is held to the specification's 3% a rail,
measured from its own supply pins with the macro powers given in the Plan.
On the sustained workload at 1.11 GHz and TT each revision takes 176.7 mW,
143.8 mW of it in the macros (sign-off power checks of the first
revision's whole run at commit 076f177 and of the second revision's whole
run at a481885). The static drop from the M9 supply pins is 13.7 mV on VDD and
14.8 mV on VSS at 0.70 V (1.96% and 2.11%) in both.
In a hierarchy the limit is shared between levels, because their drops add,
so the chiplet's own drop up to these pins comes on top of the block's. Take
the block's 3% out of the chiplet's total before you size the chiplet grid.

Reset and link bring-up
-----------------------

rst_n is asynchronous and is synchronized inside the block, so you can drive
it from any source. Keep clk running while rst_n is low, and hold rst_n low
across at least one rising edge of clk. Then bring the block up as follows:

#. Release rst_n. The block clears its tag rows and dirty bits.
#. Wait for l2_link_up, which rises together with sh_req_ready once the
   clearing is done.
#. The L2 slice grants its credits once l2_link_up is high and none of its
   requests from before the reset is still in flight. Until the first
   credit the block sends nothing.
#. The issue stage starts when it sees sh_req_ready.

You can reset one block alone while the L2 slice and the issue stage keep
running. The block drops everything in flight, including dirty data that
was not yet written back, and the L2 slice must discard the fills and
credits that it owed the block, as the Interface page describes. After scan
shift the block must be reset before functional use.
