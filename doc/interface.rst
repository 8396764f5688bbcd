Mahimahi-LSU interface
======================

Mahimahi-LSU is the load-store unit of one shader compute unit. It takes
wave32 memory instructions from the issue stage, groups the active lanes of
each instruction by 128-byte line, and serves the lines from a 32 KB L1 that
software keeps coherent with fences, acquires and releases. Misses,
write-throughs and write-backs go to the L2 over a credit-based link. The
pipeline is in order, and every instruction is served in the order in which
it was accepted.

This page describes what you see at the ports and the configuration register,
so that you can drive and check the block from it alone. The internal
pipeline rules are in the pipeline description, and the floorplan and
clocking in the plan.

Ports
-----

Every port except rst_n, scan_in and scan_out is sampled or driven on the
rising edge of clk. In every lane field lane 0 is at the least significant
end.

Shader request
~~~~~~~~~~~~~~

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
sh_req_valid   in    1     An instruction is offered
sh_req_ready   out   1     The block takes an instruction at this edge if one is
                           offered (driven from a flip-flop)
sh_req_addr    in    1536  Byte address of lane i at [48i+47:48i]
sh_req_data    in    1024  Store data of lane i at [32i+31:32i]
sh_req_mask    in    32    Active lanes, bit i for lane i
sh_req_wave    in    5     Wave ID
sh_req_op      in    4     Opcode
sh_req_scope   in    2     Scope
============== ===== ===== =====================================================

Shader return
~~~~~~~~~~~~~

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
sh_ret_valid   out   1     A beat is present (no back-pressure)
sh_ret_kind    out   2     Beat kind
sh_ret_last    out   1     Last beat of the instruction
sh_ret_wave    out   5     Wave ID of the instruction
sh_ret_mask    out   32    Lanes that this beat serves
sh_ret_data    out   1024  Load word of lane i at [32i+31:32i]
============== ===== ===== =====================================================

L2 link
~~~~~~~

============== ===== ====== ====================================================
Port           Dir   Width  Meaning
============== ===== ====== ====================================================
l2_req_valid   out   1      A request, high for one cycle per request
l2_req_write   out   1      1 for a write, 0 for a read
l2_req_sys     out   1      System-scope request
l2_req_addr    out   [47:7] Line address
l2_req_wdata   out   1024   Write data, byte k of the line at [8k+7:8k]
l2_req_be      out   128    Byte enables, bit k for byte k
l2_req_credit  in    1      One credit for every edge at which it is high
l2_link_up     out   1      The block is out of reset and its tags are cleared
l2_fill_valid  in    1      A fill, high for one cycle per line
l2_fill_data   in    1024   Fill data, byte k of the line at [8k+7:8k]
============== ===== ====== ====================================================

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================
Port           Dir   Width Meaning
============== ===== ===== =====================================================
clk            in    1     Core clock, period 900.9 ps
rst_n          in    1     Reset, active low, asynchronous
scan_clk       in    1     Scan shift clock, period 10 ns
test_mode      in    1     Clocks every flop and macro from scan_clk when high
scan_en        in    1     Scan shift enable, also opens every clock gate
scan_in        in    16    Scan chain inputs, on scan_clk
scan_out       out   16    Scan chain outputs, on scan_clk
============== ===== ===== =====================================================

In functional operation you must hold test_mode and scan_en low. After any
scan operation the state is undefined, and you must reset the block. With
test_mode high and scan_en low the block works as in functional operation,
but every flop and macro takes its edges from scan_clk, so the edges counted
under Reset and Timing are then edges of scan_clk.

Instructions
------------

An instruction is one transfer on the request port. Its opcode selects the
operation, and its scope selects how far the operation must reach.

========= ========= ===========================================================
sh_req_op Name      Operation
========= ========= ===========================================================
0         LOAD      Returns the aligned 32-bit word at each active lane's address
1         STORE_B   Stores one byte per active lane
2         STORE_H   Stores one aligned half-word per active lane
3         STORE_W   Stores one aligned word per active lane
4         FENCE     Completes once the wave's earlier writes are done
5         ACQUIRE   Agent or system scope advances the epoch
6         RELEASE   Waits as FENCE does, and at agent or system scope writes back
                    every dirty line
