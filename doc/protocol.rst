Protocol models
===============

The L1 is software coherent, and the block must keep the ordering and replay rules of its pipeline and of the L2 link. Two small Murphi models check these rules at the smallest size at which requests collide. ``protocol/link.m`` holds the messages between the block and the L2 with a second agent. ``protocol/pipeline.m`` holds the pipeline cycle by cycle with all its tables. Both are checked with rumur, and every counterexample found with a fix switched off is written out as a directed test in ``tests/cases/protocol_*.txt``.

Running the models
------------------

You run both models with ``make model`` (the fragment ``protocol/model.mk``). It installs the Debian package rumur if it is missing, translates each model to C, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with 4 threads in ``build/protocol/``. A model passes only when its log says "No error found" and it exits 0 within 300 seconds. The target then switches each fix off in turn (a copy of the model with one ``FIX_`` constant set to false) and fails unless that copy gives a counterexample. A missing tool, a compile error or a time-out is a failure. The target is not part of CI.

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

Pipeline model
--------------

Every rule firing is one clock cycle. The inputs of the cycle are free: one request at the shader port when sh_req_ready is high, and whether the L2 serves its oldest request (a write lands in memory, a read returns its fill, and a credit comes back).

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Requests
     - none, LOAD A, LOAD B, STORE_W A and STORE_W B of wave 0, STORE_W A of wave 1, partial store of byte 0 of A, FENCE, RELEASE and ACQUIRE (agent scope) of wave 0
   * - Lines
     - A is set 0 and B set 1, both with tag 0, two bytes each
   * - Input queue
     - two entries, sh_req_ready high while one is free
   * - Tag read and compare
     - the coalesce register (tag read) and the compare register, the tag macro output, a re-issue buffer of three lines
   * - Tables
     - two sets of one way: tag row (valid, tag, epoch), bank data, byte-dirty bits and dirty-line bits; a 1-bit epoch
   * - Write paths
     - the partial store's write two cycles after compare, the scoreboard of two waves, the one-line store-miss buffer, two credits
   * - Miss unit
     - write-back of the victim, read, fill and replay; the release walk; the epoch-wrap sweep (walk, then one tag write a set)
   * - L2
     - two request buffers served in order, memory

The pipeline follows the stops and bypasses that the specification states and no others. Every stop is a register, and a stop raised at tag compare takes effect at the next edge. The line in tag read and the line entering tag read at that edge are squashed into the re-issue buffer, oldest first, and the missed load is replayed ahead of them. A line enters tag compare only with a row read at its own tag read, after the last access of the miss unit to the tag macro. Two empty slots enter tag read after a partial store, counted from its latest issue. FENCE and RELEASE wait at tag compare until their wave's count is zero, and a write is counted from tag compare until it is in the banks and dirty bits or sent on the link.

The model checks the following at every compare and completion:

- Ownership. A load hits only a line that the cache holds and that was filled after the last ACQUIRE. The other agent is represented by this rule, because any line filled earlier may hold data that it has since released.
- Data. A load returns the latest store to its line in program order. The tag row used at compare is the current row of the line's set. No two bank accesses share a cycle.
- Order. Every line completes (load hit, store performed, FENCE, RELEASE or ACQUIRE beat) in the order in which it was accepted, and a fill needs a read outstanding.
- Deadlock. Rumur reports a state in which no input changes anything, for example a FENCE that waits for ever with the port closed. The dirty-line bits match the byte-dirty bits, credits are conserved, and no valid line of the current epoch was filled before the last ACQUIRE.

Results
-------

Both models pass with every fix on. The runs used 4 threads on the shared 15-core machine.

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
     - 71 s
     - pass
   * - pipeline
     - 45,443,994
     - 196,602,322
     - 261 s
     - pass

The pipeline model was cut down to stay within five minutes. At the first size (a 2-bit epoch, a third line C in set 0 with tag 1, and a liveness property that the pipeline drains) the run passed 59 million states after five minutes and had not finished. It now leaves out the following:

- more than one way a set, so tree pseudo-LRU and the eviction of a line with another tag (the victim write-back still runs for a dirty line whose tag matches in an old epoch)
- the 6-bit epoch (the wrap is checked with 1 bit, after two ACQUIREs)
- instructions of more than one line, lane masks, empty masks and CONFIG
- scopes other than agent, the system-coherent flag and write-through (the link model checks write-through)
- reset, the clearing sweep and the credit grant after l2_link_up (the model starts with two credits)
- the bank, crossbar and return stages after compare, whose latency is fixed (data is checked at compare)
- the drain liveness property, replaced by rumur's check for states with no way out

