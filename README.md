# Mahimahi-LSU

Mahimahi-LSU is the shader load-store unit of one compute unit of a GPU compute
chiplet, with a 32 KB software-coherent L1 cache. It takes wave32 memory
instructions from the issue stage, coalesces the active lanes into 128-byte
lines at one line a cycle, and serves them from a 4-way, 64-set cache held in
one tag macro, 16 data banks and 8 byte-dirty-mask macros. Coherence is kept by
software: an acquire advances an epoch that invalidates every older line, and a
release writes back only the dirty bytes. The L2 is reached over a credit-based
link. The block is hardened once as `mahimahi_lsu` in ASAP7 at 1.11 GHz and
placed 40 times on the chiplet.

<img src="doc/layout.png" alt="Layout of mahimahi_lsu" width="320">

The picture shows the final layout that the flow of commit 076f177 makes from the frozen RTL: data banks along the south and north edges, the tag macro in the centre, the dirty-mask macros in two rows inside the bank rows, and the free M7 (eight bands and the two core margins at the west and east edges) kept for the chiplet's north-south routes. The whole sign-off run of 076f177 judged this layout.

## Targets and results

The RTL is frozen at commit a9afb71. The layout figures come from the final
layout that the flow of commit 076f177 builds from it (DEF sha256
9c3012bd...4b91; later commits change no layout input). The sign-off
figures come from the whole sign-off run on that layout at commit 076f177
(runs record "M7 over the core margins"), which gave SIGNOFF PASS. The flow's own slacks are at the slow corner (SS, 0.63 V,
100 C) in the functional mode with 5% OCV and the specification's
uncertainty, on extracted parasitics. Hold is the worse of the slow and
fast corners.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900.9 ps (1.11 GHz) | setup WNS +43.3 ps at SS (sign-off), +30.5 ps by the flow's extraction, TNS 0 | sign-off slack check (36 of 36), 076f177; final stage, 076f177 |
| Hold | 8 ps uncertainty, SS and FF | WNS +11.3 ps at FF (sign-off), +11.0 ps by the flow's extraction | sign-off slack check, 076f177; routed-layout check, 076f177 |
| Leader loop | one cycle, cycle-exact | +59.1 ps | final stage, 076f177 |
| Tag compare to banks | one cycle | +63.3 ps | final stage, 076f177 |
| Port register skew | within 5% of the period (45.0 ps) of the mean clock arrival | +30.6 ps at SS, +21.1 ps at FF for the 8,498 port registers against the mean of all 21,013 registers (port skew script); 29.4 ps by sign-off | sign-off clocks check (10 of 10), 076f177; `make port-skew`, 076f177 |
| Clock slew at registers | at most 60 ps at the typical corner (sign-off's limit for ASAP7) | 32.1 ps (sign-off); 32.6 ps, 0 of 21,013 pins over (clock slew script) | sign-off clocks check, 076f177; `make clock-slew`, 076f177 |
| Load-hit latency | at most 8 cycles (9 at 8 banks) | 8 (bench_load_hit_latency); 9 at 8 banks | sign-off bench, a9afb71 and later; `make bench-banks8`, a548d68 |
| Line rate | at least 1.0 line a cycle (one line in two cycles at 8 banks) | 1.000 (bench_line_rate); 0.501 at 8 banks | sign-off bench, a9afb71 and later; `make bench-banks8`, a548d68 |
| Size | about 85,000 cells, 25 SRAMs | 91,767 synthesized (SLVT 9.9%), 133,622 in the final layout with clock tree, hold and repair cells, 25 macros. 19,830 of the final cells are hold buffers, 8,880 of them behind input ports, because the minimum input delay is 0 | synthesis and final stage, 076f177; `scripts/hold_cells.py` on that netlist; sign-off size check (2 of 2), 076f177 |
| SLVT share | at most 32% of cells | 18.8% | floorplan check on the final layout, 076f177 |
| Outline (frozen) | rectangle, at most 1.3:1, west and east long; die 52,790 to 52,800 um2 | core 199.152 x 255.150 um (1.281:1), die 203.472 x 259.470 um, 52,795.4 um2 | floorplan check, 076f177; plan, "Frozen outline"; sign-off goals (9 of 9, die_area_um2 52,795), 076f177 |
| Utilization | 57% at the start | 56.94% at the floorplan, 67.76% at the end | floorplan check, 076f177 |
| Routing | M1 to M7, a third of M7 tracks free for the chiplet, M8/M9 power | 0 router violations, 0 unrouted nets; 1,098 of the die's 3,180 M7 tracks open in the abstract (34.53%): 8 bands and the two core margins | routed-layout and floorplan checks, 076f177; views read-back, 04c7320; sign-off routing check (6 of 6), 076f177 |
| Static IR drop | at most 3% a rail | 1.96% on VDD (13.7 mV), 2.11% on VSS (14.8 mV), at 177 mW | sign-off ir check, 076f177 |
| Power | on the sustained workload at 1.11 GHz | 176.7 mW, 143.8 mW of it in the macros | sign-off power check (4 of 4), 076f177 |
| DRC | no violation | 0 on the 110 windows that the deck drew (3 of 3) | sign-off drc check, 076f177 |
| Equivalence, scan, reset | RTL to layout proved; every chain shifts; no control output unknown after reset | sign-off equiv (6 of 6) and rtl pass; 16 chains of 1,313 to 1,314 flops shift; four-state passes on both netlists; `make equiv` proves the layout equal to the RTL | sign-off, 076f177; `make scan-sim`, `make four-state`, `make equiv`, 076f177 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, read back | written and read back at SS and FF (`make views-readback`), with the open M7 tracks counted | views of 726a8d4, read back at 04c7320 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record), in 4 h 08 min at 7 jobs | whole sign-off run, 076f177 |

