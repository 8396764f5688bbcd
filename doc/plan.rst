Mahimahi-LSU plan
=================

Mahimahi-LSU is the shader load-store unit of one compute unit, with a 32 KB
software-coherent L1. It is hardened once as the flat block mahimahi_lsu in
ASAP7 at 1.11 GHz, and the chiplet places 40 copies. The block is about
85,000 cells and 25 SRAM macros. The behaviour at the ports is specified in
the Interface page, and the internal rules of the pipeline (stops, squashes,
replays and the scoreboard) in the pipeline description. This page gives the
memories, the floorplan, the power grid, the clocks and the budgets, and
derives their sizes.

Pipeline
--------

Every line takes one slot, and every stage ends in a register or at a
macro's input pins. The table follows one line of an instruction accepted at
edge n at DATA_BANKS = 16.

====== ============== =========================================================
Edge   Stage          Work
====== ============== =========================================================
n      accept         Instruction enters the two-entry input queue beside its
                      lane's pins
n+1    coalesce       Leader loop emits one line with its lane mask, word
                      offsets, byte enables and 1,024 bits of lane data
n+2    tag read       Set index reaches the tag macro. Store crossbar, first
                      half
n+3    tag compare    Hit and way drive the enables and address of all 16
                      banks. Store crossbar, second half. A full store writes
n+4    bank out       Bank read data registered beside each bank
n+5    load crossbar  Bank-to-lane selection, first half
n+6    load crossbar  Transport west, second half
n+7    return         Return registers beside each lane's pins
====== ============== =========================================================

A partial store reads its banks at n+3 and writes them at n+5. The miss unit,
the one-line store-miss buffer, the dirty-line vector and the link registers
work behind tag compare.

Memories
--------

A lane address is 48 bits. Bits [6:0] give the byte in the line, bits [12:7]
the set and bits [47:13] the 35-bit tag. The cache has 64 sets of 4 ways.

============ ================== ===== ======================================
Memory       Macro              Count Organisation
============ ================== ===== ======================================
Tag array    fakeram7_64x256    1     Word = set. Way w in bits
                                      [64w+63:64w] holds tag (35), valid,
                                      system-coherent flag and epoch (6),
                                      with 21 bits unused
Data banks   fakeram_256x64     16    Bank b holds bytes 8b to 8b+7 of every
                                      line at word {set, way}
Dirty masks  fakeregfile_64x64  8     Macro k holds the dirty bits of bytes
                                      16k to 16k+15, word = set, bits
                                      [16w+15:16w] for way w
============ ================== ===== ======================================

At DATA_BANKS = 8, bank b is two fakeram_256x64 in depth (512 words of
{set, way, half}) holding bytes 16b to 16b+15, so a line takes two bank
cycles. The same 25 macros are placed in both cases, and each pair of the
bank rows below becomes one bank. The data banks are unmasked, so a partial
store reads, merges and writes. The dirty masks are two-port macros with a
write mask, so a store sets the bits of one way without a read. The
dirty-line vector (256 bits), the tree pseudo-LRU state (3 bits a set), the
epoch and CTRL are flip-flops.

The SRAM timing models are typical only (0.7 V, 25 C). The read access of
218 ps and the setup of 50 ps are therefore derated by 10% to 240 ps and
55 ps at the slow corner, and every figure below that rests on them is an
estimate.

Size
----

================================== ======== =============================
Part                               Flops    Cells
================================== ======== =============================
Input queue                        5,200
Coalesced line and its lane data   1,400
Crossbar, bank and return pipeline 6,400
Link and store-miss buffer         3,400
Control, scoreboard, tags state    3,600
All flops                          20,000   20,000
Store and load crossbars                    35,000
Other logic and buffers                     30,000
Total                                       85,000
================================== ======== =============================

First floorplan
---------------

This is the first floorplan, derived from the estimate of 85,000 cells. The
floorplan script computes the outline from the synthesized area at 57% and
places every macro and pin by query. The outline that the RTL freeze fixes is
given under "Frozen outline" below.

Outline
~~~~~~~

The utilization counts standard cells and macros against the core area.