8         CONFIG    Writes a configuration register
7, 9..15  reserved  No effect
========= ========= ===========================================================

============ ========= ======================================================
sh_req_scope Name      Effect
============ ========= ======================================================
0            wavefront None beyond the operation itself
1            workgroup None beyond the operation itself
2            agent     Store hits are written through. ACQUIRE advances the
                       epoch. RELEASE writes back dirty lines
3            system    As agent, and reads and store writes go to the L2 with
                       l2_req_sys set
============ ========= ======================================================

The scope of FENCE, CONFIG and the reserved opcodes is ignored, and so is the
wave of CONFIG and the reserved opcodes.

Lane data
~~~~~~~~~

Bits [6:0] of a lane address give the byte in the line and bits [47:7] the
line address. A lane's word is the aligned word at bits [47:2]. Byte b of a
32-bit word or lane data field is at bits [8b+7:8b], and byte b of lane
word j of a line is byte 4j+b of the line.

========= ====================================== ===================
Opcode    Bytes of the lane's word written       Lane data bits used
========= ====================================== ===================
STORE_B   byte a, where a = addr[1:0]            [8a+7:8a]
STORE_H   bytes 2h and 2h+1, where h = addr[1]   [16h+15:16h]
STORE_W   all four bytes                         [31:0]
========= ====================================== ===================

LOAD and STORE_W ignore addr[1:0], and STORE_H ignores addr[0]. When several
active lanes of one store write the same byte, the highest-numbered of them
wins, for each byte separately.

Return kinds
~~~~~~~~~~~~

=========== ======= ===========================================================
sh_ret_kind Name    Beats
=========== ======= ===========================================================
0           LOAD    One beat per line of a LOAD, in line order
1           FENCE   One completion beat
2           ACQUIRE One completion beat
3           RELEASE One completion beat
=========== ======= ===========================================================

Stores, CONFIG and the reserved opcodes return nothing. A completion beat has
sh_ret_last set and sh_ret_mask and sh_ret_data zero.

Configuration register
----------------------

CONFIG writes configuration register number addr[7:2] of lane 0 with lane 0's
32-bit data, and only when lane 0 is active. Register 0 is CTRL, and every
other register number is ignored. There is no read path. A CONFIG applies to
every instruction accepted after it and to none accepted before it.

CTRL, register 0:

===== ============= ===== ====== ==============================================
Bits  Name          Reset Access Meaning
===== ============= ===== ====== ==============================================
0     WRITE_THROUGH 0     W      1 writes every store hit through to the L2 and
                                 leaves its dirty bits unchanged
1     reserved      n/a   none   Kept for a later revision, not stored now
31:2  reserved      n/a   none   Ignored
===== ============= ===== ====== ==============================================

Request port
------------

An instruction is accepted at an edge where sh_req_valid and sh_req_ready are
both high. sh_req_ready comes from a flip-flop and never depends on
sh_req_valid in the same cycle. The block samples the request fields only at
an accepting edge, so you may change or withdraw an instruction that has not
been accepted.

sh_req_ready is low during reset and the clearing that follows it, and
whenever the two-entry input queue cannot take another instruction, and high
otherwise.

Coalescing
----------

The coalescer splits every LOAD and STORE with at least one active lane into
lines, one line a cycle. Each cycle it takes the lowest-numbered remaining
active lane as leader, and the line holds every remaining active lane whose
address bits [47:7] equal the leader's. Those lanes leave the remaining set,
and the next cycle starts again from the lowest remaining lane. A LOAD
returns one beat per line in this order, with sh_ret_mask set to the lanes
of the line and sh_ret_last set on the last line.

For example, a LOAD with sh_req_mask 0x0000003F and these addresses (lane 6
is inactive) gives three lines:

==== ============== ======
Lane Address        Active
==== ============== ======
0    0x000000001000 yes
1    0x000000002004 yes
2    0x000000001008 yes
3    0x000000002000 yes
4    0x000000003000 yes
5    0x00000000107C yes
6    0x000000001000 no
==== ============== ======

==== ====== ============ ======= =========== ===========
Beat Leader Line address Lanes   sh_ret_mask sh_ret_last
==== ====== ============ ======= =========== ===========
0    0      0x20         0, 2, 5 0x00000025  0
1    1      0x40         1, 3    0x0000000A  0
2    4      0x60         4       0x00000010  1
==== ====== ============ ======= =========== ===========

Beat 0 carries the words at 0x1000, 0x1008 and 0x107C in lanes 0, 2 and 5,
and zero in every other lane. A STORE_W with the same lanes would write the
same three lines.

Every instruction takes at least one slot in the pipeline. A LOAD or STORE
with a non-zero mask takes one slot per line. Every other instruction, and a
LOAD or STORE whose mask is zero, takes exactly one slot. A LOAD with mask
zero returns one LOAD beat with sh_ret_mask 0 and sh_ret_last 1, and a STORE
with mask zero returns nothing. Neither reads the tags or the banks, nor
sends anything on the link. FENCE, ACQUIRE, RELEASE and CONFIG do their work
whatever the mask, except that CONFIG needs lane 0 to be active.

A store line is full when its lanes write all 128 bytes of the line, and
partial otherwise. STORE_B and STORE_H lines are always partial. A partial
line that hits is read, merged and written back to the banks. The two slots
after every partial line stay empty, whether it hits or misses.

Return port
-----------

Beats leave in the order in which their instructions were accepted, and the
beats of one LOAD in line order. There is no back-pressure, so you must take
a beat in every cycle in which sh_ret_valid is high. sh_ret_wave is the wave
of the instruction.

On a LOAD beat, lane i of sh_ret_data holds the aligned word at lane i's
address for every lane in sh_ret_mask, and zero for every other lane. While
sh_ret_valid is low, sh_ret_kind, sh_ret_last, sh_ret_wave, sh_ret_mask and
every lane of sh_ret_data hold the values of the last beat. A reset sets the
first four to zero. sh_ret_data has no reset, so it keeps the data of the
last beat through a reset, and after power-up it is unknown until the first
beat.

Timing
------

A load hit accepted at edge n into an empty pipeline gives its first beat in
the cycle that ends at edge n+8 (sh_ret_valid is sampled high at n+8). At 16
data banks (DATA_BANKS = 16) a line moves through the pipeline every cycle,
so a LOAD of k hitting lines gives its beats at n+8 to n+8+k-1, and with
back-to-back single-line instructions one is accepted in every cycle. At
DATA_BANKS = 8 a line occupies the banks for two cycles, the first beat comes
at n+9 and the beats of one LOAD come two cycles apart.

=========== =============== ===================== ============================
DATA_BANKS  Load-hit beat   Lines per cycle       Instructions per cycle
=========== =============== ===================== ============================
16          n+8             1                     1 (single-line)
8           n+9             1/2                   1/2 (single-line)
=========== =============== ===================== ============================

An ACQUIRE that does not wrap the epoch never waits, and a FENCE or a RELEASE
of wavefront or workgroup scope waits only while its own wave has an
outstanding write. Otherwise each takes one slot, and its beat comes at the
load-hit edge of the table. Writes of other waves never delay them. So a
FENCE, or a RELEASE of wavefront or workgroup scope, accepted one or two
edges after a store line of its own wave that stays in the L1 (one to three
edges at 8 banks) waits. A LOAD with mask zero also takes one slot, and its
beat comes at the load-hit edge.

These figures hold without contention, which means an empty pipeline and no
write of the instruction's wave waiting for a credit. A line is delayed only
by a line ahead of it in the same or an earlier instruction, by the two empty
slots after a partial store line, by a FENCE or RELEASE that waits, by a
miss, and by a store line that waits for credits. A miss has no fixed
latency, because it waits for credits and for the fill.

