Functional ECO: system-scope loads miss without the system-coherent flag
========================================================================

The second revision adds CTRL bit 1 (SYSTEM_MISS). While it is 1, a
system-scope load hits only on a way whose system-coherent flag is set, so a
line that a narrower load filled is written back if dirty and refilled from
the L2. The RTL, bench and interface change by ``eco/system_miss.patch``,
which ``make eco`` applies to a copy in ``build/eco``. The layout changes by
``flow/eco.tcl`` on the first revision's ``6_final.odb`` (layout of
6a2191f), which stays as it is.

Change
------

In the RTL the change is two flops and the hit rule of the tag compare:

- ``u_issue.cmp_ctrl_miss`` stages bit 1 of lane 0's data beside bit 0. It
  is on the free-running clock, because the flop that holds it is a spare on
  the tag macro's clock leaf.
- ``u_config.system_miss`` stores it on a CONFIG, as bit 0 is stored.
- A way is fresh only if its flag is set or the load is not a system-scope
  load under SYSTEM_MISS.

The script makes the same change on the routed database:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - How
   * - Both flops
     - 2 spare SDFHx1
     - already on the tag macro's clock leaf, renamed to the registers that
       they hold, and stitched into scan chain 8 behind the nearest chain
       flop, with a spare buffer in front of the next flop's scan input for
       hold
   * - D logic of both flops
     - 8 new
     - the cells between bit 0's sources and its register copied beside the
       originals, with bit 1's sources, so that no register output takes a
       new long wire
   * - System-scope load under SYSTEM_MISS
     - 1 new OR2 beside the scope flops, 1 spare OR2
     - the scope flops lie 70 um from the spares and have weak outputs
   * - Epoch bit 0 of each way
     - 4 spare NOR2, 4 spare INV, 2 spare and 2 new AO22
     - the compare loads of the bit take the complement of the current epoch
       bit where the way's flag is clear; the tag row merge of a fill keeps
       the stored bit

Fill cells gave way to the 11 new cells, and the rest of their room was
filled again. 126 nets were routed again, in 11 s, with no router violation.

First attempts
--------------

The first version inverted epoch bit 0 on its way into the compare where the
flag was clear. That forces a mismatch only where the stored epoch equals
the current one. A line whose epoch differs from the current one in bit 0
alone then matched and hit. The sign-off equivalence check found it:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 590 s
           fail registers: 19 of 21011 registers' next states differ from the synthesised netlist: u_data_banks.g_bank[0].u_bank.g_single.read_done, ...
           fail macros: 16 of 2617 macro inputs differ from the synthesised netlist: u_data_banks.g_bank[9].u_bank.g_single.u_macro.u_macro/ce_in, ...

The bit is now chosen by an AO22 between the stored bit and the complement
of the current bit, which can never match.

The first placement built all gates from spares, 70 um from their sources.
The new wire on the QN of ``u_issue.cmp_valid`` took its slew to 205 ps and
cut the slack of the store clock gates' enables from +113 ps to +12.3 ps; the
wire on ``u_issue.cmp_scope[1]`` made a path through the slowest epoch bit
miss by 18.3 ps. The copied cones and the OR2 beside the scope flops cured
both.

Results
-------

.. list-table:: Flow's extraction, layout of the ECO against that of 6a2191f
   :header-rows: 1

   * - Figure
     - First revision
     - Second revision
   * - Setup WNS at SS
     - +16.9 ps
     - +16.9 ps
   * - Hold WNS at FF
     - +4.2 ps
     - +3.5 ps (scan input of the first ECO flop)
   * - Tag to bank slack
     - +65.2 ps
     - +49.4 ps
   * - Cells
     - 124,725
     - 124,736
   * - Router violations
     - 0
     - 0

Sign-off runs ``--only equiv,frozen`` and ``--only rtl`` on the second
revision, with the layout that commit 215c491 builds:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 279 s
   PASS  frozen       7 of 7 items passed, 469 s
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 2 changes
   figures: cells_added 13, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 126
   PASS  rtl          6 of 6 items passed, 270 s

The two removed and two of the added cells are the renamed spare flops. On
the same layout the project's scripts pass: the scan shift simulation
through all 16 chains (21,011 flops, chain 8 now 1,315), the four-state
reset run, the routed-layout check (0 unrouted nets, 0 router violations,
setup +16.9 ps at SS, hold +3.5 ps at FF), port skew (+30.8 ps at SS, +25.9
ps at FF), clock slew (35.9 ps at TT) and the floorplan check (20 of 20).

Equivalence in the project's own check (make eco-equiv) proves the patched
RTL equal to its synthesis, and that synthesis equal to the layout register
by register. The second job first gave no answer: 1,191 registers of the
layout had no partner, 224 of them clock gate copies, which the clock tree
stage had made from the first synthesis. Proofs of the RTL or the second
synthesis against the layout with free registers (mode replace, also with
the reset named and with the first synthesis's stages as hints, and mode
settled) gave no answer within 15 minutes either. With the gates compared
as the enables of their flops (``clock_gates: as_enables``), the job passed
in under a minute, and its pass line names that assumption.

CI, with the ECO, its routed-layout check and its equivalence check as
steps of their own, passed 11 of 11 in 2,681 s from a fresh clone at
commit 3126158, and the DEFs of both revisions were the same byte for byte
as those of the build in the checkout.

Bench
-----

The patch also carries the bench of the change (commit 68db9b9). The
reference model keeps CTRL bit 1 and the system-coherent flag of each way,
and the new run system_miss holds eight cases: refills of lines that a
narrower scope filled, bit 1 clear, loads of every scope on both kinds of
fill, bit 1 changed among loads in flight, dirty bytes written back ahead of
the refill, CONFIG writes that must leave the bit, lines loaded one epoch
after a fill in an even epoch, and reset. Each case was run on three kinds of
bad RTL in scratch copies:

.. list-table:: Bench on bad RTL, sign-off bench check
   :header-rows: 1

   * - RTL
     - Result
   * - First revision
     - 10 of 15 items fail; first message "system_miss_refill: scope 3 load
       of line 00080000043 hit, expected a miss and a read"
   * - Epoch bit 0 of a way without the flag inverted into the compare
     - 10 of 15 items fail, the stale-epoch case among them ("epoch 0 to 1:
       scope 3 load of line 00080000078 hit, expected a miss and a read")
   * - Flag read as always set
     - 10 of 15 items fail, the same cases as on the first revision

The second row is the XOR marking that the sign-off equivalence check caught
in the layout, so the bench now catches it at RTL as well. On the second
revision the sign-off run of design, bench, coverage and mutants passes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 65 s
   PASS  bench        15 of 15 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 995 s
           note: survivor 107 (control): lsu_miss_unit.sv:270: '(state == FILL_WAIT) && fill_valid' stuck at 0, in the logic of u_miss_unit.tag_read

Mutant 21, which sets the system flag of an agent-scope fill and survives
the first revision's bench, is caught (30 of 30). Mutant 107 survives in
both revisions for the reason given in the pending list.

At commit 683672e the sign-off gatesim check ran the 11 bench runs on the
second revision's synthesized and layout netlists, and passed 22 of 22
items in 1,533 s.

Not run
-------

No whole sign-off run has judged the second revision, so its timing audit,
slack at every corner, IR drop, DRC and LVS have not been judged.

No whole sign-off run has judged the second revision.
