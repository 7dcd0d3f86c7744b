Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout">

The picture is the routed layout of run 26 (`runs/tail_reset.rst`), drawn by `make routed-image`. The sign-off
command and its open items are described in `signoff/`, and the tools in `tools/README.rst`.

Status
------

The design is **not signed off**. Figures below come from these layouts:

- Run 27 is the revision of run 26 that the clock-jitter and aging review called for after netlist freeze: hold
  uncertainty 10 ps on every clock and data transition at most 90 ps (`runs/eco.rst`). It is an ECO on run 26's
  routed database, with its own constraints (`eco/`) and sign-off configuration (`signoff/qm_eco.toml`), and its
  views are the ones handed to the top level (`doc/integration.rst`). It added 1,645 cells and resized 33, 0.89% of
  the base's cells, and moved none. The sign-off command's slack and electrical checks pass on it against the new
  limits: setup +54.7 ps (func, SS), hold +4.5 ps (func, FF) and +5.3 ps (shift, FF), worst data transition 83.5 ps.
  The same checks on run 26 under the new limits found 9 pins over 90 ps and one hold miss of 0.3 ps in shift mode.
  Its whole sign-off run has not been made.
- Run 26 is the present layout: the RTL of commit b9b230c, whose serve engine resets its list tails for the ecc run
  that failed in the four-state simulator (`runs/tail_reset.rst`), through synthesis and the unchanged flow of
  commit 1abda1a. Two runs of the sign-off command at commit d4e8560 (same RTL and flow) pass on it every check they hold, which is all but the lock,
  the timing audit and the goals: `design`, `size`, `structure`, `equiv`, `bench`, `coverage`, `crossings`, `rtl`,
  `gatesim`, `mutants`, `placement`, `grid`, `lvs`, `drc`, `macros`, `power`, `electrical`, `parasitics`, `slack`,
  `corners`, `ir` and `routing`. The project's own checks and the equivalence proofs of its final netlist pass too.
  The timing audit (`clocks`, `sdc`, `constrained`, `exceptions`) has not run on run 26; the constraints are those of
  run 25, where it passes, and CI's early run of the command passes `sdc`, `constrained` and `exceptions` on a
  placement of the same netlist.
- Run 25 is the layout before, of the netlist of run 21 (RTL of commit a255ed4) with the flow of commit 1abda1a,
  which puts a buffer at the pin of every port that meets logic (`runs/port_buffers.rst`). The whole sign-off
  command ran on it in one run at commit 2fef429, the timing audit included, in 5 hours 6 minutes with `-j10`, and ended SIGNOFF OPEN: 27 checks pass, and
  only `goals`, the workload's dequeue rate, stands open on the pending list (`runs/signoff.csv` holds its figures,
  `runs/whole_signoff.rst` the verdict lines).
- Run 22 is the layout of the flow before that (commit 120dde5), on which the whole sign-off command ran at commit
  4c52da7 and ended SIGNOFF OPEN with `electrical` (three ports without a buffer, mended in run 25) and `goals` open.
- Run 18 is the layout of the frozen RTL (commit 6608bd5, RTL of 36a885f), on which the whole sign-off command also
  ran (`runs/first_full_pass.rst`, `runs/placement_repair.rst`).