The two empty slots after a partial store line delay the next line by two
cycles, whether the partial line hits or misses and whatever line it writes.
At 16 data banks a load hit accepted at n right behind a partial store line
accepted at n-1 returns at n+10, as does a FENCE or RELEASE of another wave
in that place. At 8 data banks every line takes two cycles, so a load hit
returns at n+9, a load hit right behind a one-slot instruction accepted at
n-1 returns at n+10, and one right behind a partial store line at n+12.

Cache
-----

The L1 holds 64 sets of 4 ways of 128-byte lines. Address bits [12:7] select
the set and bits [47:13] form the 35-bit tag. Each way has a valid bit, a
system-coherent flag and a 6-bit epoch, and every byte of a line has a dirty
bit. The current epoch is a single 6-bit value shared by all scopes, zero
after reset.

Loads
~~~~~

A load line hits when a valid way of its set has its tag and the current
epoch. The system-coherent flag is ignored in this revision. On a miss the
block chooses a victim way, which is the way whose tag matches (valid, with
an older epoch), else the lowest-numbered invalid way, else the tree
pseudo-LRU choice. If the victim has dirty bytes, they are written back
first. The block then reads the line from the L2, with l2_req_sys set for a
system-scope load, writes the fill into the way with the current epoch and
with the system-coherent flag set only for a system-scope load, clears the
way's dirty bits and replays the line. At most one read is outstanding at a
time.

The pseudo-LRU state is three bits a set, zero after reset. When every way
is valid and none matches, the victim is way number bit 1 when bit 0 is 0,
and way number 2 plus bit 2 when bit 0 is 1. A load hit and a fill update
the state of their set as below. Stores, write-backs and the epoch wrap
leave it alone.

================= ===== ===== =====
Way hit or filled Bit 0 Bit 1 Bit 2
================= ===== ===== =====
0                 1     1     kept
1                 1     0     kept
2                 0     kept  1
3                 0     kept  0
================= ===== ===== =====

Stores
~~~~~~

A store line hits when a valid way of its set has its tag, whatever the
epoch. A hit always merges the bytes into the line.

=============================== ==============================================
Case                            Outcome
=============================== ==============================================
Hit, scope wavefront or         Merge and set the dirty bits of the written
workgroup, WRITE_THROUGH 0      bytes
Hit, scope agent or system, or  Merge and write the bytes through to the L2.
WRITE_THROUGH 1                 Dirty bits are neither set nor cleared
Miss, any scope                 Write the bytes through to the L2. Nothing
                                is allocated
=============================== ==============================================

A store's link write waits for a credit in a one-line buffer. A store line
that stays in the L1 never waits for credits, so such lines stream at one a
cycle even with the credit counter at zero. A store line that needs the link
stops the lines behind it when the writes ahead of it are not yet sure of a
credit, until its own write has a place in the buffer. Lines ahead of it are
never delayed.

Fences, acquires and releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of a store line that needs the link is outstanding from its tag
compare until it has been sent. A write that stays in the L1 is outstanding
until the second edge after its tag compare (the third at 8 banks), which is
edge n+5 (n+6) for a store line accepted at n into an empty pipeline. FENCE
and RELEASE, of any scope, wait until their own wave has no outstanding
write, so their beat means that every earlier store of that wave is in the L1
or sent. One that has to wait also waits for the writes of other waves ahead
of it. A RELEASE of agent or system scope always waits for every write ahead
of it, of any wave. It then writes back the dirty bytes of every dirty line,
of any epoch and any wave, clears their dirty bits and returns its beat at a
later edge than the last write-back. Its beat therefore comes at a later edge
than every request that an earlier instruction causes.

