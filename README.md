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

The picture shows the routed block as the flow of commit e2f6a78 lays it out: data banks along the south and north edges, the tag macro in the centre, the dirty-mask macros in two rows inside the bank rows, the clock wires, and the M7 bands kept free for the chiplet's north-south routes.

## Targets and results

Figures come from the layout of commit a218f93 (RTL of a9afb71) unless the row
says otherwise. Slacks are at the slow corner (SS, 0.63 V, 100 C) in the
functional mode with 5% OCV and the specification's uncertainty, read by the
flow's own timing on extracted parasitics; hold is the worse of the slow and
fast corners. The sign-off command's own figures are in the last rows.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 900.9 ps (1.11 GHz) | setup WNS +20.4 ps, TNS 0 | final stage, a218f93 |
| Hold | 8 ps uncertainty, SS and FF | WNS +4.5 ps | final stage, a218f93 |
| Leader loop | one cycle, cycle-exact | +57.3 ps; +52.4 plain against +62.0 restructured at placement | final stage; runs record "Leader loop" |
| Tag compare to banks | one cycle | +51.6 ps | final stage, a218f93 |
| Load-hit latency | at most 8 cycles | 8 (bench_load_hit_latency) | sign-off bench, a9afb71 and later |
| Line rate | at least 1.0 line a cycle | 1.000 (bench_line_rate) | sign-off bench, a9afb71 and later |
| Size | about 85,000 cells, 25 SRAMs | 91,767 synthesized (SLVT 9.9%), 129,693 in the final layout with clock tree, hold and repair cells, 25 macros | synthesis and final stage, a218f93 |
| SLVT share | at most 32% of cells | 17.8% | final stage, a218f93 |
| Outline | rectangle, at most 1.3:1, west and east long | core 199.152 x 255.150 um (1.28:1), die 203.472 x 259.470 um | floorplan of a218f93 |
| Utilization | 57% at the start | 57.0% at floorplan, 66.7% final (cells and macros over the core) | floorplan check; final stage |
| Routing | M1 to M7, a third of M7 free, M8/M9 power | 0 router violations; 8 M7 bands, 33.4% of the core width | route and floorplan check, a218f93 |
| Static IR drop | at most 3% a rail | 3.78% VDD, 3.27% VSS, at the dirty-mask macros (missed) | whole sign-off run on a218f93 |
| Sign-off timing | setup and hold, both modes, SS and FF | a218f93: setup met (+34.4 ps at SS, func), hold -0.08 ps on 1 of 44,860 endpoints at FF. e2f6a78: every setup, hold, slew and load item passes | whole sign-off run on a218f93; slack and electrical run on e2f6a78 |
| Sign-off | SIGNOFF PASS | not reached: ir, slack, electrical and crossings fail; placement, structure, grid, lvs, equiv, rtl, power, corners, parasitics, macros and routing pass; the rest was not judged when the session's run was read | whole sign-off run on a218f93, runs record "First whole sign-off run" |


## Status

The block is not signed off. The RTL, the testbench, the protocol models and
the layout flow are complete at full size, and the routed GDS has no router
violation. The first whole sign-off run misses static IR drop and a few
timing and electrical items by small margins, and the functional ECO is still
ahead.

Closed:

- Specification (`doc/interface.rst`), plan with the derived outline, pins,
  budgets and power grid (`doc/plan.rst`), pipeline rules as built, protocol
  models and their results, and the design review table, which also holds the
  faults found later in the implementation's own changes.
- Both protocol models pass within five minutes, and switching off each fix
  gives a counterexample that the bench replays.
- RTL at `DATA_BANKS` 16, restructured leader loop. 16 banks stay: 8 banks
  save no cells (91,985 against 91,792 at commit a9afb71), and the
  specification's load-hit latency of 8 holds only at 16.
- Bench of ten runs in the simulator and in Verilator, all passing; coverage
  99.7% of lines and 99.6% of branches; mutants 29 of 30 and 19 of 20 caught.
- Layout from one command (`make final`): 16 scan chains stitched by location,
  the macros' clock pins on the register tree, clean detailed route, fill and
  GDS. Scan shift through every chain and the four-state reset run pass on the
  layout netlist. The routed netlist is proved equal to the RTL in two steps.
- CI (`.ci/run`): bench and mutant sign-off, the flow through detailed routing,
  the early sign-off on the placed DEF, the floorplan and scan check, and the
  equivalence check.

Open:

- The whole sign-off run on a218f93 fails on static IR drop (3.78% against 3%
  at the dirty-mask macros, whose macro grid was not re-derived after they
  moved), one hold endpoint at the fast corner (-0.08 ps), four slews on the
  scan-enable tree (2.4 ps over) and two items of the reset crossings. The
  flow of e2f6a78 clears the hold and slew misses (its slack and electrical
  checks pass); IR drop and crossings were not run again. Its
  timing, DRC, mutant and gate-level checks had not all finished when it was
  read. Its bench, coverage, mutant and gate-level checks read an uncommitted
  bench edit and must be run again. Each miss stands in `signoff/pending` with its
  figure.
- RTL freeze is not declared yet, so coverage is not in CI (it passes at
  99.7% of lines and 99.6% of branches).
- `DATA_BANKS` 8 is built but no bench run covers it (the bench may not
  override the parameter).
- The system-coherent flag of a fill reaches no port in this revision, so one
  mutant survives every run; the functional ECO makes it visible.
- The functional ECO, the hand-off views (LEF, Liberty, SPEF) and the second
  revision are not started.
- The block is one level, so there is no flat timing across a hierarchy to
  run.

Open items stand in `signoff/pending` with their figures; runs and their
records are in `runs/`.

## How to build and test

The test command, which CI runs with the flow and the other checks in
`.ci/run`, is

    signoff run signoff/lsu.toml --only lock,design,bench,mutants

`make route` builds the layout from the RTL (synthesis, floorplan, placement,
clock tree, routing), `make final` adds fill, the DEF and the GDS, and
`make signoff` runs the whole sign-off with the project's own scripts. Every
stage keeps a database in `build/lsu/` and is redone only when the content of
its inputs changes. `make model` runs the protocol models (outside CI).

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