=================== ================================= ===========
Item                Arithmetic                        Area (um2)
=================== ================================= ===========
Standard cells      85,000 x 0.188                    15,980
Tag macro           1 x 33.25 x 46.80                 1,556
Data banks          16 x 16.72 x 42.00                11,236
Dirty masks         8 x 8.36 x 28.00                  1,873
Total                                                 30,645
Core at 57%         30,645 / 0.57                     53,762
=================== ================================= ===========

West and east are the long edges, with height over width at 1.28, inside
the limit of 1.3. The width is sqrt(53,762 / 1.28) = 204.9 um, rounded up to
3,796 sites of 0.054 um (204.98 um), and the height 1.28 times that, rounded
up to 972 rows of 0.27 um (262.44 um). That gives 56.96% utilization. The
height matters most, because the west edge must carry 32 lane bands of about
8 um and a control band. A core margin of 2.16 um (eight rows) on each side
makes the die 209.30 x 266.76 um.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at commit a9afb71. From then on only the layout flow and the
functional ECO may change the block, and the ECO comes as a patch on the
routed database. Synthesis of the frozen RTL gives 91,767 cells with
14,270 um2 of standard-cell area, and the outline follows from it by the
arithmetic above.

=================== ================================= ===========
Item                Arithmetic                        Figure
=================== ================================= ===========
Cells and macros    14,270 + 14,665 um2               28,935 um2
Core at 57%         28,935 / 0.57                     50,763 um2
Core width          sqrt(50,763 / 1.28), 3,688 sites  199.152 um
Core height         1.28 x 199.152, 945 rows          255.150 um
Core area           199.152 x 255.150                 50,814 um2
Utilization         28,935 / 50,814                   56.94%
Die                 core + 2 x 2.16 um each way       203.472 x 259.470 um
Die area            203.472 x 259.470                 52,795 um2
=================== ================================= ===========

Height over width is 1.281, with west and east the long edges. The die
width, height and area become goals of the block from the freeze on, and the
macro and pin figures below scale with the core as the scripts place them.

Macro placement
~~~~~~~~~~~~~~~

The placement follows the data flow. Requests enter on the west edge and
wait in the queue beside their pins. The coalescer sits at mid-height in the
west third. The coalesced line feeds the tag macro in the centre and the
store crossbar, which fans out to the banks along the south and north edges.
Bank data comes back through the load crossbar to the return registers
beside the west pins. The miss unit, the dirty masks and the link registers
sit in the east, next to the L2 pins.

For a unit-stride access, lane i's word lies in bank i/2. Lanes 0 to 15
enter on the south half of the west edge and banks 0 to 7 form the south
row, so the common crossbar traffic stays within one half.

All macro pins are on the macro's west edge on M4. Positions below are from
the core's south-west corner, in um, for the 85,000-cell outline.

=============== =========== ================== ================= ===========
Macros          Orientation x                  y                 Notes
=============== =========== ================== ================= ===========
Banks 0 to 7    MY, R0      10.16 to 194.82    0 to 42.00        4 pairs
Banks 8 to 15   R180, MX    10.16 to 194.82    220.44 to 262.44  4 pairs
Tag             R0          85.87 to 119.12    107.82 to 154.62  centre
Masks 0 to 3    R0          93.77 to 170.10    56.00 to 84.00    south row
Masks 4 to 7    R0          102.86 to 186.46   178.44 to 206.44  north row
=============== =========== ================== ================= ===========

Each bank row holds four pairs in index order from west to east. In a pair
the western bank is mirrored, so both banks' pins face an 8 um channel that
holds their bank-out registers and write multiplexers. A pair is
2 x 16.72 + 8 = 41.44 um wide, and a gap of 18.9 um between the second and
third pair takes the clock, reset and scan pins. The row is
4 x 41.44 + 18.9 = 184.66 um wide and is centred, which leaves 10.16 um on
each side. The north row is flipped, so that in both rows the address and
enable pins, which lie near the macro's top edge, face the tag macro.

The tag macro's pins face west, and the tag compare and bank-enable drivers
sit beside them. The farthest bank control pins (pair 3 of either row, at a
channel centre 174.1 um east and 42 um from the edge) are about 94 um across
and 89 um up or down from the compare logic, so the enables travel at most
about 185 um.

