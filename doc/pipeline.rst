Mahimahi-LSU pipeline
=====================

The core of Mahimahi-LSU is an in-order pipeline of one line a cycle. A line
leaves the coalescer register, enters tag read, compares its tag in the next
cycle and drives every data bank from that compare. A line that cannot go on
never holds a stage. It is squashed instead, which means that it changes no
state, and it is issued again later from a copy. Everything that stops or
holds the pipeline comes from a flip-flop, so no compare result reaches a
stop in the same cycle.

This page describes the rules as they are built in the RTL. The behaviour at
the ports is in the interface specification, and the floorplan and clocking
are in the plan.

Stages
------

An instruction accepted at edge n moves through the stages below. Each stage
ends in a register or at the pins of a macro.

===== ============== ===================================================== ==================
Edge  Stage          Work                                                  Registers
===== ============== ===================================================== ==================
n     accept         request enters the two-entry input queue               queue entries
n+1   coalesce       leader loop emits one line                             coalesced line
n+2   tag read       set reaches the tag macro, store crossbar first half   compare register
n+3   tag compare    hit and way drive the 16 banks, a full store writes    stop, hit and slot
n+4   bank out       bank word registered beside each bank                  bank-out, slot
n+5   load crossbar  line offsets registered                                crossbar
n+6   load crossbar  lane words registered in lane bands                    crossbar
n+7   return         return registers beside the lane pins                  return
===== ============== ===================================================== ==================

The edge at which a line enters tag read is called its issue. At that edge
the compare register (lsu_issue) takes the line's address, decoded opcode,
scope, wave, lane mask and lane word offsets, and the tag macro samples the
set. In the next cycle the tag stage compares the four ways and drives every
bank from the registered set and the matching way.

A load line hits when a valid way has its tag and the current epoch. A store
line hits when a valid way has its tag, whatever the epoch. The way address
of the banks is encoded from the tag match alone, because a set never holds
one tag twice, and the epoch only gates the chip enable of a load.

Tag compare
-----------

The tag macro output arrives about 240 ps after the edge, so the compare is
kept shallow. Everything else that the bank enables need is a flop output
during the compare: the set, the tag, the epoch, the decoded load and store
kinds with a non-zero mask already folded in, the scope and the squash. A
store writes the banks only when it hits and its line is full (line_full of
the store crossbar). A partial store reads them instead. Each bank also keeps
its own flops for the address and write-data mux selects, loaded at issue, so
that no select tree spans the die in the compare cycle.

The miss decision is a separate term from the bank enables. It goes only into
the stop flops and into the flag that drops the line's return beat at the
bank-out stage, so a bank read for a line that turns into a miss is
discarded. A later change to the miss rule of system-scope loads can then
stay inside that term. The system-coherent flag of each way is bit 36 of its
64-bit field of the tag row, beside the valid bit (35) and the epoch (37 to
42), with the tag in bits 0 to 34.

Issue and replay
----------------

A line can be issued from three sources. The priority is fixed:

#. the held line, a load, FENCE, ACQUIRE or RELEASE that stopped at tag
   compare and has finished waiting,
#. the replay copy, the line that was squashed in tag compare,
#. the coalesced line register.

The replay copy holds every field of the latest line taken from the
coalescer, lane data and byte enables included, because the store crossbar
needs them again. It is loaded at every issue from the coalescer. The held
line keeps only what a stopped line needs (no lane data or byte enables),
because only loads and the three ordering instructions stop at tag compare.
Together they hold 1,644 flops.

When the coalescer line is not issued in a cycle, line_hold keeps it and the
loop state in place. When the replay copy or the held line is issued, the
store crossbar takes its lane fields from the replay copy.

A store never stops itself at tag compare. When it has to wait, it finishes
its compare and squashes the line behind it instead, either for the
partial-store gap or because the store-miss buffer cannot take it yet.

Stops
-----

A stop is decided during tag compare and registered at its end. In the next
cycle the line in tag compare, if any, is squashed, and no line is issued.
The coalesced line then waits in its register, so exactly one line needs the
replay copy.

================== ===================== ==================================================
Cause              Stopping line         What follows
================== ===================== ==================================================
Load miss          the load              Miss unit fetches the line, then the load replays
FENCE or RELEASE   the instruction       Miss unit drains every write ahead of it, then
with writes                              the instruction replays
outstanding
RELEASE, agent or  the RELEASE           Miss unit drains every write ahead of it, walks
system scope                             the dirty lines, then the RELEASE replays
ACQUIRE at epoch   the ACQUIRE           Miss unit writes back every dirty line, clears
63, agent or                             every valid bit, sets the epoch to 0, then the
system scope                             ACQUIRE replays
Partial store      none                  One cycle of squash, then the next line issues
Link-bound store   none                  One cycle of squash, then issue stays closed
without credit                           until the store has entered the buffer
================== ===================== ==================================================