### Second revision

The functional ECO adds CTRL bit 1 (SYSTEM_MISS), which resets to 0: while
it is set, a system-scope load misses on a line filled without the
system-coherent flag and refills from the L2. `make eco` applies
`eco/system_miss.patch` (RTL, bench and interface) to a copy in
`build/eco`, synthesizes it, and runs `flow/eco.tcl` on the first
revision's final database. The layout figures come from the ECO script of
commit 8977d9b on the layout of 076f177 (DEF sha256 9c618037...53a9), and
the sign-off figures from the whole sign-off run of `signoff/lsu_eco.toml`
on that layout at commit a481885 (runs record "M7 over the core margins"),
which gave SIGNOFF PASS.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells added or moved | at most 300, new flops on existing clock leaves and scan chains | 11 added (9 new gates and the 2 spare flops under their new names), 2 removed (the same flops under their spare names), 0 moved, 14 spares used, 188 nets routed again; both flops are spares on the tag macro's clock leaf, in scan chain 8 (1,313 to 1,315 flops) | sign-off frozen check (7 of 7), a481885; ECO stage, 8977d9b |
| Frozen design | macros, clock tree and placement outside the change | ports, clock tree, placement, pins, pin order and outline unchanged, with the two renamed spare flops excepted | sign-off frozen check, a481885 |
| Equivalence | the layout equal to the changed RTL | proved against the resynthesized RTL (equiv 6 of 6) and the RTL (rtl 6 of 6); `make eco-equiv` proves the patched RTL equal to its synthesis and that equal to the layout register by register, with clock gates compared as enables | sign-off equiv and rtl checks, a481885; `make eco-equiv`, 452b3f9 |
| Core clock, hold | as the first revision | setup WNS +4.1 ps at SS, hold WNS +9.0 ps at FF (sign-off, 36 of 36); +4.1 and +9.9 ps by the flow's extraction | sign-off slack check (36 of 36), a481885; ECO stage and routed-layout check, 8977d9b |
| Static IR drop, power | as the first revision | 1.96% on VDD (13.7 mV) and 2.11% on VSS (14.8 mV); 176.7 mW, 143.8 mW of it in the macros | sign-off ir and power checks, a481885 |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 0 on the 110 windows that the deck drew (3 of 3), LVS 7 of 7; 0 router violations by the routed-layout check | sign-off routing, drc and lvs checks, a481885 |
| Bench | the change's rules checked from the specification | 11 runs, the new run system_miss holding 8 cases of CTRL bit 1; bench 15 of 15 and gatesim 22 of 22; coverage 99.66% of lines and 99.58% of branches, mutants 30 of 30 and 19 of 20 | sign-off bench, gatesim, coverage and mutants, a481885 |
| Scan, reset, clocks | new flops in existing chains | 16 chains shift (21,011 flops); no control output unknown after reset; port skew +30.6 ps at SS and +21.1 ps at FF; clock slew 32.6 ps at TT; floorplan check 21 of 21, the M7 reserve among them; sign-off read a port skew of 29.4 ps at SS over 8,515 port registers and a clock slew of 32.1 ps (clocks 10 of 10) | project scripts on the layout of 8977d9b; sign-off clocks check, a481885 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, 5 not applicable (antenna, rebuilt, levels, faults, record), goals 10 of 10 (eco_cells 11 of at most 300), in 4 h 24 min at 7 jobs | whole sign-off run of `signoff/lsu_eco.toml`, a481885 |

## Status

