Protocol models
===============

The L1 is software coherent, and the block must keep the ordering and replay rules of its pipeline and of the L2 link. Two small Murphi models check these rules at the smallest size at which requests collide. ``protocol/link.m`` holds the messages between the block and the L2 with a second agent. ``protocol/pipeline.m`` holds the pipeline cycle by cycle with all its tables, following the stops, squashes and replays of the RTL as described in the pipeline page. Both are checked with rumur, and every counterexample found with a fix switched off is written out as a directed test in ``tests/cases/protocol_*.txt``.

Running the models
------------------

You run both models with ``make model`` (the fragment ``protocol/model.mk``). It installs the Debian package rumur if it is missing, translates each model to C, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with 4 threads in ``build/protocol/`` (set ``MODEL_DIR`` for another folder). A model passes only when its log says "No error found" and it exits 0 within 300 seconds. The target then switches each fix off in turn (a copy of the model with one ``FIX_`` constant set to false) and fails unless that copy gives a counterexample. A missing tool, a compile error or a time-out is a failure. The target is not part of CI.

Link model
----------

The block is one wave that issues LOAD, STORE, ACQUIRE, RELEASE and the CTRL write-through bit, one at a time. The L2 has two request buffers, so two credits. The other agent writes one byte and releases it, and writes again only after the block has acquired and loaded it.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Block
     - two lines of two bytes, each with valid, current epoch, data and byte-dirty bits; the write-through bit; the credit counter; an in-order request queue of two entries (store-miss buffer and miss-unit requests); one read outstanding
   * - Link
     - read request, write request with byte enables, fill (in request order), credit pulse, l2_link_up falling and rising
   * - L2
     - two request buffers served in order, the fill queue, credits in flight, credits not yet granted, memory
   * - Other agent
     - owns byte 0 of line 0; the block owns the other three bytes
   * - Reset
     - one reset of the block alone, at any point; the block drops everything it holds

A byte copy is not a value but a flag that says whether it holds the newest value of that byte. A store clears the flag of every other copy (memory, cache, queued writes and fills in flight), so every check is a test of that flag. A message that a state does not expect is an error. Idle fields are undefined.

The model checks the following:

- Ownership. After the agent's release and the block's later ACQUIRE, the block's load of that byte returns the released data.
- Data. A load returns the block's latest store. A valid copy of a block-owned byte is current. The newest value of every block-owned byte is in a dirty cache byte, a queued write or L2 memory ("no lost write-back"). After a RELEASE every block-owned byte is on its way to the L2.
- Order. The request queue and the L2 buffers are FIFOs. A fill taken for a read must be for that read's line, and a fill while the link is up needs a read on the link.
- Deadlock and credits. With the link up and no request from before the reset in the L2, the credits held, in flight, in use and not yet granted add up to 2. From every state the link can drain with both credits back in the block (a liveness property), and rumur checks for states with no way out.

The link model sees the pipeline only as one instruction at a time, so the stops and replays of the RTL do not change it.

Pipeline model
--------------

Every rule firing is one clock cycle, and the registers of the model follow those of the RTL. The inputs of the cycle are free: one request at the shader port while sh_req_ready is high, and whether the L2 serves its oldest request (a write lands in memory, a read returns its fill, and a credit comes back). The model was checked against the RTL of commit a9afb71, which has the store stop at tag compare.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Requests
     - none, LOAD A and LOAD B, a full STORE of B by wave 0, a partial STORE of byte 0 of A by wave 1, FENCE, RELEASE and ACQUIRE (agent scope) of wave 0
   * - Lines
     - A is set 0 and B set 1, both with tag 0, two bytes each
   * - Input queue
     - two entries, sh_req_ready high while one is free, and the coalesced line register
   * - Issue
     - the held line, the replay copy and the coalesced line in that priority, and the squash, held_stop and store_hold registers
   * - Tag compare
     - the compare register with its done flag, the tag macro output
   * - Tables
     - two sets of one way: tag row (valid, tag, epoch), bank data, byte-dirty bits and dirty-line bits; a 1-bit epoch
   * - Behind tag compare
     - a store hit at n+4 (dirty bits) and at n+5 (partial write, count released), the pending register, the one-line store-miss buffer, the scoreboard of two waves and two credits
   * - Miss unit
     - the drain, victim read and pick, write-back steps, read, fill and tag write, the release walk, the epoch-wrap sweep (walk, then one tag write a set)
   * - L2
     - two request buffers served in order, memory

