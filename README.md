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

The picture shows the final layout that the flow of commit 6a2191f makes from the frozen RTL: data banks along the south and north edges, the tag macro in the centre, the dirty-mask macros in two rows inside the bank rows, and the M7 bands kept free for the chiplet's north-south routes. The whole sign-off run of d16c3f7 judged this layout.

## Targets and results

The RTL is frozen at commit a9afb71. The layout figures come from the final
layout that the flow of commit 6a2191f builds from it (rebuilt from an
empty build folder in the CI trial of ed86c07, whose flow is the same, with
the same DEF byte for byte). The sign-off figures come from the whole
sign-off run on that layout at commit d16c3f7 (runs record "Whole sign-off
run on the frozen outline") where its checks had ended, and otherwise from
the whole run of f59b61f on the same layout, as each row says.
The flow's own slacks are at the slow corner (SS, 0.63 V, 100 C) in the
functional mode with 5% OCV and the specification's uncertainty, on
extracted parasitics. Hold is the worse of the slow and fast corners.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900.9 ps (1.11 GHz) | setup WNS +20.3 ps at SS (sign-off), +16.9 ps by the flow's extraction, TNS 0 | sign-off slack check, d16c3f7; final stage, 6a2191f |
| Hold | 8 ps uncertainty, SS and FF | WNS +1.2 ps at FF (sign-off), +4.2 ps by the flow's extraction (+4.3 ps on the same path), and the difference lies in extraction (runs record "Hold at the fast corner, flow and sign-off extraction") | sign-off slack check, d16c3f7; `make hold-path`, 7f05e69 |
| Leader loop | one cycle, cycle-exact | +49.1 ps; +52.4 plain against +62.0 restructured at placement | final stage, 6a2191f; runs record "Leader loop, plain and restructured" |
| Tag compare to banks | one cycle | +65.2 ps | final stage, 6a2191f |
| Port register skew | within 5% of the period (45.0 ps) of the mean clock arrival | +26.8 ps at SS, +23.5 ps at FF (sign-off); +30.8 and +25.9 ps for the 8,498 port registers against the mean of all 21,013 registers (port skew script) | sign-off clocks check, f59b61f on the same layout; `make port-skew`, f59b61f |
| Clock slew at registers | at most 60 ps at the typical corner (sign-off's limit for ASAP7) | 35.6 ps, 0 of 21,013 pins over (sign-off); 35.9 ps (clock slew script) | sign-off clocks check, f59b61f on the same layout; `make clock-slew`, f59b61f |
| Load-hit latency | at most 8 cycles (9 at 8 banks) | 8 (bench_load_hit_latency); 9 at 8 banks | sign-off bench, a9afb71 and later; `make bench-banks8`, a548d68 |
| Line rate | at least 1.0 line a cycle (one line in two cycles at 8 banks) | 1.000 (bench_line_rate); 0.501 at 8 banks | sign-off bench, a9afb71 and later; `make bench-banks8`, a548d68 |
| Size | about 85,000 cells, 25 SRAMs | 91,767 synthesized (SLVT 9.9%), 124,725 in the final layout with clock tree, hold and repair cells, 25 macros. 12,246 of the final cells are hold buffers, 8,184 of them behind input ports, because the minimum input delay is 0 | synthesis and final stage, 6a2191f; `scripts/hold_cells.py`, 7f05e69 |
| SLVT share | at most 32% of cells | 17.5% | floorplan check on the final layout, f59b61f |
| Outline (frozen) | rectangle, at most 1.3:1, west and east long; die 52,790 to 52,800 um2 | core 199.152 x 255.150 um (1.281:1), die 203.472 x 259.470 um, 52,795.4 um2 | floorplan check, f59b61f; plan, "Frozen outline"; sign-off goals in a run of placement, size and goals at d16c3f7 (die_area_um2 52,795; 7 of 9 items pass, and the two bench goals had no bench in that run) |
| Utilization | 57% at the start | 56.94% at the floorplan, 66.22% at the end | floorplan check, f59b61f |
| Routing | M1 to M7, a third of M7 free, M8/M9 power | 0 router violations, 0 unrouted nets; 8 M7 bands, 33.4% of the core width | routed-layout and floorplan checks, f59b61f; sign-off routing check, d16c3f7 |
| Static IR drop | at most 3% a rail | 2.21% on VDD (15.5 mV), 2.11% on VSS (14.8 mV) | sign-off ir check, d16c3f7 |
| Power | on the sustained workload at 1.11 GHz | 175.5 mW, 143.8 mW of it in the macros (sign-off power check, f59b61f on the same layout); 176 mW by the drop analysis at d16c3f7 | sign-off power and ir checks |
| DRC | no violation | 0 on the 110 windows that the deck drew | sign-off drc check, d16c3f7 |
| Equivalence, scan, reset | RTL to layout proved; every chain shifts; no control output unknown after reset | sign-off equiv and rtl pass; 16 chains of 1,313 to 1,314 flops shift; four-state passes on both netlists | sign-off, d16c3f7; `make scan-sim`, `make four-state`, f59b61f; `make equiv` in the CI trial of ed86c07 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode, read back | written and read back at SS and FF (`make views-readback`) | views of d16c3f7 |
| Sign-off | SIGNOFF PASS | not reached yet: the whole run at d16c3f7 had passed all 23 checks that had ended when this was written, while its timing audit, and the clocks and goals checks that wait for it, were still running | whole sign-off run, d16c3f7 |

### Second revision

The functional ECO adds CTRL bit 1 (SYSTEM_MISS), which resets to 0: while
it is set, a system-scope load misses on a line filled without the
system-coherent flag and refills from the L2. `make eco` applies
`eco/system_miss.patch` (RTL, bench and interface) to a copy in
`build/eco`, synthesizes it, and runs `flow/eco.tcl` on the first
revision's final database of 6a2191f. The layout figures come from commit
215c491 (runs record "Functional ECO"), whose ECO script builds the same
layout at d16c3f7, and the sign-off figures from a run at d16c3f7 of every
check but the timing audit (runs record "Second revision without the timing
audit").

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells added or moved | at most 300, new flops on existing clock leaves and scan chains | 13 added (11 new gates and the 2 spare flops renamed), 0 moved, 14 spares used, 126 nets routed again; both flops are spares on the tag macro's clock leaf, in scan chain 8 | sign-off frozen check (7 of 7), 215c491 and d16c3f7 |
| Frozen design | macros, clock tree and placement outside the change | ports, clock tree, placement, pins, pin order and outline unchanged, with the two renamed spare flops excepted | sign-off frozen check, d16c3f7 |
| Equivalence | the layout equal to the changed RTL | proved against the resynthesized RTL (equiv 6 of 6) and the RTL (rtl 6 of 6); the project's check proves the patched RTL equal to its synthesis and that equal to the layout register by register, with clock gates compared as enables | sign-off equiv and rtl checks, d16c3f7; `make eco-equiv` in the CI trial of ed86c07 |
| Core clock, hold | as the first revision | setup WNS +20.2 ps at SS, hold WNS +1.2 ps at FF (sign-off); +16.9 and +3.5 ps by the flow's extraction, tag to bank +49.4 ps | sign-off slack check (36 of 36), d16c3f7; ECO stage, 215c491 |
| Static IR drop, power | as the first revision | 2.21% on VDD and 2.11% on VSS; 176 mW by the drop analysis, as the first revision | sign-off ir and power checks, d16c3f7 |
| Routing, DRC, LVS | no violation | routing 6 of 6, DRC 0 on the 110 windows that the deck drew, LVS 7 of 7; 0 router violations by the routed-layout check | sign-off routing, drc and lvs checks, d16c3f7 |
| Bench | the change's rules checked from the specification | 11 runs, the new run system_miss holding 8 cases of CTRL bit 1; bench 15 of 15, coverage 99.66% of lines and 99.58% of branches, mutants 30 of 30 and 19 of 20 | sign-off bench, d16c3f7 and da9a4f6; coverage and mutants, 68db9b9; gatesim 22 of 22 on both netlists, 683672e |
| Scan, reset, clocks | new flops in existing chains | 16 chains shift (21,011 flops); no control output unknown after reset; port skew +30.8 ps at SS and +25.9 ps at FF; clock slew 35.9 ps at TT; floorplan check 20 of 20 | project scripts on the layout of 215c491 |
| Sign-off | SIGNOFF PASS | not judged: no whole run, and the timing audit and the clocks check, which waits for it, have not run on this revision | |

## Status

The block is not signed off yet. The whole sign-off run of the first
revision at d16c3f7 had passed every check that had ended, 23 of them, when
this was written, and its timing audit was still running; the audit of the
earlier whole run on the same layout passed (f59b61f).

The RTL is frozen, and the testbench, the protocol models and the layout
flow are complete at full size. The first revision's whole sign-off run at
d16c3f7 on the routed layout of 6a2191f judges both modes at SS, TT and FF.
Slack, electrical, IR drop, power, DRC, LVS, routing, equivalence,
crossings, the bench at RTL and gate level, coverage and mutants passed in
it; the clocks check (slew, port skew and tree), the timing audit's sdc,
constrained and exceptions and the goals, the frozen die among them, had
not ended. The second revision is built by
its ECO from that layout. Every sign-off check but the timing audit and the
clocks and goals checks, which wait for it, passes on it in runs of their
own, and no whole run has judged it yet.

Release 1.0 is not made: it needs a whole sign-off run of the second
revision that passes, and `make signoff` from a fresh clone.

Closed:

- Specification (`doc/interface.rst`), plan with the frozen outline, pins,
  budgets and power grid (`doc/plan.rst`), pipeline rules as built, protocol
  models and their results, and the design review table, which also holds the
  faults found later in the implementation's own changes.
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
  cycles), and all pass.
- Layout from one command (`make final`, about 15 minutes at 8 threads): 16
  scan chains stitched by location, clock gates copied so that each drives a
  compact cluster, the macros' clock pins on the register tree, clean detailed
  route, fill and GDS. The supply grid joins M6 to M9 through M7 straps under
  the M9 straps, which sign-off's DRC passes. Scan shift through every chain
  and the four-state reset run pass on the layout netlist. The routed
  netlist is proved equal to the RTL in two steps.
- Hold at FF: the sign-off slack (+1.2 ps) is 3.1 ps below the flow's on
  the same path, and all of it lies in extraction (runs record "Hold at the
  fast corner, flow and sign-off extraction"). The whole run passes hold,
  so the layout was not changed for it.
- Hand-off views of both revisions (`make views`, `make eco-views`): GDS,
  abstract LEF, Liberty at SS and FF (a session each), netlist, SPEF and SDC
  by mode, read back by `make views-readback` at SS and FF, with the figures
  of `doc/integration.rst` taken from them.
- CI (`.ci/run`): the bench, coverage and mutant sign-offs of both
  revisions and the early sign-off on the placed DEF run beside the flow,
  which goes through detailed routing, the routed-layout check, the
  floorplan and scan check and the equivalence check, then the second
  revision's ECO, routed-layout check and equivalence check, and the bench
  at 8 data banks. From a fresh clone with an empty HOME it
  passed 15 of 15 steps in 3,148 s at ed86c07, against 3,852 s for 12
  steps run one after another at 6095ded, and both revisions' DEFs equalled
  those of the build in the checkout byte for byte. The two timing audits
  of a whole sign-off run shared the machine during that trial. The flow's
  steps ended after about 37 minutes, and the early check, whose timing
  audit on the placed design took 46 minutes at 3 jobs, ended last, so CI
  does not yet reach its aim of 30 minutes.

Open (all in `signoff/pending`):

- SIGNOFF PASS is not reached. The earlier whole run at f59b61f failed only
  on a pending row that stood under a passing check; the whole run at
  d16c3f7, without it, had not ended.
- The second revision has no whole sign-off run. Beside the first
  revision's run it was killed twice for lack of memory, so `make signoff`
  now starts it once the first run has judged its heavy checks. A run of
  every check but the timing audit passed 21 checks on it at d16c3f7 (runs
  record "Second revision without the timing audit").
- `make signoff` has not been timed from a fresh clone. From the measured
  parts (about 17 minutes to build both revisions, 95 minutes before the
  second whole run can start, and about 6 hours for that run) it takes
  about 7 h 50 min on this machine, over the 7 hours that it is meant to
  fit in, because each timing audit traces its 5,925 ports twice a mode at
  about 25 ports a minute on the 2,560 fill data and request address
  inputs, and the two runs' memory does not allow them to start together.
- Hold at FF is thin: +1.2 ps by the sign-off slack check (a store data
  register of bank 14).
- The system-coherent flag of a fill reaches no port in the first revision,
  so one mutant survives every run of its bench. In the second revision the
  flag decides system-scope loads under SYSTEM_MISS, and the run system_miss
  catches that mutant (30 of 30 caught).
- A second surviving mutant removes the miss unit's tag row read at the
  fill, which is redundant in this design (the row it reads cannot have
  changed), so no bench case can catch it.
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