Both revisions pass sign-off, each in a whole sign-off run of its own on
the layouts that the flow of 076f177 and the ECO script of 8977d9b build:
the first revision's run at 076f177 gave SIGNOFF PASS with 28 checks
passed, and the second revision's run at a481885 SIGNOFF PASS with 29
(runs/signoff.csv holds both runs' figures, from their `--record`). These
runs read layouts built in the working tree and copied into clones of
their own; `make signoff`, which rebuilds both from a clean checkout and
runs both whole runs with the project's scripts, has not been run as one
command, so the design is not yet signed off by that run.

The RTL is frozen, and the testbench, the protocol models and the layout
flow are complete at full size. The first revision's layout was built
again at 076f177 so that a third of the die's M7 tracks stays open to the
chiplet: the abstract now also leaves the two 2.16 um core margins open,
and the block's own M7 stays out of them. The second revision is its ECO
on that layout again.

Release 1.0 is not made: it needs `make signoff` from a fresh clone, run
to its end.

Closed:

- Specification (`doc/interface.rst`), plan with the frozen outline, pins,
  budgets, M7 reserve and power grid (`doc/plan.rst`), pipeline rules as
  built, protocol models and their results, and the design review table,
  which also holds the faults found later in the implementation's own
  changes. The Interface states when a store hit stops being outstanding
  (the second edge after its tag compare, the third at 8 banks), which
  FENCE or RELEASE therefore waits behind it, and five smaller points as
  the design behaves.
- RTL freeze at commit a9afb71, `DATA_BANKS` 16, restructured leader loop.
  16 banks stay: 8 banks save no cells (91,985 against 91,792 at commit
  a9afb71), and the specification's load-hit latency of 8 holds only at 16.
  The frozen die (203.472 x 259.470 um, 52,795.4 um2) is a goal of the
  specification's limits and of the sign-off configuration.
- Both protocol models pass within five minutes, and switching off each fix
  gives a counterexample that the bench replays.
- Bench of ten runs in the simulator and in Verilator, all passing at RTL and
  on both netlists; coverage 99.7% of lines and 99.6% of branches; mutants
  29 of 30 and 19 of 20 caught. `make bench-banks8` runs seven of them at
  `DATA_BANKS` 8 with that size's latency (9) and line rate (one line in two
  cycles), and all pass. The corners run holds case_tag_bits, which gives
  every tag bit, up to address bit 47, a pair of lines that differ only in
  it and checks the hit, the miss and the victim of each; `make
  bench-tag-bits-bad` runs it on a copy whose miss unit drops address bit
  47 from its victim compare and requires the failing write-back, and CI
  runs that. With this case the bench, coverage and mutant sign-offs pass
  at 454eaec and again in the CI trial at ad1f6a4: on the first revision
  (the test command) bench 14 of 14, coverage 99.66% of lines and 99.58%
  of branches, mutants 29 of 30 and 19 of 20; on the second (the same
  checks of `signoff/lsu_eco.toml`) bench 15 of 15, the same coverage,
  mutants 30 of 30 and 19 of 20. The whole sign-off runs at 076f177 and
  a481885 were made before this case.
- Layout from one command (`make final`, about 11 minutes at 8 threads): 16
  scan chains stitched by location, clock gates copied so that each drives a
  compact cluster, the macros' clock pins on the register tree, clean detailed
  route, fill and GDS. The supply grid joins M6 to M9 through M7 straps under
  the M9 straps, which sign-off's DRC passes. Scan shift through every chain
  and the four-state reset run pass on the layout netlist. The routed
  netlist is proved equal to the RTL in two steps.
- M7 reserve: 1,098 of the die's 3,180 M7 tracks (34.53%) are open to the
  chiplet, counted where a minimum-width wire fits at minimum spacing from
  the block's M7. The floorplan check and the views read-back count them
  and fail below a third with no tolerance; both fail on the layout as it
  was before (1,032 tracks, 32.45%). `make check-floorplan-m7-bad` and
  `make views-readback-bad` show it, and CI runs the first.
- Hand-off views of both revisions (`make views`, `make eco-views`): GDS,
  abstract LEF, Liberty at SS and FF (a session each), netlist, SPEF and SDC
  by mode, read back by `make views-readback` at SS and FF, with the figures
  of `doc/integration.rst` taken from them.
- CI (`.ci/run`): the bench, coverage and mutant sign-offs of both
  revisions and the early sign-off on the placed DEF run beside the flow,
  which goes through detailed routing, the routed-layout check, the
  floorplan and scan check with the M7 reserve's failing case and the
  equivalence check, then the second revision's ECO, routed-layout check
  and equivalence check, the bench at 8 data banks, and case_tag_bits on
  its failing copy. From a fresh clone with an empty HOME it passed 15 of 15 steps in 3,148 s at ed86c07 (the
  early check's timing audit, 46 minutes at 3 jobs, ended last, so CI does
  not yet reach its aim of 30 minutes). From a fresh clone at 452b3f9 with an empty HOME it passed 16 of 16
  steps in 1,755 s, with the two timing audits of a whole sign-off run on
  the machine beside it, and built both revisions' DEFs equal byte for byte
  to the ones judged here; the early check ended last (1,578 s). From a
  fresh clone at ad1f6a4 with an empty HOME it passed 17 of 17 steps in
  926 s, alone on the machine.