An ACQUIRE of agent or system scope advances the current epoch by one, so
every line filled before it misses on its next load. When the epoch is 63,
the ACQUIRE instead waits for every write ahead of it as a RELEASE of agent
scope does, writes back every dirty line, clears every valid bit and sets
the epoch to 0, so the 64th such ACQUIRE after reset, and every 64th after
that, empties the cache. An ACQUIRE of wavefront or workgroup scope changes
nothing. Each ACQUIRE returns its beat once its work is done, so the beat of
a wrap comes at a later edge than every request that an earlier instruction
causes.

The write-backs of a RELEASE or of an epoch wrap come in any order. Each
dirty line is written back once, and all of them before the beat.

Data seen by loads
~~~~~~~~~~~~~~~~~~

When the L2 is written only by this block, every load returns, for each byte,
the value of the last store to that byte accepted before the load, whatever
the wave, scope and hit or miss of that store, or else the L2's value. Stores
lost in a reset do not count. When another agent writes the L2, a load that
hits returns the L1 copy. The L1 takes a fresh copy from the L2 only on a
load miss, which comes after an ACQUIRE of agent or system scope, after an
eviction, or when the line was never present. Because the miss first writes
back the line's dirty bytes, the fresh copy still carries this block's own
stores.

L2 link
-------

Credits
~~~~~~~

The block keeps a 5-bit credit counter, zero after reset. Every edge at which
l2_req_credit is high adds one, and every request takes one. l2_req_valid is
high for exactly one cycle per request and only while the counter is above
zero, so the number of requests sampled by the L2 never exceeds the credits
that it granted at earlier edges. Requests may come on consecutive cycles.
When no credit is left, the block sends nothing and waits, and nothing is
dropped.

Requests
~~~~~~~~

================= ============================================================
Request           Cause
================= ============================================================
Read              A load miss. One read is outstanding at a time
Store write       A store line that misses
Write-through     A store line that hits at agent or system scope, or with
                  WRITE_THROUGH 1
Write-back        A dirty victim, a RELEASE of agent or system scope, or an
                  epoch wrap
================= ============================================================

============= ======================= ========================================
Field         Read                    Write
============= ======================= ========================================
l2_req_write  0                       1
l2_req_addr   Line address [47:7]     Line address [47:7]
l2_req_sys    1 for a system-scope    1 for every write of a system-scope
              load, else 0            store, both a store write (miss) and a
                                      write-through (hit). 0 for every
                                      write-back and every other store
l2_req_wdata  Holds                   The line's bytes at their offsets
l2_req_be     Holds                   Bit k set for every byte k to write
============= ======================= ========================================

A store write or write-through enables exactly the bytes that the store's
lanes write in that line. A write-back enables exactly the dirty bytes of the
line, and at least one. Bytes whose enable is clear carry no meaning, and the
L2 must ignore them.

l2_req_addr, l2_req_write and l2_req_sys change only with a request. After
reset they are zero. l2_req_wdata and l2_req_be change only with a write, and
at e+3 of a reset (Reset gives e), after which they are unknown until the
first write.

Fills
~~~~~

The L2 answers every read with one fill, l2_fill_valid high for one cycle
with the whole line on l2_fill_data. Fills return in request order. A read is
outstanding from the edge after the one at which the L2 samples it, up to
and including the edge at which its fill is sampled, so the fill can come at
the next edge at the earliest. The block always accepts a fill, and drops
one that is sampled while no read is outstanding, including a fill sampled
at the same edge as the read request.

Link order and the L2's obligations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link is in order. The block sends a victim's write-back ahead of the read
that replaces it, and sends every store write ahead of every later request.
The L2 must meet these rules:

- Carry out requests in the order sampled, so that a read returns every byte
  written by an earlier write.
- Take every request, because there is no back-pressure beyond credits.
- Grant a credit only for a request buffer that is free, one as each buffer
  is freed, so that every request it samples finds room.
- Never hold back more than 31 credits, and grant credits for every request
  sooner or later, without waiting for a later request.
- Return one fill per read, in request order.
- Grant no credit while l2_link_up is low.
- When l2_link_up falls, discard the fills and credits owed for earlier
  requests, but still carry out their writes ahead of anything later.
