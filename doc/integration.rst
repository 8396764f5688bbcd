Mahimahi-LSU integration notes
==============================

Mahimahi-LSU is hardened once as the block mahimahi_lsu, and the chiplet
places 40 copies, one for each compute unit. Each copy faces its issue stage
on the west edge and its L2 slice on the east edge. This page tells you what
you receive, how to place and connect the block, and how to bring it up. The
port behaviour is specified in the Interface page, and the floorplan
figures are derived in the Plan.

Views
-----

Two revisions are delivered. The base revision ships first. The ECO
revision adds CTRL bit 1, under which a system-scope load misses on a line
filled without the system-coherent flag. Both revisions have the same
outline, pins and abstract, so you can swap one for the other without
touching the chiplet floorplan. Their GDS, netlist, parasitics and timing
models differ.

=========== =================================================================
View        Content
=========== =================================================================
GDS         Full layout, macros merged
LEF         Abstract with pins, M1 to M6 blocked, M7 blocked except in the
            free bands, and the M8 and M9 supply straps as pins
Liberty     Timing model of the block at the slow (SS, 0.63 V, 100 C) and
            fast (FF) corners
Netlist     Verilog gate-level netlist of the routed block
SPEF        Extracted parasitics of the routed block
SDC         Constraints for the functional and scan shift modes
=========== =================================================================

The Makefile builds every view from the repository. The README gives the
sign-off state of each revision.

Placement and pins
------------------

Place the block unrotated, with its long edges facing west and east. The
die is 209.30 x 266.76 um.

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

M7 bands
--------

A third of the M7 tracks is free for the chiplet's north-south routes, in 8
vertical bands of 133 tracks running the full height of the block. The
abstract leaves M7 open only in those bands. You may route straight through
them on M7, and must not use M7 anywhere else over the block. The block has
no power vias on M7 inside the bands.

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
the chiplet's tree must balance clk to that point, using the insertion delay
in the Liberty view. In scan shift, scan_in and scan_out get a third of the
10 ns period at each end. test_mode is static in each mode, and scan_en is
held high through a shift.

Power
-----

VDD and VSS enter on the M9 strap pairs and the M8 straps, which are the
block's supply pins. Connect the chiplet's grid to the M9 pairs, which lie
between the M7 bands.

The block's static IR drop is held to the specification's 3% a rail,
measured from its own supply pins with the macro powers given in the Plan.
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
