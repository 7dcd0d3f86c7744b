Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout of the revision">

The picture is the routed revision, drawn from run 42 (commit 122c320) by `make routed-image PNR_DIR=build/eco`;
run 46 rebuilt it from the same sources. The integration notes give the clock and
hand-off figures of run 42 (`make eco-clock-figures` prints the clock table) and the power of runs 45 and 46. The sign-off command and its open items are
described in `signoff/`, and the tools and which of them runs each step in `tools/README.rst`.

Present layout
--------------

The present layout is that of the release run of commit 0255da0, `make signoff SIGNOFF_FLAGS=--record` from a clean
clone: the base is layout run 45 and its revision run 46 (`runs/whole_signoff.rst`, section Runs 45 and 46, and
`runs/signoff.csv`). Their RTL, constraints and flow are those of commit 122c320, whose runs 41 and 42 gave the same
router timing and own-check figures. The commits after 0255da0 change documents, run records and a unit bench that
the sign-off does not run.

| Layout | Sign-off command | Own checks |
|---|---|---|
| Base, run 45 | **SIGNOFF OPEN** `qm`: 27 passed; open: goals, on the two pending rates alone | `make own-checks`, `make own-checks-cases`: pass |
| Revision, run 46 | **SIGNOFF OPEN** `qm_eco`: 28 passed; open: goals, on the two pending rates alone | `make eco-own-checks`, `make eco-checks`, `make eco-checks-cases`: pass |

The design is **not signed off**. Open items:

- the workload's dequeue rate, 498 against 500 per 1,000 cycles, lost in decision slots of the serve engine as the
  specification's section Rates derives (`signoff/pending`; the changes tried are in `runs/rate_changes.rst`,
  `runs/rate_backlog.rst` and `runs/rate_leave_record.rst`);
- the rate of one port alone on eight rate slots, 365 against 500, lost at round changes to slots outside the port's
  copies (specification, section Eight rate slots on one port; `signoff/pending`; `runs/round_read_ahead.rst`);
- the one_macro bench run misses its own bar of 490 at 7 of seeds 1 to 24, by the same passes of the serve engine
  as the workload rate (`signoff/pending`, `bench_seeds`);
- mutant 103 (`rtl/qm_csr.sv:119`, the IDLE request condition of `access_wdata` stuck at 1) survives, a listed miss:
  it can change a `FLOW_WHEEL` write cut by a ring reset, and no bench run reaches that window
  (`runs/mutant_survivors.rst`).

Targets
-------