A line replayed from the held line carries a done flag. A replayed FENCE,
RELEASE or ACQUIRE then only returns its beat, and a replayed load compares
again and hits, because its fill was written before the replay.

The registers below are the only sources of stops and holds.

================== ===================== ==================================================
Register           Module                Meaning while set
================== ===================== ==================================================
squash             lsu_tag_stage         The line in tag compare is discarded and nothing
                                         is issued. Set for one cycle by every stop
held_stop          lsu_tag_stage         One-cycle pulse that starts the miss unit and
                                         marks the held line for replay
state (not IDLE)   lsu_miss_unit         The miss unit owns the tag macro, the banks, the
                                         dirty masks and the link. Nothing is issued
held_pending       lsu_issue             The held line is issued next
replay_pending     lsu_issue             The replay copy is issued next
store_hold         lsu_store_miss_buffer A stopped store still waits to enter the
                                         buffer. Nothing is issued
================== ===================== ==================================================

Because every line behind a miss-unit sequence reads its tag row again when
it is issued again, no line compares against a row read before the miss
unit's last access to the tag macro.

Partial stores
--------------

A partial store line reads the banks at n+3, registers the word at n+4 and
writes the merged word at n+5. Its bytes and byte enables are held in a store
register beside each bank from n+3. The squash that follows the partial
store discards the line issued at n+3 and keeps issue closed at n+4, so the
next line is issued at n+5 at the earliest and reads its banks after the
write. The two empty slots therefore always count from the latest issue of
the partial store, whether it was issued from the coalescer or from the
replay copy. A partial store that misses keeps the same gap.

Stores and the link
-------------------

A store line that misses, or hits at agent or system scope or with CTRL bit 0
set, needs the link. Its bytes go into the store registers beside the banks
at n+3, where it is marked pending, and it moves into the one-line store-miss
buffer at the first edge at which the buffer is empty or sends. The buffer
sends as soon as the credit counter is above zero. A store that stays in the
cache never waits for the link, so local stores stream at one line a cycle
with no credit at all, also while the buffer holds a line.

During the compare of a link-bound store the tag stage checks that every
write ahead of it already has a credit:

   credits >= full + pending

where full and pending are 0 or 1. If the check fails, the store still
completes. Its bank write, scoreboard count and pending mark stand, but it
stops the lines behind it in the same way as a partial store. The line in tag
read is squashed and replayed, and store_hold keeps issue closed until the
store has moved from the store registers into the buffer. No other store can
reach tag compare and overwrite those registers while it waits. Lines ahead
of the store are never delayed.

The check needs only flops and store_link, and it feeds only the squash and
store_hold flops, so the path from the tag macro to the bank enables is
unchanged. Issue no longer looks at the opcode of the coalesced line, which
takes one term out of the leader loop's path through line_hold.

A burst of link-bound stores streams at one line a cycle while the counter
is at two or more at every compare. Starting from k credits with none
returned, k + 1 link-bound stores pass before one stops the lines behind it.

The miss unit uses the link only after the buffer and the pending store are
empty, so every store write reaches the link ahead of the miss unit's
write-backs and reads. A request takes its credit when it is committed: at
the edge where the buffer sends, and for the miss unit at the start of a
write-back step or at the read.

Scoreboard
----------

A 4-bit counter for each of the 32 waves counts the outstanding writes. It is
incremented at n+3 by every store line with lanes that leaves tag compare
unsquashed. It is decremented at n+5 for a store hit that stays in the cache
(then in the banks and the dirty masks), and when the store-miss buffer sends
for a store that needs the link. A store that hits and is written through is
therefore outstanding until its link write is sent. FENCE and RELEASE read
the counter of their wave at tag compare and stop when it is not zero. The
miss unit does not read the counters. Its drain outlasts every local write
ahead of the stopped line and ends only when the store-miss buffer is empty,
so every counter is zero when the drain ends.

Miss unit
---------

The miss unit (lsu_miss_unit) is a single state machine. After a stop it
waits four cycles, so that partial-store writes, dirty-mask writes and loads
ahead of the stopped line have left the banks, and until the store-miss
buffer is empty.

============== ========================================================================
State          Action
============== ========================================================================
CLEAR          After reset, writes zero into one tag row and one row of every dirty-mask
               macro per cycle, 64 cycles. Then the link comes up and the queue opens
DRAIN          Waits as described above, then starts the sequence of the held line,
               or returns to IDLE for a FENCE or a RELEASE of narrow scope
VICTIM_READ    Reads the tag row of the missed set
VICTIM_PICK    Takes the way whose tag matches, else the lowest invalid way, else the
               pseudo-LRU way