The dirty masks stand in two rows of four, 14 um inside the bank rows,
masks 0 to 3 in the south row and 4 to 7 in the north row. From west to east
they take turns between the rows: the two halves of the middle gap, then the
east half of bank 4, the west and east halves of banks 5 and 6, and the west
half of bank 7. A north-south line therefore crosses at most one mask, and
with the banks it loses at most 112 um of M1 to M4 out of 262 um. None of
them stands on the line of the tag macro, which with the banks already closes
130.8 um, or in front of a bank channel. Each keeps at least 8 um free west
of its pins, and the east edge keeps about 18 um for the link registers and
the store-miss buffer (about 3,400 flops) between the bank rows. Two columns
of four in the east third had closed 199 um on one line, which global
routing could not cross.

Pins
~~~~

Every edge leaves 2.16 um free at each corner, so 262.44 um of each long
edge carries pins. Pins on the west and east edges alternate between M4
(pitch 0.048 um) and M6 (pitch 0.064 um). The M6 supply straps close about a
sixth of the M6 tracks, and M4 carries no straps at the edge.

======= ============================================ =========== ========
Edge    Pins                                         Band (um)   Layers
======= ============================================ =========== ========
West    3,670: 32 lanes of 114, plus 22 control      8.076 lane  M4, M6
East    2,223: 128 bytes of 17, plus 47 address and  2.003 byte  M4, M6
        control
South   37: clk, rst_n, scan_clk, test_mode,         14.9 gap    M5
        scan_en, scan_in, scan_out
======= ============================================ =========== ========

On the west edge lane 0 is at the south end. A lane band holds its 48
address, 32 data and 1 mask inputs and its 32 return data and 1 return mask
outputs. The 22 control pins (sh_req_valid, sh_req_ready, sh_req_wave,
sh_req_op, sh_req_scope, sh_ret_valid, sh_ret_kind, sh_ret_last and
sh_ret_wave) take a 4 um band between lanes 15 and 16. Each lane band is
(262.44 - 4) / 32 = 8.076 um, with 57 pins on each layer, one every
0.142 um. That is about every third M4 track and every second M6 track. The
band has 168 M4 tracks and about 106 free M6 tracks, so the pins use 34% of
M4 and 54% of M6.

On the east edge byte k of the line has l2_req_wdata, l2_req_be and
l2_fill_data bits together in one band, byte 0 at the south end, so the
bytes of banks 0 to 7 lie on the south half. The address and the six
control pins take a 6 um band between bytes 63 and 64. Each byte band is
(262.44 - 6) / 128 = 2.003 um for 17 pins (9 on M4, 8 on M6), which uses
22% of the M4 and 30% of the free M6 tracks.

On the south edge the 37 pins enter through the gap in the middle of the
south bank row. Inside the 2 um macro halos that gap is 14.9 um wide, which
gives one pin every 0.40 um, about every eighth M5 track.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. A third of the M7
tracks over the block is kept free for the chiplet's north-south routes. The
chiplet routes over the whole footprint, so the share counts against the
die: 203.472 um at the M7 pitch of 64 nm (first track at 16 nm) holds 3,180
track centres, and a third is 1,060. The free M7 is 8 vertical bands spaced
evenly across the core and the two core margins at the west and east die
edges. On the frozen core the band period is 199.152 / 8 = 24.894 um, and
each band is round(24.894 / 3 / 0.064) = 130 tracks (8.320 um) wide and
centred in its period. Each margin is 2.160 um wide. Counting only the tracks
where a wire of M7's minimum width (32 nm) lies inside the free M7, 32 nm
clear of the block's M7 beside it, the bands hold 1,032 tracks and the
margins 66, so 1,098 of the 3,180 (34.5%) are free. The bands and margins run
the full height, are blocked for the block's own routing, and are left open
in the abstract; the floorplan check counts the open tracks the same way and
fails below a third.

Power grid
----------

============ ============================== ===============================
Layer        Use                            Width and pitch (um)
============ ============================== ===============================
M1, M2       Followpins on every row        0.018
M5           Vertical straps                0.12, pitch 5.4
M6           Horizontal straps              0.288, pitch 5.4
M7           Vertical straps under the M9   0.544, one a net per band
             straps                         period
M8           Horizontal straps over the     1.6, pitch 5.4
             M6 straps, supply pins
M9           Vertical strap pairs, supply   1.6 with 1.6 spacing, one pair
             pins                           per 24.894 um band period
Macro grids  M5 straps reach the macros'
             M4 supply pins
Dirty masks  M5 straps of their own over    0.216, pitch 1.08
             each mask