Open (the rows of `signoff/pending` hold the sign-off items among them):

- `make signoff` has not been run as one command from a fresh clone, so
  the design is not signed off by the run that the requirements name. Its
  parts have run: both layouts rebuilt byte for byte from a fresh clone in
  the CI trial at 452b3f9, both whole sign-off runs on those layouts (4 h
  08 min for the first revision with other runs beside it for part of the
  time, 4 h 24 min for the second alone), and the project's scripts on
  both layouts. Two whole runs cannot start together in the machine's 47
  GB, so `make signoff` starts the second once the first has judged its
  heavy checks (about 95 minutes in at 7 jobs). From these parts (and
  about 15 minutes to build both revisions) it would take between about
  6 h and 7 h 50 min on this machine; it has not been timed. Each timing
  audit traces its 5,925 ports twice a mode, one thread a mode.
- The second revision's setup margin is thin: +4.1 ps at SS, by sign-off
  and by the flow alike, from the tag macro through the way 3 epoch spares
  (NOR2x1, INVx1, AO22x1 on the tag macro's side) to data bank 14's enable.
  The first revision has +63.3 ps on the same tag-to-bank paths. With the
  ECO's first gate at x2 the path missed by 5.2 ps; spares nearer the
  compare logic or new cells there would give more.
- The layout of 076f177 has 19,830 hold buffers (12,246 on the layout
  before it, of 6a2191f), 8,880 of them behind input ports. The route
  stage's repair rounds added 7,677, mostly padding of endpoints that met
  hold narrowly; the count was not worked down.
- The system-coherent flag of a fill reaches no port in the first revision,
  so one mutant survives every run of its bench. In the second revision the
  flag decides system-scope loads under SYSTEM_MISS, and the run system_miss
  catches that mutant (30 of 30 caught).
- A second surviving mutant removes the miss unit's tag row read at the
  fill, which is redundant in this design (the row it reads cannot have
  changed), so no bench case can catch it.
- Outside case_tag_bits the bench's addresses set no tag bit above bit 26
  (address bit 39), and every instruction of that case stays on one line.
  So no two lanes of one instruction differ only in a high address bit, and
  no write-through store carries one: a coalescer whose lane compare drops
  line address bit 40 passes all ten runs in the simulator (probe on the
  RTL of 454eaec, not committed). No case for it has been written.
- The block is one level, so there is no flat timing across a hierarchy to
  run.

Open items stand in `signoff/pending` with their figures; runs and their
records are in `runs/`.


## How to build and test

The test command, which CI runs with the flow and the other checks in
`.ci/run`, is

    signoff run signoff/lsu.toml --only lock,design,bench,coverage,mutants

`make route` builds the layout from the RTL (synthesis, floorplan, placement,
clock tree, routing), and `make final` adds fill, the DEF and the GDS.
`make views` writes the hand-off views and `make views-readback` reads them
back in the timer and KLayout as the chiplet would. `make bench-banks8`
runs the testbench at `DATA_BANKS` 8 with that size's latency and line rate.
`make hold-path` reports the worst hold path at FF on the flow's or on
another extraction's parasitics.

`make eco` builds the second revision. It applies `eco/system_miss.patch`
to a copy of the RTL, bench and interface in `build/eco`, synthesizes that
copy into `build/lsu_eco`, and runs the ECO script `flow/eco.tcl` on the
first revision's final database, which stays as it is. `make eco-equiv`
proves the result equal to the patched RTL, `make eco-views` writes its
hand-off views, and `signoff/lsu_eco.toml` is its sign-off configuration,
with the same limits and a frozen table.

`make signoff` builds both revisions and runs the whole sign-off of each,
the second starting once the first has left its parallel part, because
the two together need more than the machine's 47 GB at the start. Beside
them it runs the project's own scripts on both final layouts: the
floorplan, routed-layout, port skew, clock slew, scan shift and four-state
checks, each with its broken-input case, the clock report, the equivalence
checks and the views with their read-back. Every stage keeps a database in
`build/lsu/` and is redone only when the content of its inputs changes.
`make model` runs the protocol models (outside CI).

The project needs the machine's installed tools: the `signoff` command,
synthesis, place and route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`. `tools/` holds everything that names those
tools, with their versions and the step each one runs.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | plan (specification, floorplan, clocks, budgets), interface, pipeline, protocol models, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the three SRAM macros |
| `tb/` | reference model and self-checking testbench, gate-level benches |
| `protocol/` | Murphi models of the link and the pipeline |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | layout scripts, one per stage, and their settings |
| `scripts/` | floorplan check, clock report, gate-level runs, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of layout runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script, hooks, versions |
| `tests/cases/` | test inputs written for the project |