VICTIM_WB      Starts a write-back step for a dirty victim when a credit is free
STEP_TAG       Registers the victim's tag and reads its dirty-mask row
STEP_SEND      Sends the write with the dirty bytes enabled and clears the mask
FILL_REQ       Sends the read when a credit is free
FILL_WAIT      Waits for the fill, then writes it into all 16 banks and reads the row
FILL_TAG       Writes the row with the new tag, valid, system-coherent flag and epoch
WALK           Starts a write-back step for the lowest dirty line, or ends the walk
SWEEP          Writes 64 empty tag rows, then sets the epoch to 0
============== ========================================================================

A write-back step reads the tag row and the banks at its first edge and
clears the line's bit in the dirty-line vector. The dirty-mask row is read one
edge later and cleared at the edge of the send, so a mask row is never read
and written at the same edge. A walk starts the next step at the edge of the
previous send, one line every two cycles while credits last. The lowest dirty
line is found by a two-level tree and registered, one cycle behind the
vector.

The read counts as outstanding from the edge after it is sent, which is the
edge at which the L2 samples it, so a fill sampled at that edge is dropped.
The fill does not update the pseudo-LRU state itself. The replayed load hits
the filled way, and that hit sets the same bits.

Clock gating
------------

The wide registers load through lsu_clock_gate, with scan_en on the test
enable: the replay copy, the compare register, the held line, the bank-out
and store registers of each bank, the slot fields of the return path, the
store-miss buffer, the link write data and the fill data.

DATA_BANKS
----------

At DATA_BANKS = 8 each bank pairs two fakeram_256x64 in depth and holds bytes
16b to 16b+15 of every line. Set bit 5 selects the macro, and the two 8-byte
words of a line sit at adjacent addresses of that macro, so every access of a
line takes two cycles. The bank repeats each access for the second word one
cycle later from its own registers: the first word is driven from tag compare
as at 16 banks, and the second from the registered set and way.

================================ ================= =================
Rule                             16 banks          8 banks
================================ ================= =================
Issue                            every cycle       every second cycle
Bank read of a load              n+3               n+3 and n+4
Load-hit beat                    n+8               n+9
Partial store writes             n+5               n+5 and n+6
Next issue after a partial store n+5               n+6
Scoreboard decrement, local hit  n+5               n+6
Write-back step                  2 cycles          3 cycles
================================ ================= =================

At 8 banks a partial store squashes for one cycle as at 16 banks, and a
second flop (gap_hold in lsu_tag_stage) keeps issue closed for one more
cycle, so the next line reads the banks after both merged words are written.
Every other rule on this page is the same.

What was run
------------

The RTL passes Verilator lint with every warning enabled at both bank counts,
apart from the scan inputs, which are stitched after placement, and the
unused constants of lsu_pkg. Every run of the project testbench passes in the
simulator and in Verilator, with a line rate of 1.0 and a load-hit latency of
8, and together the runs reach 99.7% of the RTL's lines and 99.2% of its
branches. Synthesis at the slow corner gives these sizes, and its estimate of
the layout meets the clock at both bank counts. The first row of each bank
count is the RTL with the earlier store gate at issue, synthesized with the
same script.

========== ============ ======= ========= ======================================
DATA_BANKS Store rule   Cells   Registers Tightest path in the estimate
========== ============ ======= ========= ======================================
16         issue gate   91,573  21,010    input queue read pointer, 14 ps
16         compare stop 91,792  21,009    input queue read pointer, 20 ps
8          issue gate   91,949  21,303    input queue read pointer, 7 ps
8          compare stop 91,985  21,302    input queue read pointer, 3 ps
========== ============ ======= ========= ======================================

Moving the store rule from issue to tag compare changed these figures. Local
store hits with the credit counter at zero now stream at one line a cycle,
where the gate at issue let through one line every second cycle and dropped
sh_req_ready. The number of credits at which link-bound stores stream fell
from the three stated for the gate, which was not enough for four such
stores back to back, to two at every compare.

The testbench takes its bank count from the define LSU_DATA_BANKS, which
only the 8-bank build sets, so the sign-off bench stays at 16 banks without
a parameter override. At 8 banks it expects the first beat of a load hit at
n+9 and the beats of one LOAD two cycles apart. A line right behind a
one-slot instruction returns at n+10, one behind a partial store line at
n+12, and every instruction of a stream must be accepted within two edges
of the one before. ``make bench-banks8`` runs seven of the runs (latency,
workload, hazards, protocol, corners, reset_mid and random seed 1) in the
simulator at 8 banks with the stop at tag compare, and all pass, with a
load-hit latency of 9 and a line rate of 0.501 over the workload's 1,200
slots (commit a548d68). With the 16-bank figures forced on the 8-bank RTL,
its latency, workload and hazard runs fail.
No placement or routing of this RTL has been run.
