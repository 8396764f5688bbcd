Mahimahi-LSU design review
==========================

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets,
clocks and power, and the design's own hazards. Each fault below was shown
with its failing case, and the plan was then fixed. Rows R1 to R10 are the
faults of that review. Rows S1 to S5 are cases found on a second reading of
the plan, which the specification now settles. Row F1 is a change of the
first floorplan that the layout runs made necessary. Rows A1 to A3 come
from a review of the implementation's own changes to the plan (the dirty
masks in rows, the store rule, the FENCE and RELEASE replay, the squash that
makes the partial-store gap, the credit reserved by a write-back step and the
8-bank variant), made in the same way from the requirements and the
documents alone.

Each row names the bench tests that cover it, as the testbench names them,
with the run that holds them (its plusargs). All ten runs of the bench were
made on the tree of commit 3658854, in Verilator as the sign-off check builds
the bench and in the simulator, and every test named below passed in both.
On the same RTL and bench the mutant check caught 29 of 30 mutants over all
modules and 19 of 20 in control logic. Rows R9, R10 and F1 are covered by
layout run records instead.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - A line held behind a stop compares against a tag row that the miss
       unit has read since (a release walk or an epoch-wrap sweep), and hits
       a way of the wrong set
     - high
     - Every stop comes from a register, and a line enters tag compare only
       with a row read after the miss unit's last access to the tag macro
     - r1_stale_row (+test=hazards), protocol_r1_release and
       protocol_r1_wrap (+test=protocol)
     - pass
   * - R2
     - A store held in the coalesce register while a load misses loses its
       data, because its queue entry has been refilled by a later
       instruction
     - high
     - The coalesced line carries its own 1,024 bits of lane data, so the
       queue entry is free once the last line leaves
     - r2_held_store (+test=hazards), protocol_r2_store_reuse
       (+test=protocol)
     - pass
   * - R3
     - Several store misses with few credits. A second missing store reaches
       tag compare while the first waits for a credit and overwrites it
     - high
     - One-line store-miss buffer behind tag compare, in link order with the
       miss unit, and a stop while it is full
     - r3_store_miss_credits (+test=hazards),
       protocol_r3_store_miss_buffer (+test=protocol)
     - pass
   * - R4
     - A LOAD with no active lane has no line and never returns its last
       beat. CONFIG with lane 0 inactive was undefined
     - medium
     - An instruction with no active lane takes one slot, and a LOAD returns
       one beat with mask 0 and last set. CONFIG writes only when lane 0 is
       active
     - r4_empty_mask (+test=corners)
     - pass
   * - R5
     - STORE, FENCE, STORE from one wave. The younger store is counted while
       it waits behind the FENCE, so the count never drains
     - high
     - A write is outstanding only from its tag compare on, as the Interface
       (Fences, acquires and releases) defines
     - r5_fence_younger_store (+test=hazards), protocol_r5_fence
       (+test=protocol)
     - pass
   * - R6
     - After a reset of the block alone, the fill of a read sent before the
       reset answers a new read, and the old credit comes back as an extra
       one
     - high
     - The L2 drops what it owes when l2_link_up falls and grants credits
       after it rises only once older requests are done. The block drops a
       fill with no read outstanding. The credit-limit register is removed
     - r6_reset_read_outstanding (+test=reset_mid),
       protocol_r6_stale_fill (+test=protocol), case_fill_with_read
       (+test=case_fill_with_read)
     - pass
   * - R7
     - Write-through is switched on between two store hits to one line, and
       the second store leaves the line clean, so the first store's dirty
       bytes are never written back
     - medium
     - Under write-through a store hit neither sets nor clears dirty bits
     - r7_write_through_switch (+test=corners),
       protocol_r7_write_through (+test=protocol)
     - pass
   * - R8
     - rst_n falls in mid-cycle while sh_req_ready is high. The issue stage
       counts the instruction as accepted at the same edge that clears the
       queue, and a fill sampled there is lost
     - medium
     - Three-stage synchronizer. The port handshake flops reset one edge
       before the rest, so no port accepts a transfer while the logic
       behind it is in reset
     - r8_reset_edge (+test=reset_mid)
     - pass
   * - R9
     - A lane-pair matrix for the leader loop needs about 27,000 cells,
       which brings the block near 112,000 cells and 66% utilization
     - high
     - The matrix is dropped. The loop is restructured within the area
       (one-hot leader select, replicated leader registers, queue address
       fields beside the coalescer, SLVT on the loop)
     - Layout run record on the leader loop, plain and restructured
     - Loop slack at placement +62.0 ps, against +52.4 ps for the
       plain loop
   * - R10
     - The outline was sized for 71,000 cells and starts at 60 to 63% at
       85,000
     - medium
     - First floorplan of about 205 x 262 um, with the outline set from the
       synthesized area at 57% and frozen at RTL freeze
     - Layout run record of the floorplan check, utilization of each placed
       run against 57%
     - Pending, the record is not written yet
   * - S1
     - A RELEASE or ACQUIRE with an empty lane mask has no line, so the plan
       leaves open whether it acts at all
     - medium
     - FENCE, ACQUIRE, RELEASE and CONFIG take one slot whatever the mask
       and act as usual
     - r4_empty_mask (+test=corners)
     - pass
   * - S2
     - A partial store is squashed and re-issued. The two empty slots were
       counted from its first issue, so the next line reads a stale word or
       meets the delayed bank write
     - high
     - The two empty slots are counted from the partial store's latest
       issue into tag read, for first issue, re-issue and replay alike
     - case_partial_replay (+test=hazards), protocol_gap_reissue
       (+test=protocol)
     - pass
   * - S3
     - A store of agent or system scope that hits only sets dirty bits, so
       it does not reach the L2 until some later release or eviction
     - high
     - A store hit of agent or system scope is also written through and
       counts as outstanding until it is sent
     - case_scope_store (+test=corners)
     - pass
   * - S4
     - A one-cycle pulse on rst_n releases the port flops while the third
       stage still holds the rest in reset, so a port reopens early
     - medium
     - The port handshake flops stay in reset while the second or the third
       stage is low
     - r8_reset_edge, its one-cycle pulse (+test=reset_mid)
     - pass
   * - S5
     - Two active lanes of one store write the same byte, and the plan does
       not say which wins
     - medium
     - The highest-numbered lane wins, for each byte separately, through
       one-hot lane selects per byte
     - case_byte_collision (+test=corners)
     - pass
   * - F1
     - The eight dirty masks in two upright columns of the east third close
       199 um of M1 to M4 on one north-south line together with the banks.
       About 6,500 nets must cross that line where the router counts 4,222
       tracks, and global routing fails
     - high
     - The masks stand in two rows of four, 14 um inside the bank rows, and
       take turns between the rows from west to east, so that a line crosses
       at most one mask (112 um with the banks). None stands on the line of
       the tag macro or in front of a bank channel
     - Layout run record on the dirty masks in rows, and the floorplan
       check record
     - Setup on global routes +6.2 ps, against -80.2 ps for the
       facing pairs. The floorplan check record is pending
   * - A1
     - Store hits that stay in the L1 issue at half rate while the credit
       counter is at zero, because the store gate at the entry to tag read
       counted every issued store as link-bound. Four full-line STORE_W hits
       accepted back to back issue two cycles apart and sh_req_ready falls
     - medium
     - A link-bound store that finds no credit for the writes ahead of it
       stops the lines behind it from tag compare and waits in the store
       registers. The issue-time gate is gone
     - Twelve store hits and a load with no credit (+test=latency),
       write-through streams with few credits (+test=random)
     - pass at a9afb71
   * - A2
     - The first record of the dirty masks in rows compared runs made with
       two different hold repairs, and none of them was routed in detail
     - medium
     - The masks-in-rows layout was carried through detailed routing with
       the committed flow, and compared with one flow
     - Layout run records on the clean route and on the sign-off run
     - 0 router violations at a218f93
   * - A3
     - The pipeline model still held the plan's rules (store held at tag
       compare, FENCE waiting at compare, two-line squash), so its pass did
       not cover the RTL as built
     - medium
     - The model follows the RTL of a9afb71, with switches for the one-line
       squash, the done flag, the drain before a replay and the reserved
       credit, each of which gives a counterexample
     - make model, and the eight new cases in +test=protocol
     - pass; eleven switches each fail
   * - E1
     - The first ECO of SYSTEM_MISS marked a way without the system flag by
       inverting its stored epoch bit 0 into the compare. A line one epoch
       older whose epoch differs from the current one only in bit 0 then
       compares equal and hits with stale data. The bench had no case of
       CTRL bit 1, so only the sign-off equivalence check saw it (19
       registers and the 16 bank enables differ)
     - high
     - The ECO forces bit 0 of the compare to the complement of the current
       epoch's bit 0 on a killed way, so the compare always fails there
     - Sign-off equiv on the second revision, and the case
       system_miss_stale_epoch (+test=system_miss), which fails on the
       inverting tag stage
     - pass at 68db9b9 (equiv 6 of 6 at 215c491)

The review also recomputed the rest of the plan and found it sound: the
address split and tag word, the bank and dirty-mask mapping, the pairing at
8 banks with its latency of 9, the macro derates, the port budgets, the
partial-store slots, the epoch wrap, the clearing after reset, the load-hit
latency of 8, the pin capacity of the west and east edges, the static IR
drop with 41.4 mW of macros, and the room for the functional change. The
workload, latency and random tests cover ordinary operation across all of
these. Their addresses set no tag bit above bit 26, so case_tag_bits
(+test=corners) gives every bit of the tag word, up to address bit 47, a
pair of lines that differ only in it, and checks the hit, the miss and the
victim of each.
