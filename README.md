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

The picture shows the final layout that the flow of commit b4660bd makes from the frozen RTL: data banks along the south and north edges, the tag macro in the centre, the dirty-mask macros in two rows inside the bank rows, and the M7 bands kept free for the chiplet's north-south routes. The layout of bb02c2f differs from it only in the threshold voltage of five clock buffers.

## Targets and results

The RTL is frozen at commit a9afb71. The layout figures come from the final
layout that the flow of commit bb02c2f builds from it, and the sign-off
figures from the whole run of commit 1b8abdd on the layout of b4660bd, which
is the same layout before five clock buffers took faster cells (runs record
"Whole sign-off run on the frozen RTL"). The flow's own slacks are at the
slow corner (SS, 0.63 V, 100 C) in the functional mode with 5% OCV and the
specification's uncertainty, on extracted parasitics. Hold is the worse of
the slow and fast corners.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900.9 ps (1.11 GHz) | setup WNS +24.5 ps at SS (sign-off), +10.2 ps by the flow's extraction, TNS 0 | sign-off slack check on the layout of bb02c2f, run at 730ad7b; final stage, bb02c2f |
| Hold | 8 ps uncertainty, SS and FF | WNS +9.6 ps at FF (sign-off; +7.4 ps on b4660bd), +9.0 ps by the flow's extraction | sign-off slack check on the layout of bb02c2f, run at 730ad7b; final stage, bb02c2f |
| Leader loop | one cycle, cycle-exact | +17.0 ps; +52.4 plain against +62.0 restructured at placement | final stage, bb02c2f; runs record "Leader loop" |
| Tag compare to banks | one cycle | +36.1 ps | final stage, bb02c2f |
| Port register skew | within 5% of the period (45.0 ps) of the mean clock arrival | +27.3 ps at SS, +21.8 ps at FF (port skew script; the sign-off clocks check did not finish) | `make port-skew`, bb02c2f |
| Load-hit latency | at most 8 cycles | 8 (bench_load_hit_latency) | sign-off bench, a9afb71 and later |
| Line rate | at least 1.0 line a cycle | 1.000 (bench_line_rate) | sign-off bench, a9afb71 and later |
| Size | about 85,000 cells, 25 SRAMs | 91,767 synthesized (SLVT 9.9%), 131,445 in the final layout with clock tree, hold and repair cells, 25 macros | synthesis and final stage, bb02c2f |
| SLVT share | at most 32% of cells | 9.5% | floorplan check on the final layout, bb02c2f |
| Outline (frozen) | rectangle, at most 1.3:1, west and east long | core 199.152 x 255.150 um (1.281:1), die 203.472 x 259.470 um, 52,795 um2 | floorplan of bb02c2f; plan, "Frozen outline" |
| Utilization | 57% at the start | 56.94% at the floorplan | floorplan check, bb02c2f |
| Routing | M1 to M7, a third of M7 free, M8/M9 power | 0 router violations, 0 unrouted nets; 8 M7 bands, 33.4% of the core width | routed-layout and floorplan checks, bb02c2f; sign-off routing check, 1b8abdd |
| Static IR drop | at most 3% a rail | 2.89% VDD, 2.73% VSS, at the dirty-mask macros | whole sign-off run, 1b8abdd |
| Sign-off | SIGNOFF PASS | not reached: 22 checks pass; drc fails on the supply via stacks (M7 pad width, V6 spacing); clocks, sdc, constrained and exceptions wait on a timing audit that did not finish in the session; goals (7 of 7) and routing pass on bb02c2f in separate runs; record was not reached | whole sign-off run, 1b8abdd; `--only` runs on bb02c2f |


## Status

The block is not signed off. The RTL is frozen, and the testbench, the
protocol models and the layout flow are complete at full size. In the whole
sign-off run on the routed layout slack, electrical, IR drop, routing, LVS,
equivalence, crossings, the bench at RTL and gate level, coverage, mutants
and the rest pass. DRC fails on the via stacks of the supply grid, and the
sign-off timing audit behind the clocks and constraint checks could not
finish within the session. The functional ECO is still ahead.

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
- Layout from one command (`make final`, about 12 minutes at 8 threads): 16
  scan chains stitched by location, the macros' clock pins on the register
  tree, clean detailed route, port register clocks brought toward the mean,
  fill and GDS. Scan shift through every chain and the four-state reset run
  pass on the layout netlist of bb02c2f. The routed netlist is proved equal
  to the RTL in two steps.
- Hand-off views (`make views`): GDS, abstract LEF, Liberty at SS and FF,
  netlist, SPEF and SDC, described in `doc/integration.rst`.
- CI (`.ci/run`): bench, coverage and mutant sign-off, the flow through
  detailed routing, the routed-layout check (unrouted nets, supply pins,
  router violations, slack at each corner), the early sign-off on the placed
  DEF, the floorplan and scan check, and the equivalence check.

Open:

- DRC: each M6 to M9 via stack of the supply grid lands on an M7 pad
  1.576 um wide (limit 0.64 um), and its V6 cuts stand 34 nm apart (limit
  45 nm); 86 and 930 markers on the fifth of the die that the deck ran on.
  The grid's M6 to M9 connection needs narrower arrays on M7 and a wider V6
  cut pitch.
- clocks, sdc, constrained and exceptions: the sign-off timing audit on the
  routed layout traces the registers of each of the 5,930 ports twice, and
  it had done 3,105 of its first pass when it was read for this page. The
  clocks row in `signoff/pending` starts with 'tool:'. The port skew script
  stands in for the port register skew, and the early run on the placed
  layout, which passes in CI, for the constraint checks.
- goals, faults, levels and record were not reached in the whole run.
  goals pass (7 of 7, with the frozen die) and faults and levels have
  nothing to judge in separate runs on bb02c2f, but no run has recorded its
  figures, so `runs/signoff.csv` does not exist yet.
- `DATA_BANKS` 8 is built but no bench run covers it (the bench may not
  override the parameter).
- The system-coherent flag of a fill reaches no port in this revision, so one
  mutant survives every run; the functional ECO makes it visible.
- A second surviving mutant removes the miss unit's tag row read at the
  fill, which is redundant in this design (the row it reads cannot have
  changed), so no bench case can catch it.
- The functional ECO and the second revision are not started.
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
the floorplan, routed-layout, scan shift and four-state checks, each with its
broken-input case, the clock report and the equivalence check. `make views`
writes the hand-off views. Every stage keeps a database in `build/lsu/` and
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
