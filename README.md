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

The picture shows the final layout that the flow of commit 6a2191f makes from the frozen RTL: data banks along the south and north edges, the tag macro in the centre, the dirty-mask macros in two rows inside the bank rows, and the M7 bands kept free for the chiplet's north-south routes. The whole sign-off run of f59b61f judged this layout.

## Targets and results

The RTL is frozen at commit a9afb71. The layout figures come from the final
layout that the flow of commit 6a2191f builds from it (rebuilt at f59b61f,
whose flow is the same), and the sign-off figures from the whole sign-off
run on that layout at commit f59b61f, with `--record`, in the runs record
"Whole sign-off run on the layout with clock gates cut at macros". The
flow's own slacks are at the slow corner (SS, 0.63 V, 100 C) in the
functional mode with 5% OCV and the specification's uncertainty, on
extracted parasitics. Hold is the worse of the slow and fast corners.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900.9 ps (1.11 GHz) | setup WNS +20.3 ps at SS (sign-off), +16.9 ps by the flow's extraction, TNS 0 | sign-off slack check, f59b61f; final stage, 6a2191f |
| Hold | 8 ps uncertainty, SS and FF | WNS +1.2 ps at FF (sign-off), +4.2 ps by the flow's extraction | sign-off slack check, f59b61f; final stage, 6a2191f |
| Leader loop | one cycle, cycle-exact | +49.1 ps; +52.4 plain against +62.0 restructured at placement | final stage, 6a2191f; runs record "Leader loop, plain and restructured" |
| Tag compare to banks | one cycle | +65.2 ps | final stage, 6a2191f |
| Port register skew | within 5% of the period (45.0 ps) of the mean clock arrival | +26.8 ps at SS, +23.5 ps at FF (sign-off); +30.8 and +25.9 ps for the 8,498 port registers against the mean of all 21,013 registers (port skew script) | sign-off clocks check, f59b61f; `make port-skew`, f59b61f |
| Clock slew at registers | at most 60 ps at the typical corner (sign-off's limit for ASAP7) | 35.6 ps, 0 of 21,013 pins over (sign-off); 35.9 ps (clock slew script) | sign-off clocks check, f59b61f; `make clock-slew`, f59b61f |
| Load-hit latency | at most 8 cycles | 8 (bench_load_hit_latency) | sign-off bench, a9afb71 and later |
| Line rate | at least 1.0 line a cycle | 1.000 (bench_line_rate) | sign-off bench, a9afb71 and later |
| Size | about 85,000 cells, 25 SRAMs | 91,767 synthesized (SLVT 9.9%), 124,725 in the final layout with clock tree, hold and repair cells, 25 macros | synthesis and final stage, 6a2191f |
| SLVT share | at most 32% of cells | 17.5% | floorplan check on the final layout, f59b61f |
| Outline (frozen) | rectangle, at most 1.3:1, west and east long | core 199.152 x 255.150 um (1.281:1), die 203.472 x 259.470 um, 52,795 um2 | floorplan check, f59b61f; plan, "Frozen outline"; sign-off goals 7 of 7, f59b61f |
| Utilization | 57% at the start | 56.94% at the floorplan, 66.22% at the end | floorplan check, f59b61f |
| Routing | M1 to M7, a third of M7 free, M8/M9 power | 0 router violations, 0 unrouted nets; 8 M7 bands, 33.4% of the core width | routed-layout and floorplan checks, f59b61f; sign-off routing check, f59b61f |
| Static IR drop | at most 3% a rail | 2.21% VDD, 2.12% VSS | sign-off ir check, f59b61f |
| DRC | no violation | 0 on the 110 windows that the deck drew | sign-off drc check, f59b61f |
| Equivalence, scan, reset | RTL to layout proved; every chain shifts; no control output unknown after reset | sign-off equiv and rtl pass; 16 chains of 1,313 to 1,314 flops shift; four-state passes on both netlists | sign-off, f59b61f; `make scan-sim`, `make four-state`, f59b61f; `make equiv` in the CI trial of 6095ded |
| Sign-off | SIGNOFF PASS | not reached (SIGNOFF FAIL): 27 checks pass, and clocks passes every item that judges the design but fails on a pending row that stood under it; the row is removed, and no whole run has been made since | whole sign-off run, f59b61f |

### Second revision

The functional ECO adds CTRL bit 1 (SYSTEM_MISS): while it is set, a
system-scope load misses on a line filled without the system-coherent flag
and refills from the L2. `make eco` applies `eco/system_miss.patch` (RTL,
bench and interface) to a copy in `build/eco`, synthesizes it, and runs
`flow/eco.tcl` on the first revision's final database of 6a2191f. The
figures below come from commit 215c491 (runs record "Functional ECO").

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells added or moved | at most 300, new flops on existing clock leaves and scan chains | 13 added (11 new gates and the 2 spare flops renamed), 0 moved, 14 spares used, 126 nets routed again; both flops are spares on the tag macro's clock leaf, in scan chain 8 | sign-off frozen check (7 of 7), 215c491 |
| Frozen design | macros, clock tree and placement outside the change | ports, clock tree, placement, pins, pin order and outline unchanged, with the two renamed spare flops excepted | sign-off frozen check, 215c491 |
| Equivalence | the layout equal to the changed RTL | proved against the resynthesized RTL (equiv 6 of 6) and the RTL (rtl 6 of 6); the project's check proves the patched RTL equal to its synthesis and that equal to the layout register by register, with clock gates compared as enables | sign-off equiv and rtl checks, 215c491; `make eco-equiv` in CI, 3126158 |
| Core clock, hold | as the first revision | setup WNS +16.9 ps at SS, hold WNS +3.5 ps at FF, tag to bank +49.4 ps (+65.2 before) | ECO stage, flow's extraction, 215c491 |
| Routing | no violation | 0 router violations, 0 unrouted nets | routed-layout check, 215c491 and in CI |
| Bench | the change's rules checked from the specification | 11 runs, the new run system_miss holding 8 cases of CTRL bit 1; bench 15 of 15, coverage 99.66% of lines and 99.58% of branches, mutants 30 of 30 and 19 of 20 | sign-off design, bench, coverage and mutants on `signoff/lsu_eco.toml`, 68db9b9; gatesim 22 of 22 on both netlists, 683672e |
| Scan, reset, clocks | new flops in existing chains | 16 chains shift (21,011 flops); no control output unknown after reset; port skew +30.8 ps at SS and +25.9 ps at FF; clock slew 35.9 ps at TT; floorplan check 20 of 20 | project scripts on the layout of 215c491 |

No whole sign-off run has judged the second revision yet.

## Status

The block is not signed off. The RTL is frozen, and the testbench, the
protocol models and the layout flow are complete at full size. The whole
sign-off run at f59b61f on the routed layout passes 27 checks in both modes
at SS, TT and FF: slack, electrical, clocks (slew, port skew and tree),
the timing audit's sdc, constrained and exceptions, IR drop, DRC, LVS,
routing, equivalence, crossings, the bench at RTL and gate level, coverage,
mutants and the rest. Its verdict is SIGNOFF FAIL only because a row of
`signoff/pending` for the clocks check stood under that passing check; the
row is removed, but no whole run, which takes about 6 hours, has been made
since. The second revision is built by its ECO from that layout, and its
sign-off equivalence, RTL, frozen, bench, coverage, mutant and gate-level
checks pass, but no whole sign-off run has judged it.

Closed:

- Specification (`doc/interface.rst`), plan with the frozen outline, pins,
  budgets and power grid (`doc/plan.rst`), pipeline rules as built, protocol
  models and their results, and the design review table, which also holds the
  faults found later in the implementation's own changes.
- RTL freeze at commit a9afb71, `DATA_BANKS` 16, restructured leader loop.
  16 banks stay: 8 banks save no cells (91,985 against 91,792 at commit
  a9afb71), and the specification's load-hit latency of 8 holds only at 16.
  The frozen die (203.472 x 259.470 um, 52,795 um2) is a goal of the sign-off
  configuration.
- Both protocol models pass within five minutes, and switching off each fix
  gives a counterexample that the bench replays.
- Bench of ten runs in the simulator and in Verilator, all passing at RTL and
  on both netlists; coverage 99.7% of lines and 99.6% of branches; mutants
  29 of 30 and 19 of 20 caught.
- Layout from one command (`make final`, about 15 minutes at 8 threads): 16
  scan chains stitched by location, clock gates copied so that each drives a
  compact cluster, the macros' clock pins on the register tree, clean detailed
  route, fill and GDS. The supply grid joins M6 to M9 through M7 straps under
  the M9 straps, which sign-off's DRC passes. Scan shift through every chain
  and the four-state reset run pass on the layout netlist of f59b61f. The
  routed netlist is proved equal to the RTL in two steps. Clock gate
  clusters are cut at the macros, and clock slew is 35.6 ps at TT.
- Hand-off views (`make views`): GDS, abstract LEF, Liberty at SS and FF,
  netlist, SPEF and SDC, described in `doc/integration.rst`.
- CI (`.ci/run`): bench, coverage and mutant sign-off, the flow through
  detailed routing, the routed-layout check (unrouted nets, supply pins,
  router violations, slack at each corner), the early sign-off on the placed
  DEF, the floorplan and scan check, and the equivalence check, and for the
  second revision its ECO, routed-layout check, equivalence check and the
  sign-off bench, coverage and mutant checks. From a
  fresh clone with an empty HOME it passed 8 of 8 in 2,856 s at 721d708, in
  2,641 s at 6a2191f and in 2,174 s at fae1d8a, a trial commit with the flow
  of d1067e5, the last commit that changes the first revision's flow (the
  same DEF as 6a2191f). With the second revision's steps it passed 11 of 11
  in 2,681 s at 3126158, and 12 of 12 in 3,852 s at 6095ded with the
  second revision's bench, coverage and mutants; both times both revisions'
  DEFs equalled those of the build in the checkout byte for byte.