Figures are those of the present layout (runs 45 and 46, and runs 41 and 42 where the router's timing is named). They
come from the sign-off command's reports in the record of whole sign-off runs, unless the last column names another
source.

| Target | Specification | Base (runs 41, 45) | Revision (runs 42, 46) | Source |
|---|---|---|---|---|
| Enqueues per 1,000 cycles, workload and enqueue rate | at least 500 | 500; 500.0 in each of the single_cell run's three rate loads with no refused slot, at seeds 1 to 24 | the same RTL and bench | sign-off bench check; `make bench-seeds` |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open); 496 to 499 over seeds 1 to 24, median 498 | the same | sign-off bench check; `make bench-seeds` |
| Dequeues per 1,000 cycles, one port alone on eight rate slots | at least 500 | 365 (open); a change that reached 500 was left out | the same | sign-off bench check; `runs/round_read_ahead.rst` |
| Decision to command | at most 9 cycles | 8 by design. A port that waits only for credit has its command sampled 10 or 11 edges after the edge that samples the pulse, and the credits run measures 10 (9 to the edge that loads the command) | the same | `make own-checks` (credits run) |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12; one_macro misses its bar of 490 at 7 of seeds 1 to 24 (open, `bench_seeds`) | the same | sign-off bench check; `make bench-seeds` |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 in control | pass; lines 99.4% (1,809 of 1,820), branches 98.8% (739 of 748); mutants 30 of 30 and 19 of 20 (mutant 103 survives) | the same | sign-off coverage and mutants checks (runs 45 and 46) |
| Cells at FLOWS = 1,024 | 140,000 planned (size check 1.5 times) | 142,755 synthesized; 195,099 placed and routed with buffers, taps and fill excluded | 1,577 added, 23 resized | synthesis; `make own-checks`; `make eco-checks` |
| Routed setup at SS and hold at FF, extracted, router's timer | 0 or better | +34.7 ps, +9.7 ps (5 ps hold uncertainty) | +33.5 ps, +8.2 ps (10 ps) | runs 41 and 42 |
| Sign-off setup slack, function mode, SS / TT / FF | 0 or better | +41.5 / +205.8 / +280.5 ps | +41.5 / +205.9 / +280.4 ps | sign-off slack check (passed), its items |
| Sign-off hold slack, SS / TT / FF, worst mode | 0 or better, with 5 ps (base) or 10 ps (revision) of uncertainty | +22.7 / +12.9 / +7.0 ps | +25.4 / +15.0 / +7.8 ps | sign-off slack check (passed), its items |
| Data transition, every corner | at most 120 ps (base), 90 ps (revision) | 103.7 / 91.3 / 85.6 ps at SS / TT / FF (`load_slew87700/A`) | 82.2 / 70.6 / 66.2 ps | sign-off electrical check (passed), its reports |
| Clock transition, every corner | at most 80 ps | 59.5 ps SS, 42.3 ps FF | the same | `make own-checks`, `make eco-own-checks` |
| Overflow, router and antenna violations | none | none | none | runs 41 and 42 |
| DRC, LVS, placement, grid, macros | pass | pass | pass | sign-off |
| Routing (every net connected, no short) | pass | pass; 0 of 197,652 nets open, no short | pass; 0 of 199,229 nets open, no short | sign-off routing check |
| Equivalence, crossings, structure, RTL match, gate-level simulation | pass | pass | pass | sign-off |
| Power on the workload, IR drop | pass | 81.7 mW, 0.86% (6.0 mV) on VDD, 0.85% on VSS | 81.9 mW, 0.86% (6.0 mV) on VDD, 0.85% on VSS | sign-off power and ir checks |
| Clocks, constraints, exceptions (timing audit) | pass | pass in both modes | pass in both modes | sign-off |
| Frozen clock tree and its wiring, macros, pins, flop placement, power grid | unchanged | | 11 of 11 frozen items pass; 4,794 clock nets compared by `make eco-checks`, none changed | sign-off frozen check; `make eco-checks` |
| Cells touched by the revision | at most 4% of the base's | | 1,600 (0.82%): 1,577 added, 23 resized, none moved | `make eco-checks` |
| Hold buffers, share of cell area | under 8% | 1.88% (6,154) | 2.28% (7,715, the base's included) | `make eco-checks` |
| Utilization over the core less macros and halos | 52% at the outline; at most 70% routed (own check) | 52.90% at the floorplan, 69.44% routed | 69.72% routed | check_floorplan; `make own-checks`, `make eco-own-checks` |
| Outline | die 189.00 x 302.40 um (57,154 um2) at most | 189.00 x 302.40 um | the same | check_floorplan |
| Scan chains | 16, lengths within one flop, every chain shifts | 16 chains of 1,846 and 1,847 flops, every chain shifts (1,911 shift cycles) | the same | `make own-checks`, `make eco-own-checks` |
| No unknown control output after each reset, four states | none | none | none | the same |
| SLVT share | at most 28% | 3.69% | 3.66% | the same |
| Murphi models of the list protocols and the flow-state pipeline | run, no error | seven runs pass; each planted fault gives its counterexample | | `make model`, `make model-faults` |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN on the two pending rates alone (run 45: 27 passed, open: goals) | SIGNOFF OPEN on the two pending rates alone (run 46: 28 passed, open: goals) | record of whole sign-off runs |

Synthesis turns register enables into clock gates (`runs/first_full_pass.rst`). `FLOWS` stays at 1,024, which gives the required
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
side. A run of `.ci/run` on a clean clone of commit 98fbf3e, with an empty home folder, passed in 29.4 minutes on this machine with nothing else running. It needs the installed tools that `tools/README.rst` names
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
`SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`. From a clean clone of commit 0255da0, synthesis, both layouts and the views took ten minutes, the revision's
sign-off run 2 h 43 min and the base's, run alone, 2 h 26 min (`runs/whole_signoff.rst`). Side by side, the two
sign-off runs need more than the machine's 47 GB of memory: switch on swap first (56 GB here).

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