The RTL was frozen at commit 36a885f. Three changes followed for the bench runs single_port and one_macro, which
missed their rates (`runs/rate_changes.rst`), and a fourth for the ecc run in the four-state simulator. The
specification's section Outline gives the outline of the present netlist (`FLOWS` = 1,024, 20,866 um2 of standard
cells, die 189.00 x 302.40 um, 57,154 um2). The open items stand in `signoff/pending`: the workload's dequeue rate,
498 against 500, the rate of one port alone on eight rate slots, 365 against 500, and the ring and ecc bench runs,
which fail on two faults of the RTL that phases added to them found (a write to a counter or to `STATUS` clears an
event of its own cycle, and a double error in a free-list link is latched with the free-pointer memory's id;
Verification document, section Results).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Enqueues per 1,000 cycles, workload | at least 500 | 500 | sign-off bench check on the RTL of run 26 (d4e8560) |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open); 496 to 499 over seeds 1 to 24 | the same; seed sweep in `doc/verification.rst` |
| Dequeues per 1,000 cycles, one port alone on eight rate slots | at least 500 | 365 (open); 365 at seeds 1 to 8 | sign-off bench check at 07ccada, RTL of run 26 |
| Decision to command | at most 9 cycles | 8 by design; 9 from credit pulse to command | bench `test=credits`, `make own-checks`, run 26 |
| Bench runs passing on the RTL | 12 of 12 | 10 of 12 with the present bench, ring and ecc open on the two RTL faults above; 12 of 12 with the bench of d4e8560 (single_port 500 on every port alone, one_macro 493 dequeues per 1,000 cycles); one_macro misses its bar of 490 at 10 of seeds 1 to 24 | sign-off bench check (present bench, and d4e8560); seed sweep |
| Coverage, lines and branches | 90% | pass, 99.3% and 98.4%, with 12 branch points not reached | sign-off coverage check (d4e8560) |
| Mutants caught | 85% of 30, 70% of 20 in control | pass, 29 of 30 and 19 of 20; survivors 29 and 104 argued equivalent (`doc/verification.rst`) | sign-off mutants check (ddcd562) |
| Cells at FLOWS = 1,024 | about 50,000 (ceiling 150,000 logic cells) | 138,279 with inferred clock gates; the size check passes, 2.8 times the plan | synthesis (b9b230c) and sign-off (d4e8560) |
| Placed worst setup slack, SS, OCV and uncertainty in | no worse than about -59 ps | -13.7 ps on one endpoint after the placement stage's setup repair; -145.2 ps before it | run 26 (b9b230c) |
| Routed setup at SS and hold at FF, extracted | 0 or better | +45.0 ps and +8.2 ps (router's timer, with via resistances) | run 26 |
| Sign-off slack, both modes, SS, TT and FF | 0 or better | run 26: setup +54.0 ps (func, SS), hold +5.7 ps (func, FF) and +4.7 ps (shift, FF); run 25: setup +17.1 ps, hold +7.4 ps and +6.9 ps | sign-off, runs 26 (d4e8560) and 25 (2fef429) |
| Slew, capacitance, fanout, port buffers | 120 ps data, 80 ps clock; a buffer at every port | pass, worst data slew 98.6 ps at SS, every port behind a buffer | sign-off, runs 26 and 25 |
| Overflow, router and antenna violations | none | none | run 26 |
| DRC | no class of error beyond a stock block's | pass on runs 26 and 25, no violation | sign-off |
| LVS, placement, grid, macros, routing | pass | pass | sign-off, runs 26 and 25 |
| Equivalence, crossings, structure, RTL match | pass | pass; the project's proofs of run 26's final netlist pass too | sign-off, runs 26 and 25; `make equiv`, run 26 |
| Power on the workload, IR drop | pass | 81.3 mW (40.3 mW in the macros), 0.87% | sign-off, run 26 |
| Clocks, constraints, exceptions (timing audit) | pass | pass in both modes on run 25 (about 3.5 to 4 hours a mode); not run on run 26, whose constraints are unchanged | sign-off, whole run on run 25 (2fef429) |
| Gate-level simulation, synthesized and routed netlists | every run passes | pass: every bench run from three random starts and from all ones, on the synthesized and the routed netlist | sign-off, runs 26 and 25 |
| Utilization over the core less macros and halos | 52% at the start | 51.2% at the floorplan, 67.1% routed | run 26, `make own-checks` |
| Outline aspect, long edges east and west | 1.6 | 1.6 (189.00 x 302.40 um die) | run 26 |
| Scan chains | 16, lengths within one flop, shift through every chain | 16 of 1,808 to 1,809 flops, every chain shifts | `make own-checks`, run 26 |
| No unknown control output after each reset, four states | none | none | the same |
| Clock transition, every corner | at most 80 ps | 75.5 ps SS, 55.4 ps FF | the same |
| Data transition, every corner, test mode input free | at most 120 ps | 103.5 ps SS, 70.9 ps FF | the same |
| SLVT share | at most 28% | 6.7% | the same |
| Murphi models of the list protocols and the flow-state pipeline | run, no error | five runs pass; each of 20 planted faults gives its counterexample | `make model`, `make model-faults` (a255ed4) |
| Revision after the jitter and aging review: hold with 10 ps of uncertainty, data transition | 0 or better; at most 90 ps; at most 4% of cells touched, hold buffers under 8% of cell area | hold +4.5 ps (func, FF), +5.3 ps (shift, FF); 83.5 ps; 0.89%; 2.21% | sign-off slack and electrical checks, `make eco-checks`, run 27 |
| Full sign-off | SIGNOFF PASS | not reached: SIGNOFF OPEN on run 25, with only `goals` open; run 26 passes every check that ran on it | whole run on run 25 (2fef429) |

Synthesis turns register enables into clock gates, which took the netlist from 155,568 to 133,032 cells and the
placed miss from -205.6 to -82.2 ps (`runs/first_full_pass.rst`). `FLOWS` stays at 1,024: the counts in
`runs/synthesis.rst` (without clock gates) vary by less than 10% over the allowed values, so none comes near the planned 50,000 cells, and
the workload and the floorplan are defined at 1,024 flows. The rest of the excess is the serve engine's per-wheel
register arrays, which the specification's memories should hold.

The design has one level, so flat timing across a hierarchy does not apply.

Using it
--------

The test command is

    make ci

which runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesis, the layout through
detailed placement, an equivalence proof of the placed netlist against the RTL, the early sign-off of the placed
design, and the floorplan and scan checks with their failing cases. The function checks and the layout run side by
side. A run of `.ci/run` on a clean clone of commit 3089766, with an empty home folder, passed in 19.9 minutes on this machine beside the sign-off runs. It needs the installed tools that `tools/README.rst` names
(synthesis, place and route, simulation and equivalence tools, OpenROAD, Verilator) and the sign-off command
`signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off. `.ci/run` installs the Debian packages
the scripts use and calls `make ci`.

Other targets: `make bench` (the twelve bench runs), `make synth`, `make cells` (counts at several FLOWS values),
`make place`, `make gds` (the layout to a merged GDS), `make layout-checks`, `make own-checks` and
`make own-checks-cases` (the project's checks of the routed design, and their failing inputs), `make placed-image`,
`make routed-image`, `make eco` (the revision of the routed layout, from a copy of its database), `make eco-checks`
and `make eco-checks-cases` (the revision's frozen placement, power grid and budgets, and their failing inputs),
`make views` (the hand-off views of the revision in `build/eco/handoff`: abstract LEF, both modes' SDC, a timing model
at each corner, netlist, parasitics and GDS; the base's views are built beside them), `make model` (the Murphi models;
needs the Debian package rumur), and `make signoff`, which rebuilds the base and the revision from the sources to GDS,
runs both sign-offs side by side and the own checks of both layouts.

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