============ ============================== ===============================

The M9 pairs lie between the M7 bands, and so do the M7 straps, each on the
centre line of the M9 strap of its net, so every power shape on M7 stays out
of the bands. Each M8 strap lies over the M6 strap of its net, so that M6,
M7, M8 and M9 of one net meet at one spot under each M9 strap, every 5.4 um
along it. The M7 straps are 0.544 um wide, within the widest M7 shape that
the kit allows (0.64 um) and off the widths it bars (even multiples of
64 nm). M6 joins M7, and M7 joins M8, by single 32 nm cuts at an 80 nm pitch,
48 nm apart where the kit asks for 45; the kit's wide power via between M6
and M7 is not used, since its 288 nm cuts would stand one to a crossing.
M8 joins M9 by 40 nm cuts at a 120 nm pitch. An earlier grid joined M6 to M9
by via stacks whose M7 pads took the whole width of the M9 strap (1.576 um)
and whose V6 cuts stood 34 nm apart; sign-off's DRC failed both.

Static IR drop may be at most 3% a rail, which is 18.9 mV at 0.63 V. The
sign-off analysis works at the typical corner's 0.7 V, where 3% is 21.0 mV. The
macros draw the powers that the specification gives for the analysis.

============ ===== ============ ===========================
Macro        Count Power (mW)   Current at 0.63 V (mA)
============ ===== ============ ===========================
Data bank    16    2.0 each     50.8
Tag          1     3.0          4.8
Dirty mask   8     0.8 each     10.2
Total              41.4         65.7
============ ===== ============ ===========================

The banks draw three quarters of the macro current and sit at the north and
south edges, where three M5 strap pairs cross each bank. In the workload a
dirty mask draws about 6.9 mW, its Liberty power at the workload's activity
with the 0.8 mW added, and only one or two core M5 straps of each net cross
it, so each mask has fine M5 straps of its own down to its M4 pins. The cells' power
comes from the activity of the sustained workload run. The drop is measured
at sign-off and recorded in runs/.

In a hierarchy the IR-drop limit is shared between levels, because their
drops add. The 3% here is measured from the block's own M8 and M9 pins, so
the chiplet's grid drop up to those pins must come out of the chiplet's own
share.

Clocks and test
---------------

======== ======== ======== =============================== ===============
Clock    Pin      Period   Mode                            Uncertainty
======== ======== ======== =============================== ===============
clk      clk      900.9 ps func (test_mode 0, scan_en 0)   27 ps setup,
                                                           8 ps hold
scan_clk scan_clk 10 ns    shift (test_mode 1, scan_en 1)  27 ps setup,
                                                           8 ps hold
======== ======== ======== =============================== ===============

Both clocks meet in the clock multiplexer (lsu_clock_mux), which test_mode
selects, and a single tree follows it. The macros' clock pins join the
register tree rather than a tree of their own. Clock gates are ICG cells
behind lsu_clock_gate, with scan_en on their test enable, and gate the input
queue entries, the crossbar and return pipeline registers, and the link data
registers. Setup is checked at SS (0.63 V, 100 C) with 5% OCV, and hold at
SS and FF.

A gate whose registers spread along a whole edge (the link fill and write
data, the store-miss buffer, the replay registers) is copied at layout for
each cluster of up to 256 registers, so that no gated branch needs more than
three levels below its gate and the tree stays near 430 ps at SS and 270 ps
at FF. The inputs have a minimum delay of 0 ps from the mean clock arrival,
while their queue and link registers are captured late, so each input must
carry about 5% of twice the insertion delay, plus the 8 ps uncertainty and
the hold time, in delay cells: about 40 ps at FF, which takes two HB delay
cells an input.

A port register may lie at most 5% of the period (45 ps) from the mean clock
arrival. The routed tree of the frozen RTL puts the registers at 488 ps on
average at SS, spread over 73 ps, and one gated leaf of the input queue
reached +46 ps. After routing, the leaf buffer above each port register that
is more than 38 ps late, and the buffer above that leaf, take the SLVT cell
of the same size, which leaves the routes as they are and brings the worst
port register to +27 ps.

Every flop is a scan flop. The 20,000 flops form 16 chains of about 1,250,
stitched by location after the first global placement, with the chain ends
on the south edge. One shift takes 1,250 x 10 ns = 12.5 us. No chain ends on
the first stage of the reset synchronizer, because that stage samples an
asynchronous input and could put a metastable value on scan_out.

