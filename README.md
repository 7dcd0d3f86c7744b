Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout">

The picture is the routed layout of run 17 (commit 01c8897, `runs/first_full_pass.rst`), drawn by `make routed-image`.
The sign-off command and its open items are described in `signoff/`, and the tools in `tools/README.rst`.

Status
------

The design is **not signed off**. The full-size design reaches a merged GDS, and the sign-off command has run on
it: the whole command on run 16 (commit 57dd991), stopped when its DRC check had read 41 of 114 windows, and on run
17 (commit 01c8897, the RTL frozen since) in three parts (`runs/first_full_pass.rst`). On run 17 every check that
reported passes or is open on a listed item. The `clocks`, `sdc`, `constrained`, `exceptions`, `goals`, `faults` and
`record` checks had not reported when the runs were stopped, because the timing audit behind the first four took an
hour for function mode alone; `sdc`, `constrained` and `exceptions` pass in the early sign-off of the placed design in
CI. Coverage and mutants are not judged while bench runs fail. Every open item stands in `signoff/pending` with its
figure. The RTL is frozen at commit 36a885f (`FLOWS` = 1,024, 20,157 um2 of standard cells, die 186.30 x 298.08 um, 55,532
um2; the specification, section Outline). Two bench runs still miss their rates, and an RTL change that mends them
will name the failing run.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Enqueues per 1,000 cycles, workload | at least 500 | 500 | bench `test=workload`, sign-off bench check (0d6efcc) |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open) | the same |
| Decision to command | at most 9 cycles | 8 by design; 9 from credit pulse to command | bench `test=credits`, `make own-checks`, run 17 |
| Bench runs passing on the RTL | 12 of 12 | 10 of 12 (open: single_port 400 and one_macro 481 dequeues per 1,000 cycles) | sign-off bench check (0d6efcc) |
| Coverage, lines and branches | 90% | not judged while runs fail; 99.2% and 98.2% on a copy of the bench without the two rate runs | `doc/verification.rst` |
| Mutants caught | 26 of 30, 14 of 20 in control | not judged while runs fail; 25 and 12 on that copy (open) | the same |
| Cells at FLOWS = 1,024 | about 50,000 (ceiling 150,000 logic cells) | 131,362 with inferred clock gates; the size check passes, 2.6 times the plan | synthesis, run 17 (01c8897) |
| Placed worst setup slack, SS, OCV and uncertainty in | no worse than about -59 ps | +30.3 ps, TNS 0, after the placement stage's setup repair; -76.2 ps before it | `runs/placement_repair.rst`, run 19 (f2bf348) |
| Routed setup at SS and hold at FF, extracted | 0 or better | +16.8 ps and +7.6 ps (router's timer) | run 17 (01c8897) |
| Sign-off slack, both modes, SS and FF | 0 or better | setup +25.0 ps (func, SS), hold +7.4 ps (func, FF) and +0.8 ps (shift, FF) | sign-off, run 17 (01c8897) |
| Overflow, router and antenna violations | none | none; the sign-off routing check passes | run 17 (01c8897) |
| DRC | no class of error beyond a stock block's | pass on the 114 of 570 windows that the check draws | sign-off, run 17 (01c8897) |
| LVS, equivalence, RTL match, crossings, grid, electrical, power | pass | pass | sign-off, run 17 (01c8897) |
| Gate-level simulation, synthesized and routed netlists | every run passes | every run but the two listed rate runs, from three random starts and all ones | sign-off, run 17 netlists, bench of 0d6efcc |
| Utilization over the core less macros and halos | 52% at the start | 51.5% at the floorplan, 68.0% routed | run 17, `make own-checks` |
| Outline aspect, long edges east and west | 1.6 | 1.6 (186.30 x 298.08 um die) | run 17 (01c8897) |
| Scan chains | 16, lengths within one flop, shift through every chain | 16 of 1,807 to 1,808 flops, every chain shifts | `make own-checks`, run 17 |
| No unknown control output after each reset, four states | none | none | the same |
| Clock transition, every corner | at most 80 ps | 68.4 ps SS, 54.3 ps FF | the same |
| SLVT share | at most 28% | 3.3% | the same |
| Static IR drop | at most 3% per rail | pass | sign-off, run 17 (01c8897) |
| Murphi models of the list protocols and the flow-state pipeline | run, no error | see `doc/model_checking.rst` | `make model` |
| Full sign-off | SIGNOFF PASS | not reached | |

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

which runs the sign-off command's `lock`, `design`, `bench` and `coverage` checks, synthesis, the layout through
detailed placement, an equivalence proof of the placed netlist against the RTL, the early sign-off of the placed
design, and the floorplan and scan checks with their failing cases. On a clean checkout of commit 4206407 it took 20
minutes (`.ci/run`, with an empty home folder). It needs the installed tools that `tools/README.rst` names
(synthesis, place and route, simulation and equivalence tools, OpenROAD, Verilator) and the sign-off command
`signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off. `.ci/run` installs the Debian packages
the scripts use and calls `make ci`.

Other targets: `make bench` (the twelve bench runs), `make synth`, `make cells` (counts at several FLOWS values),
`make place`, `make gds` (the layout to a merged GDS), `make layout-checks`, `make own-checks` and
`make own-checks-cases` (the project's checks of the routed design, and their failing inputs), `make placed-image`,
`make routed-image`, `make model` (the Murphi models; needs the Debian package rumur), and `make signoff`, which
rebuilds everything from the sources to GDS and runs the sign-off command and the own checks.

Layout
------

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/` | the top-level testbench and the reference model |
| `tests/unit/` | unit benches of the core and the periphery |
| `tests/cases/` | inputs of the project's own checks and the model checkers' counterexamples |
| `tests/gate/` | netlist testbenches of the own checks (scan shift, unknown outputs after reset) |
| `murphi/` | the Murphi models of the list protocols and the flow-state pipeline |
| `constraints/` | timing constraints by mode (`func`, `shift`), by clock and interface |
| `flow/` | the layout stages |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, verification, model checking, design review |
| `runs/` | run records |
