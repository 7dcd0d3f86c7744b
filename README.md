Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout of the revision">

The picture is the routed layout of run 33, the revision of the present base, drawn by `make routed-image
PNR_DIR=build/eco`; run 35 rebuilt that layout from the same inputs with the same figures. The integration notes give
the clock, power and hand-off figures of runs 34 and 35 (`make eco-clock-figures` prints the clock table). The
sign-off command and its open items are described in `signoff/`, and the tools and which of them runs each step in
`tools/README.rst`.

Present layout
--------------

The design, bench and constraints of commit a116ffb repair four departures from the Interface document found on
release 1.0: a port change accepted beside a join of the wheel, dropped descriptors that held the ingress, the only flow
of a wheel left linked beside a second visit, and the revision's route moving clock wires
(`runs/interface_repairs.rst`). The revision has a post-route stage (`eco/reslew.tcl`) that mends pins over 90 ps
with the clock wires held (commit 20c7167).

From a clean clone of commit 93913fb, `make signoff SIGNOFF_FLAGS=--record` rebuilt the base (layout run 34) and its
revision (run 35), ran both whole sign-off runs side by side and then the project's own checks, which all passed
(`runs/whole_signoff.rst`, `runs/signoff.csv`):

- base, run 34: **SIGNOFF OPEN** (27 passed; open: goals, on the two pending rates alone).
- revision, run 35: **SIGNOFF OPEN** (28 passed; open: goals, on the same two rates). Frozen passes with 0 changes
  in each of its 11 items, electrical with a worst data transition of 83.5 ps against 90 ps.

Runs 31 to 33 (commits a116ffb and 20c7167) built the same layouts; their runs were stopped before a verdict.

The design is **not signed off**. The open items are on the pending list (`signoff/pending`): the workload's dequeue
rate, 498 against 500 per 1,000 cycles, and the rate of one port alone on eight rate slots, 365 against 500, both
losses of the serve engine's decision slots that the specification's section Rates derives. Three different changes
aimed at the first have been made and measured, and none reaches 500 at any seed (`runs/rate_changes.rst`,
`runs/rate_backlog.rst`, `runs/rate_leave_record.rst`); a change aimed at the second reached 500 but was left out after
its review found a critical case (`runs/round_read_ahead.rst`). The one_macro bench run misses its own bar of 490 at
some seeds of 1 to 24 (`bench_seeds`). The directed bench run `orphan_ring`, outside the twelve of the sign-off, fails
at 84 of 504 points: a flow left alone in its ring beside an orphan visit stays linked (`bench_orphan_ring`). The
mutants check passes with 19 of 20 control mutants caught; mutant 103 (`rtl/qm_csr.sv:119`, the IDLE request
condition of `access_wdata` stuck at 1) survives and has no test yet, a listed miss.

Targets
-------

The base is layout run 34 and the revision is run 35, both built from commit 93913fb (the RTL of commit a116ffb). The base's flow is that of
release 1.0, and the revision's stages are those of commit 20c7167. Figures come from the sign-off command's lines and
reports in the record of whole sign-off runs, unless the last column names another source.