- Whole sign-off run in both modes on the routed layout (f59b61f): every
  check passes on the design, the timing audit included (it ended inside
  its six hours). `runs/signoff.csv` holds its main figures, written by
  `--record`.

Open (all in `signoff/pending`):

- SIGNOFF PASS is not reached. The whole run at f59b61f failed only on the
  pending row lsu:clocks, which had nothing failing under it; the row, and
  the project's row for sdc, constrained and exceptions, are removed, and a
  whole run without them is next.
- Hold at FF is thin: +1.2 ps by the sign-off slack check (a store data
  register of bank 14), against +5.1 ps on the earlier layout of de785e2.
- `DATA_BANKS` 8 is built but no bench run covers it (the bench may not
  override the parameter).
- The system-coherent flag of a fill reaches no port in the first revision,
  so one mutant survives every run of its bench. In the second revision the
  flag decides system-scope loads under SYSTEM_MISS, and the run system_miss
  catches that mutant (30 of 30 caught).
- A second surviving mutant removes the miss unit's tag row read at the
  fill, which is redundant in this design (the row it reads cannot have
  changed), so no bench case can catch it.
- The second revision has no whole sign-off run, since a whole run takes
  about 6 hours and only one runs at a time. Its sign-off equiv (6 of 6),
  rtl (6 of 6), frozen (7 of 7), design, bench, coverage, mutants and
  gatesim (22 of 22, the 11 bench runs on both netlists, at 683672e)
  checks pass in runs of their own, and so do the project's scripts and its
  equivalence check. CI runs its ECO, routed-layout, equivalence, bench,
  coverage and mutant checks.