Timing budgets
--------------

The budgets are for SS with 5% OCV, taken as a 1.05 late derate on the data
path. Port delays count from the mean clock arrival at the registers, so the
tree's insertion delay does not come out of them, only the skew of the port
registers from that mean.

========================= ======================================== ======
Path                      Arithmetic (ps)                          Budget
========================= ======================================== ======
Leader loop, flop to flop (900.9 - 27) / 1.05 = 832, less about 65 750
                          clock-to-output and 15 setup
Tag compare to bank pins  (900.9 - 27 - 240 - 55) / 1.05           551
Shader inputs to queue    (900.9 - 360 - 27) / 1.05                489
L2 inputs to link flops   (900.9 - 450 - 27) / 1.05                404
Shader outputs            (900.9 - 360 - 27) / 1.05                489
L2 outputs                (900.9 - 450 - 27) / 1.05                404
========================= ======================================== ======

The budgets are in ps of logic and wire without OCV derate, and the leader loop's
figure is approximate because the flop's delay depends on its load.
The leader loop is the tightest: a find-first over 32 lanes, selection of
the leader's 41-bit line address, its fan-out to 32 comparators (1,312
inputs), the 41-bit compares and the mask update, about 20 gate levels. The
tag compare path carries 4 x 35-bit compares, the hit and way select and
the 8-bit bank address over up to 185 um. The port budgets include the
capture flop's setup and the wire from the pins to flops placed beside them.

Reset
-----

rst_n enters lsu_reset_sync, placed beside its pin in the south gap. Its
three stages sample rst_n in turn. The first two form the synchronizer, and
the third is an ordinary register that holds the core reset one edge behind
the second. The second and third stages drive the reset of the four port
handshake flops, and the third stage the synchronous reset of every other
flop, so every flop can be a scan flop (ASAP7 has no scan flop with an
asynchronous reset). Because the second stage also drives the port reset,
the synchronizer is two stages deep, and the sign-off configuration lists
it so. At 1.11 GHz the second stage has a whole period to settle. Both reset nets get buffer trees and are timed
as ordinary one-cycle paths across the outline. rst_n itself is bounded by a
max delay of one period to the first stage, and its hold check is dropped,
because the synchronizer takes the asynchronous edge. The sequence seen at
the ports is in the Interface page, section Reset.

Room for the functional change
------------------------------

The next stepping makes a system-scope load miss on a line whose
system-coherent flag is clear, when CTRL bit 1 is set. The base design
leaves room so that this stays a small change on the routed database.

- CTRL bit 1 is reserved, and its flop goes beside bit 0 on the same clock
  leaf.
- The request scope and every way's system-coherent flag are registered at
  tag compare, so the new term is local to the hit logic.
- The miss unit already takes the tag-matching way as victim, so the line is
  refilled in place.
- A bank read for a line that turns into a miss is discarded, so the bank
  enables do not change.
- Spare cells, a few flops and gates of each common kind, sit beside the tag
  compare logic.

The change is a few dozen gates and two flops, within the limit of 300 cells
added or moved.

Leader loop restructuring
-------------------------

The loop is written plainly first (priority encoder and indexed address
multiplexer), and its placed slack is recorded. It is then restructured
within the outline's area. A full lane-pair equality matrix is not a
candidate, because its 496 pairs of 41 bits cost about 27,000 cells. The
candidates are a one-hot leader select, replicated leader-address registers
that cut the fan-out to the comparators, the queue's address fields placed
beside the coalescer, and SLVT cells on the loop (at most 32% of all cells).
Every version must give the reference model's line order and lane masks on
every cycle.

Both versions were placed with the same flow, the rest of the netlist
unchanged (run record "Leader loop, plain and restructured" in runs/). The
restructured loop uses a prefix one-hot leader and an AND-OR address select.
Replicated leader registers were left out, because every slot of a stream of
single-line instructions is a first slot and a leader registered a cycle ahead
would need a bubble.

============== =========== ============ ==================
Version        Loop cells  Block cells  Placed slack (ps)
============== =========== ============ ==================
Plain          3,139       92,093       +52.4
Restructured   3,315       91,548       +62.0
============== =========== ============ ==================