A stop is decided at tag compare and registered at the end of that cycle. In the next cycle the line issued at that edge is squashed and nothing is issued, while the coalesced line waits in its register. A load miss, a FENCE whose wave has a counted write, every RELEASE and an ACQUIRE that wraps the epoch stop this way and become the held line. The miss unit then drains for four cycles and until the pending register and the store-miss buffer are empty, does its work, and the held line is replayed with the done flag. A partial store squashes the line behind it in the same way, which makes the two empty slots. A link-bound store for which the credits do not cover the writes ahead of it completes into the pending register, squashes the line behind it, and keeps issue closed with store_hold until it has moved into the buffer. Every line re-issued after a stop reads its tag row again.

The model checks the following:

- Ownership. A load hits only a line that the cache holds and that was filled after the last ACQUIRE. The other agent is represented by this rule, because any line filled earlier may hold data that it has since released.
- Data. A load returns the latest store to its line in program order. The tag row used at compare is the current row of the line's set. No two bank accesses share a cycle, and no store overwrites the store registers while a partial store or a waiting link-bound store still needs them.
- Order. Every line completes (load hit, store, FENCE, RELEASE or ACQUIRE beat) in the order in which it was accepted, and a fill needs a read outstanding. A FENCE completes only when its wave has no write outstanding, and a RELEASE only when no write of any wave is outstanding and no line is dirty.
- Scoreboard and credits. While tag compare is empty, each wave's count equals its writes in flight. The check waits for an empty tag compare so that a store counted as it enters tag compare fails only if it stays counted after a squash. The credits held, reserved by a write-back step and used in the L2 add up to 2. A request needs a credit and a free L2 buffer.
- Progress. A replayed line must not stop again, because nothing else makes it complete. Rumur also reports a state in which no input changes anything.
- Consistency. The dirty-line bits match the byte-dirty bits outside a write-back step, and no valid line of the current epoch was filled before the last ACQUIRE.

Results
-------

Both models pass with every fix on. The runs used 4 threads on the shared 15-core machine, in one run of ``make model``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - link
     - 2,834,690
     - 13,290,765
     - 59 s
     - pass
   * - pipeline
     - 8,803,277
     - 46,377,988
     - 88 s
     - pass

The pipeline model was cut down to stay within five minutes. With ten requests (full stores of A and B by wave 0 and of A by wave 1 besides the present ones), five lines in flight and the store gate at issue of the RTL before a9afb71, the run passed 143 million states after 20 minutes and had not finished. The nine requests below have a full store of A by wave 0 besides the present ones. The sizes tried after that are listed below. The run without requests during a miss-unit sequence showed that the states do not come from lines waiting behind a stop, so that cut was not kept. One L2 buffer would have left out the write-back steps that start back to back.

.. list-table::
   :header-rows: 1

   * - Requests
     - Lines in flight
     - Other
     - States
     - Time
   * - 9
     - 4
     - store gate at issue (before a9afb71)
     - 30,263,310
     - 293 s
   * - 9
     - 4
     -
     - 39,182,812
     - 395 s
   * - 9
     - 4
     - no request during a miss-unit sequence
     - 38,185,756
     - 335 s
   * - 9
     - 4
     - one L2 buffer
     - 12,313,817
     - 116 s
   * - 8
     - 5
     -
     - 25,226,117
     - 202 s
   * - 8
     - 4
     -
     - 8,803,277
     - 75 to 88 s

The pipeline model now leaves out the following:

- more than one way a set, so tree pseudo-LRU and the eviction of a line with another tag (the victim write-back still runs for a dirty line whose tag matches in an old epoch)
- the 6-bit epoch (the wrap is checked with 1 bit, after two ACQUIREs)
- instructions of more than one line, lane masks, empty masks and CONFIG
- scopes other than agent for RELEASE and ACQUIRE, store scopes and write-through (the link model checks write-through), and the system-coherent flag
- a full store of A, a partial store by wave 0 and a full store by wave 1
- a fifth line in flight, so the input queue never fills while two lines wait behind a stop
- reset, the clearing sweep and the credit grant after l2_link_up (the model starts with two credits)
- the bank, crossbar and return stages after compare, whose latency is fixed (data is checked at compare)
- DATA_BANKS = 8 (gap_hold, the bank turn and the three-cycle write-back step)
- the one-cycle delay of dirty_any and dirty_first, because the dirty-line vector changes only when a step starts, two cycles before the next one can
- the drain liveness property, replaced by the check that a replayed line does not stop again and by rumur's check for states with no way out

The link model leaves out the pipeline, evictions, more than one reset, scopes and the system-coherent flag.

Counterexamples with a fix switched off
---------------------------------------

Each fix has a Boolean constant in one model, and each stands for one mechanism of the RTL. The search runs on 4 threads, so the first error found can change from run to run. The table gives an error and sequence seen in the runs of ``make model``. The traces took from 221 states (link, ``FIX_R6``) to 3.5 million states and 29 s (pipeline, ``FIX_RESERVE``).

.. list-table::
   :header-rows: 1

   * - Switch
     - Mechanism switched off
     - First error found
     - Sequence
     - Case file
   * - link ``FIX_R6``
     - the L2 drops what it owes when l2_link_up falls
     - credits conserved
     - a credit is in flight, l2_link_up falls and rises, the L2 grants both credits again
     - ``protocol_r6_stale_fill.txt``
   * - link ``FIX_R7``
     - a write-through hit leaves the dirty bits alone
     - no lost write-back
     - store dirties byte 0 of line 1, write-through on, store to byte 1 clears the dirty bits
     - ``protocol_r7_write_through.txt``
   * - pipeline ``FIX_R1``
     - a re-issued line reads its tag row again
     - tag compare uses a stale tag row
     - LOAD A misses and LOAD B is squashed. The replayed LOAD A compares against the old row that the fill's tag write left on the macro output. Another run gave two ACQUIREs and LOAD A, where the LOAD squashed behind the wrap compares against a row left by the sweep
     - ``protocol_r1_fill_replay.txt``, ``protocol_r1_wrap.txt``
   * - pipeline ``FIX_R2``
     - a line carries its own store data
     - load misses the latest store
     - LOAD A and LOAD B miss. STORE B waits in the coalesced line while the held LOAD B replays, a new LOAD A takes its queue entry, and the store is issued with the LOAD's entry as its data
     - ``protocol_r2_line_hold.txt``
   * - pipeline ``FIX_R3``
     - a link-bound store without room stops the lines behind it
     - store registers overwritten
     - a partial store miss and three STORE B misses with two credits. The last store reaches compare while the one before it waits in the pending register
     - ``protocol_r3_store_miss_buffer.txt``
   * - pipeline ``FIX_R5``
     - a store is counted only as it leaves tag compare unsquashed
     - scoreboard counts exactly the writes in flight
     - RELEASE and STORE B back to back. The store is counted as it enters tag compare and stays counted after the RELEASE squashes it
     - ``protocol_r5_squashed_store.txt``
   * - pipeline ``FIX_GAP``
     - a partial store squashes the line behind it
     - load misses the latest store
     - A is filled, then partial STORE A and LOAD A come back to back, and the LOAD reads the bank before the merged write
     - ``protocol_gap_partial_hit.txt``
   * - pipeline ``FIX_SQUASH``
     - the squash also closes issue for its cycle
     - line completes out of order
     - partial STORE A (miss), LOAD B and partial STORE A back to back. LOAD B is squashed, and the second store, issued in the squash cycle, completes ahead of it
     - ``protocol_squash_issue.txt``
   * - pipeline ``FIX_DONE``
     - a replayed line carries the done flag
     - a replayed line stops again
     - partial STORE A, RELEASE and LOAD A back to back. The RELEASE walks, is replayed and stops again
     - ``protocol_done_release.txt``
   * - pipeline ``FIX_DRAIN``
     - the miss unit drains before it starts
     - FENCE completes with a write of its wave outstanding
     - three STORE B misses and a FENCE with no credit coming back. The FENCE replays while the third write waits in the buffer
     - ``protocol_drain_fence.txt``
   * - pipeline ``FIX_RESERVE``
     - a write-back step takes its credit at its start
     - request sent without a credit
     - A and B are filled, A is dirtied and released with the L2 keeping that credit, then A and B are dirtied and released. The second step starts on the credit that the first is about to send with
     - ``protocol_walk_credit.txt``