- The block is one level, so there is no flat timing across a hierarchy to
  run.

Open items stand in `signoff/pending` with their figures; runs and their
records are in `runs/`.

## How to build and test

The test command, which CI runs with the flow and the other checks in
`.ci/run`, is

    signoff run signoff/lsu.toml --only lock,design,bench,coverage,mutants

`make route` builds the layout from the RTL (synthesis, floorplan, placement,
clock tree, routing), `make final` adds fill, the DEF and the GDS, and
`make signoff` runs the whole sign-off and then the project's own scripts:
the floorplan, routed-layout, port skew, clock slew, scan shift and
four-state checks, each with its broken-input case, the clock report and the
equivalence check. `make views`
writes the hand-off views.

`make eco` builds the second revision. It applies `eco/system_miss.patch`
to a copy of the RTL, bench and interface in `build/eco`, synthesizes that
copy into `build/lsu_eco`, and runs the ECO script `flow/eco.tcl` on the
first revision's final database, which stays as it is. `make eco-equiv`
proves the result equal to the patched RTL, `make eco-views` writes its
hand-off views, and `signoff/lsu_eco.toml` is its sign-off configuration,
with the same limits and a frozen table. `make signoff` runs the sign-off
and the scripts of both revisions. Every stage keeps a database in `build/lsu/` and
is redone only when the content of its inputs changes. `make model` runs the protocol models (outside CI).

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