| Target | Specification | Base (run 34) | Revision (run 35) | Source |
|---|---|---|---|---|
| Enqueues per 1,000 cycles, workload | at least 500 | 500 | the same RTL and bench | bench (`make bench`) |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open); 496 to 499 over seeds 1 to 24 at release 1.0, median 498; best of three changes 499 at half the seeds, none in the design | the same | `make bench`; `runs/rate_backlog.rst`, `runs/rate_leave_record.rst` |
| Dequeues per 1,000 cycles, one port alone on eight rate slots | at least 500 | 365 (open); a change that reached 500 was left out | the same | `make bench`; `runs/round_read_ahead.rst` |
| Decision to command | at most 9 cycles | 8 by design. A port that waits only for credit has its command sampled 10 or 11 edges after the edge that samples the pulse, and the credits run measures 10 (9 to the edge that loads the command) | the same | `make own-checks` (credits run) |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12, with the new phases of wheel_join and free_list; one_macro misses its bar of 490 at some seeds of 1 to 24 (open, `bench_seeds`); the directed orphan_ring run fails (open, `bench_orphan_ring`) | the same | sign-off bench check; `make bench-seeds`; `make bench-orphan_ring` |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 in control | pass | pass | sign-off coverage and mutants checks |
| Cells at FLOWS = 1,024 | 140,000 planned (size check 1.5 times) | 137,222 synthesized; 189,195 placed and routed with buffers, taps and fill excluded | 1,318 added, 32 resized | synthesis; `make own-checks`; `make eco-checks` |
| Placed worst setup slack, SS | no worse than about -59 ps | -126.4 ps before the placement stage's repair, +91.4 ps after it | (not placed again) | run 31 |
| Routed setup at SS and hold at FF, extracted, router's timer | 0 or better | +36.5 ps, +5.7 ps (5 ps hold uncertainty) | +36.5 ps, +8.4 ps (10 ps) | runs 31 and 33 |
| Sign-off setup slack, function mode, SS / TT / FF | 0 or better | +44.8 / +199.6 / +277.5 ps | +44.7 / +200.1 / +277.7 ps | sign-off slack check |
| Sign-off hold slack, SS / TT / FF, worst mode | 0 or better, with 5 ps (base) or 10 ps (revision) of uncertainty | +13.9 / +9.5 / +5.9 ps | +25.4 / +14.1 / +7.9 ps | sign-off slack check |
| Data transition, every corner | at most 120 ps (base), 90 ps (revision) | 102.9 ps at SS (`rebuffer63636/A`) | 83.5 / 72.0 / 68.3 ps at SS / TT / FF (`rebuffer8269/A` at SS); run 32, without the reslew stage, failed with 11 pins over (132 ps) | sign-off electrical check |
| Clock transition, every corner | at most 80 ps | 62.7 ps SS, 53.0 ps FF | 62.7 ps SS, 52.9 ps FF | `make own-checks`, `make eco-own-checks` |
| Overflow, router and antenna violations | none | none | none | runs 31 and 33 |
| DRC, LVS, placement, grid, macros, routing | pass | pass; `routing` in its own run: 0 of 191,758 nets open, no short | pass; `routing`: 0 of 193,076 nets open, no short | sign-off |
| Equivalence, crossings, structure, RTL match, gate-level simulation | pass | pass | pass | sign-off |
| Power on the workload, IR drop | pass | 83.3 mW, 0.87% (6.06 mV) | 83.4 mW, 0.87% (6.06 mV) | sign-off power and ir checks |
| Clocks, constraints, exceptions (timing audit) | pass | pass in both modes | pass in both modes | sign-off |
| Frozen clock tree and its wiring, macros, pins, flop placement, power grid | unchanged | | 11 of 11 frozen items pass; 4,835 clock nets compared by `make eco-checks`, none changed | sign-off frozen check; `make eco-checks` |
| Cells touched by the revision | at most 4% of the base's | | 1,350 of 189,195 (0.71%): 1,318 added, 32 resized, none moved | `make eco-checks` |
| Hold buffers, share of cell area | under 8% | 2.34% (7,564) | 2.67% (8,868, the base's included) | `make eco-checks` |
| Utilization over the core less macros and halos | 52% at the outline | 50.94% at the floorplan, 67.07% routed | 67.31% routed | check_floorplan; `make own-checks`, `make eco-own-checks` |
| Outline | die 189.00 x 302.40 um (57,154 um2) at most | 189.00 x 302.40 um | the same | check_floorplan |
| Scan chains | 16, lengths within one flop, every chain shifts | 16 chains of 1,810 and 1,811 flops, every chain shifts (1,875 shift cycles) | the same chains, every chain shifts (1,875 shift cycles) | `make own-checks`, `make eco-own-checks` |
| No unknown control output after each reset, four states | none | none | none | the same |
| SLVT share | at most 28% | 4.18% | 4.15% | the same |
| Murphi models of the list protocols and the flow-state pipeline | run, no error | six runs pass; each planted fault gives its counterexample | | `make model`, `make model-faults` |
| Full sign-off | SIGNOFF PASS | every check passes but `goals`, open on the two pending rates, over the stopped whole run and two runs with `--only`; no single run printed the verdict | no verdict: every check that ended passed; the audit, `macros`, `ir`, `routing` and `goals` had not ended | record of whole sign-off runs |

Synthesis turns register enables into clock gates, which took the netlist from 155,568 to 133,032 cells and the
placed miss from -205.6 to -82.2 ps (`runs/first_full_pass.rst`). `FLOWS` stays at 1,024, which gives the required
ten SRAMs. The planned size of the specification is 140,000 cells at that value, and the size check allows half as
much again; the excess over the design's first estimate of 50,000 is mostly the serve engine's per-wheel register
arrays (`runs/synthesis.rst`).

The design has one level, so flat timing across a hierarchy does not apply.

Using it
--------

The test command is

    make ci

which runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesis, the layout through
detailed placement, an equivalence proof of the placed netlist against the RTL, the early sign-off of the placed
design, and the floorplan and scan checks with their failing cases. The function checks and the layout run side by
side. A run of `.ci/run` on a clean clone of commit 13d7520, with an empty home folder, passed in 25.6 minutes on this machine at the lowest priority beside two sign-off runs (17.8 minutes at commit f21b416 with the machine to itself, before the longer wheel_join run). It needs the installed tools that `tools/README.rst` names
(synthesis, place and route, simulation and equivalence tools, OpenROAD, Verilator) and the sign-off command
`signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off. `.ci/run` installs the Debian packages
the scripts use and calls `make ci`.

Other targets: `make bench` (the twelve bench runs), `make synth`, `make cells` (counts at several FLOWS values),
`make place`, `make gds` (the layout to a merged GDS), `make layout-checks`, `make own-checks` and
`make own-checks-cases` (the project's checks of the routed design, and their failing inputs), `make placed-image`,
`make routed-image`, `make eco` (the revision of the routed layout, from a copy of its database), `make eco-checks`
and `make eco-checks-cases` (the revision's frozen placement, power grid, clock wiring and budgets, and their failing inputs),
`make views` (the hand-off views of the revision in `build/eco/handoff`: abstract LEF, both modes' SDC, a timing model
at each corner, netlist, parasitics and GDS; the base's views are built beside them), `make model` (the Murphi models;
needs the Debian package rumur), and `make signoff`, which rebuilds the base and the revision from the sources to GDS,
runs both sign-offs side by side (seven jobs each) and the own checks of both layouts; with
`SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`. It took 4 hours 9 minutes from a clean clone of release 1.0 (`runs/whole_signoff.rst`); its run on commit a116ffb was stopped before its end.

Layout
------

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/` | the top-level testbench and the reference model |
| `tests/unit/` | unit benches of the core and the periphery |
| `tests/cases/` | inputs of the project's own checks, bad inputs of the bench and the model checkers' counterexamples |
| `tests/gate/` | netlist testbenches of the own checks (scan shift, unknown outputs after reset) |
| `murphi/` | the Murphi models of the list protocols and the flow-state pipeline |
| `constraints/` | timing constraints by mode (`func`, `shift`), by clock and interface |
| `flow/` | the layout stages |
| `eco/` | the revision's constraints and stages on the base's routed database |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, verification, model checking, design review |
| `runs/` | run records |