With the done flag, the hang that the design review describes for R5 (a FENCE that never sees its count reach zero) cannot happen, because the replayed FENCE completes whatever its count. What remains of that rule is that a squashed store must not stay counted, which the ``FIX_R5`` switch now shows. The earlier cases ``protocol_r1_release.txt``, ``protocol_r2_store_reuse.txt``, ``protocol_r5_fence.txt`` and ``protocol_gap_reissue.txt`` come from the model before it followed the RTL and stay in the bench. With ``FIX_R6`` off and the credit checks removed from a copy of the link model, a read is outstanding, the block is reset, the L2 returns the old credit, the block sends a read of the other line, and the old fill is taken for it ("stale fill taken for a new read").

Decisions taken in the models
-----------------------------

These choices were made to write the models. Each holds in the RTL of commit a9afb71 and must hold in the specification.

- The L2 returns a credit when it frees a buffer, and a credit that would give the block more than the L2's buffers is an error.
- When l2_link_up falls, writes already in the L2's buffers are still performed, in order, while their fills and credits are discarded.
- A reset of the block loses its dirty bytes, so a byte is not checked again until the block stores it.
- A fill while the link is up and no read is outstanding cannot happen when the L2 keeps its obligations. The block drops it anyway.
- A write-through store hit sends a write that enables only its own bytes.
- FENCE, ACQUIRE, RELEASE and CONFIG take a slot but do not read the tag macro, so its output is unchanged.
- A tag write leaves the old row on the macro output, as the macro models do.
- A stop is registered at the end of tag compare. In the next cycle the line issued at that edge is squashed and nothing is issued, and the coalesced line waits in its register. The squashed line is re-issued from the replay copy after the held line.
- Every line re-issued after a stop reads its tag row again, and issue stays closed while the miss unit is busy, so no line compares against a row read before the miss unit's last access.
- A store line keeps its own data from the coalesced line register on, and the replay copy keeps it too.
- The partial-store gap is the squash of the line issued behind the partial store together with the closed issue cycle, so it counts from the latest issue.
- A full store hit writes the banks at the compare edge (n+3) and its dirty bits at n+4, and it stays counted until n+5, so a FENCE of its wave at compare in the next two cycles stops.
- A partial store hit writes its dirty bits at n+4 and its merged word, the bank word read at compare with its own bytes, at n+5, where its count is released.
- A link-bound store always completes its compare into the pending register. When the credit counter is below the number of writes in the buffer and the pending register, it squashes the line behind it and store_hold keeps issue closed until it has moved into the buffer.
- A FENCE whose wave has a counted write stops, and a RELEASE of agent scope always stops. After the drain, a RELEASE walks the dirty lines, and the line is replayed with the done flag and then completes.
- The drain lasts four cycles and then waits until the pending register and the store-miss buffer are empty, so the miss unit's requests follow every store write on the link.
- A write-back step reserves its credit, reads the tag row and banks and clears the dirty-line bit at its first edge, and sends two edges later, clearing the byte-dirty bits. The next step can start at the edge of that send.
- A RELEASE completes only when its write-backs have been sent on the link.
- The sweep writes back every dirty line, then clears one tag row a cycle and sets the epoch to 0 with the last one. The ACQUIRE is then replayed with the done flag and returns its beat.
- A store hits a valid line of any epoch and sets its dirty bits, and its line then holds the newest value.