- After l2_link_up rises, grant the first credit only once none of the
  earlier requests is in flight.

Reset
-----

rst_n passes through three register stages, of which the first two form the
synchronizer. You must keep clk running during reset and hold rst_n low
across at least one rising edge of clk. Take e as the first edge at which the
first stage samples rst_n low, and r as the first edge at which it samples
it high again.

============ ==================================================================
Edge         Event
============ ==================================================================
e+1, e+2     The ports still work normally, and a transfer sampled there counts
e+2          sh_req_ready, sh_ret_valid, l2_req_valid and l2_link_up are reset,
             and are sampled low from e+3 through r+67
e+3          Every other flop with a reset is cleared
r+3          The clearing of the tag rows and dirty bits starts (64 cycles)
r+68         sh_req_ready and l2_link_up are sampled high, both at this edge
============ ==================================================================

The four port flops stay low while the second or third stage is low, so even
a one-cycle pulse keeps the ports closed until the logic behind them has been
reset, and no port accepts a transfer while that logic is in reset. Every
instruction whose last beat has not been sampled by e+2 is dropped, including
one accepted at e+1 or e+2, and returns no further beat. Dirty bytes and any
write waiting for a credit are lost, and the epoch and CTRL return to zero.
Requests that the L2 sampled up to e+2 are carried out, under the L2's
obligations above. A fill that arrives at or after e+3 finds no read
outstanding and is dropped. The first instruction offered when sh_req_ready
rises is accepted at that edge and served normally.

Where requests meet
-------------------

The block serves instructions in acceptance order, so most cases follow from
that order and the rules above. The table gives the outcome of each case
where two requests can meet on one address or resource.

==================================== ==========================================
Case                                 Outcome
==================================== ==========================================
Two waves on one line                Served in acceptance order, with no
                                     ordering per wave. Each load sees every
                                     store accepted before it
A load after a store to the same     The load returns the stored bytes,
word                                 however close behind, and whether the
                                     store hit, missed or was written through
A line right behind a partial store  The line waits out the two empty slots
                                     and sees the merged bytes
Two lanes of one store on one byte   As under Lane data
A store miss, then a load of the     The store write is sent before the read,
same line                            and the fill carries the stored bytes
A FENCE behind its wave's store that The FENCE waits until the write is sent,
waits for a credit                   and the lines behind it wait too
RELEASE and other waves' stores      A RELEASE of wavefront or workgroup
                                     scope waits only while its own wave has
                                     an outstanding write. A RELEASE of agent
                                     or system scope sends every earlier write
                                     of any wave before its beat, whether held
                                     in the L1 or waiting for a credit. Stores
                                     accepted after the RELEASE are not written
                                     back by it
Order of write-backs of a RELEASE    Any order, as under Fences, acquires and
or an epoch wrap                     releases
ACQUIRE between a store and a load   The load misses on the stale line, whose
of one word                          dirty bytes are written back before the
                                     read, so the load returns the stored bytes
Store on a line of an older epoch    Hits, as under Stores
Dirty bytes on a line of an older    Stay dirty until a load miss on the line,
epoch                                an eviction, a RELEASE of agent or system
                                     scope or an epoch wrap writes them back.
                                     A load never returns them from the L1
Load miss whose victim is dirty      The write-back, then the read, each on
                                     its own credit
Epoch wrap                           As under Fences, acquires and releases.
                                     Lines behind the ACQUIRE wait for the
                                     whole sweep
Credits at zero                      Requests wait. A load miss stops the
                                     lines behind it, store lines wait as
                                     under Stores, and sh_req_ready falls when
                                     the queue fills
Fill at the edge of its own read     Dropped, as under Fills
Fill during or after reset           Dropped, as under Reset
Empty lane mask                      As under Coalescing
WRITE_THROUGH changed in mid-traffic Stores accepted before the CONFIG use the
                                     old mode and later ones the new. Bytes
                                     dirtied before stay dirty until written
                                     back
Store hit at agent or system scope   Written through, as under Stores
==================================== ==========================================