The link model leaves out the pipeline, evictions, more than one reset, scopes and the system-coherent flag.

Counterexamples with a fix switched off
---------------------------------------

Each fix in the design review has a Boolean constant in one model. The partial-store gap has one too (``FIX_GAP``), because the rule to count from the latest issue was a decision of the specification. The search runs on 4 threads, so the first error found can change from run to run. The table gives the errors seen in the runs of ``make model`` and the sequences of the shortest traces, which took from 267 states (link, ``FIX_R6``) to 11 million states and 48 s (pipeline, ``FIX_R3``).

.. list-table::
   :header-rows: 1

   * - Switch
     - First error found
     - Sequence
     - Case file
   * - link ``FIX_R6``
     - credits conserved
     - a credit is in flight, l2_link_up falls and rises, the L2 grants both credits again
     - ``protocol_r6_stale_fill.txt``
   * - link ``FIX_R7``
     - no lost write-back
     - store dirties byte 0 of line 1, write-through on, store to byte 1 clears the dirty bits
     - ``protocol_r7_write_through.txt``
   * - pipeline ``FIX_R1``
     - tag compare uses a stale tag row, or load hit on a line the cache does not hold
     - A filled and dirtied, then RELEASE and LOAD B back to back; the walk reads row A and LOAD B compares against it
     - ``protocol_r1_release.txt``
   * - pipeline ``FIX_R2``
     - load misses the latest store
     - LOAD A misses, STORE A is squashed, two LOADs take its queue entry, the store re-issues with a load's data
     - ``protocol_r2_store_reuse.txt``
   * - pipeline ``FIX_R3``
     - load misses the latest store
     - four store misses back to back with two credits; the third is overwritten in the buffer
     - ``protocol_r3_store_miss_buffer.txt``
   * - pipeline ``FIX_R5``
     - deadlock
     - STORE A, LOAD B (miss), FENCE, STORE A; the younger store is counted and the FENCE never completes
     - ``protocol_r5_fence.txt``
   * - pipeline ``FIX_GAP``
     - load misses the latest store
     - LOAD A misses, the partial store and LOAD A behind it re-issue without a gap; the load reads the bank before the write
     - ``protocol_gap_reissue.txt``

Two further traces were taken from copies of the models with properties or requests removed, so that the search reaches the fault as the design review describes it. With ``FIX_R6`` off and the credit checks removed, a read is outstanding, the block is reset, the L2 returns the old credit, the block sends a read of the other line, and the old fill is taken for it ("stale fill taken for a new read"). With ``FIX_R1`` off and RELEASE removed from the requests, A is filled and dirtied, two ACQUIREs wrap the epoch, and the LOAD held behind the sweep compares against a row read before it ("tag compare uses a stale tag row", ``protocol_r1_wrap.txt``).

Decisions taken in the models
-----------------------------

These choices were made to write the models and must hold in the specification and the RTL.

- The L2 returns a credit when it frees a buffer, and a credit that would give the block more than the L2's buffers is an error.
- When l2_link_up falls, writes already in the L2's buffers are still performed, in order, while their fills and credits are discarded.
- A reset of the block loses its dirty bytes, so a byte is not checked again until the block stores it.
- A fill while the link is up and no read is outstanding cannot happen when the L2 keeps its obligations. The block drops it anyway.
- A RELEASE completes only when its write-backs have been sent on the link.
- A write-through store hit sends a write that enables only its own bytes.
- FENCE, ACQUIRE, RELEASE and CONFIG take a slot but do not read the tag macro, so its output is unchanged.
- The stop takes effect one edge after the line at tag compare raises it, and the lines in tag read and entering tag read at that edge are squashed.
- A store line keeps its own data from tag read on, because a re-issued line can no longer read its queue entry.
- A full store hit writes the banks and dirty bits at the compare edge, so it is never outstanding across an edge.
- A partial store hit is outstanding until its write, and its write carries the whole bank word read at compare.
- A store miss that finds the store-miss buffer full waits at tag compare with its compare result and enters the buffer in the cycle after the buffer sends.
- The store-miss buffer has priority on the link, and the miss unit sends only while the buffer is empty.
- The release walk reads the tag row of a dirty line and sends its write-back in the same cycle, one line a cycle while a credit is there.
- The sweep writes back every dirty line, then clears one tag row a cycle, then sets the epoch to 0, and the ACQUIRE completes in that cycle.
- A tag write leaves the old row on the macro output, as the macro models do.
- A store hits a valid line of any epoch and sets its dirty bits, and its line then holds the newest value.
