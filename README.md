Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout">

The picture is the routed layout of run 21 (commit a255ed4, `runs/rate_changes.rst`), drawn by `make routed-image`.
The sign-off command and its open items are described in `signoff/`, and the tools in `tools/README.rst`.

Status
------

The design is **not signed off**. Figures below come from two layouts:

- Run 21 is the present design (RTL of commit a255ed4, documents up to this commit): every bench run passes, with
  coverage and mutants, and the layout reaches a merged GDS with no overflow and no router or antenna violation. The
  sign-off command's `design`, `size`, `structure`, `equiv`, `bench`, `coverage` and `mutants` checks pass on it.
  `lvs` passes too. Two runs of the timing checks were stopped by their memory caps before their verdicts; the
  timer's reports of the second read setup +39.3 ps (func, SS) and hold +8.7 ps (func, FF) and +7.7 ps (shift, FF),
  and one slew miss of 3.7 ps on the `scan_mode` input's buffer tree, which stands in `signoff/pending`
  (`runs/rate_changes.rst`). Gate-level simulation, DRC, routing, power, drop and the timing audit have not run on
  this layout.
- Run 18 is the layout of the frozen RTL (commit 6608bd5, RTL of 36a885f), on which the whole sign-off command ran
  in one run of four hours (`runs/first_full_pass.rst`, `runs/placement_repair.rst`). It passes every check but
  these: the bench, coverage, mutants and gate-level items of the two rate runs, which the RTL of run 21 mends; the
  workload goal; and `clocks`, `sdc`, `constrained` and `exceptions`, whose timing audit did not finish within its
  time-out and stands open with a longer one set. `record` had no committed figures to compare.

The RTL was frozen at commit 36a885f. Three changes followed for the bench runs single_port and one_macro, which
missed their rates (`runs/rate_changes.rst`); the specification's section Outline gives the outline of the changed
netlist (`FLOWS` = 1,024, 20,734 um2 of standard cells, die 187.65 x 300.24 um, 56,340 um2). The open items are the
workload's dequeue rate, 498 against 500, the four checks of the timing audit, and the slew miss of run 21; each
stands in `signoff/pending`.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Enqueues per 1,000 cycles, workload | at least 500 | 500 | sign-off bench check (a255ed4) |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open) | the same |
| Decision to command | at most 9 cycles | 8 by design; 9 from credit pulse to command | bench `test=credits`, `make own-checks`, run 21 |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 (single_port 500, one_macro 493 dequeues per 1,000 cycles) | sign-off bench check (a255ed4) |
| Coverage, lines and branches | 90% | 99.3% and 98.2% | sign-off coverage check (a255ed4) |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20; six survivors listed in `doc/verification.rst` | sign-off mutants check (a255ed4) |
| Cells at FLOWS = 1,024 | about 50,000 (ceiling 150,000 logic cells) | 136,808 with inferred clock gates; the size check passes, 2.7 times the plan | synthesis and sign-off, run 21 (a255ed4) |
| Placed worst setup slack, SS, OCV and uncertainty in | no worse than about -59 ps | +35.2 ps, TNS 0, after the placement stage's setup repair; -73.8 ps before it | run 21 (a255ed4) |
| Routed setup at SS and hold at FF, extracted | 0 or better | +34.3 ps and +6.9 ps (router's timer) | run 21 (a255ed4) |
| Sign-off slack, both modes, SS and FF | 0 or better | run 21, from the sign-off timer's reports without the check's verdict: setup +39.3 ps (func, SS), hold +8.7 ps (func, FF) and +7.7 ps (shift, FF); run 18, passed: +25.0, +7.4 and +0.8 ps | sign-off, runs 21 (a255ed4) and 18 (6608bd5) |
| Overflow, router and antenna violations | none | none | run 21 (a255ed4); the sign-off routing check passes on run 18 |
| DRC | no class of error beyond a stock block's | pass on the 114 of 570 windows that the check draws | sign-off, run 18 (6608bd5) |
| LVS, equivalence, RTL match, crossings, grid, electrical, power, IR drop | pass | pass on run 18; LVS and equivalence pass on run 21, where the timer's report shows one slew miss of 3.7 ps (open) | sign-off, runs 18 and 21 |
| Clocks, constraints, exceptions, goals | pass | open: the timing audit timed out on run 18 (`signoff/pending`); `sdc`, `constrained` and `exceptions` pass in CI's early sign-off of the placed design | sign-off, run 18 (6608bd5) |
| Gate-level simulation, synthesized and routed netlists | every run passes | every run but the two rate runs of the frozen RTL, from three random starts and all ones; not run on run 21 | sign-off, run 18 (6608bd5) |
| Utilization over the core less macros and halos | 52% at the start | 51.9% at the floorplan, 68.2% routed | run 21, `make own-checks` |
| Outline aspect, long edges east and west | 1.6 | 1.6 (187.65 x 300.24 um die) | run 21 (a255ed4) |
| Scan chains | 16, lengths within one flop, shift through every chain | 16 of 1,808 to 1,809 flops, every chain shifts | `make own-checks`, run 21 |
| No unknown control output after each reset, four states | none | none | the same |
| Clock transition, every corner | at most 80 ps | 65.2 ps SS, 55.5 ps FF | the same |
| SLVT share | at most 28% | 6.4% | the same |
| Murphi models of the list protocols and the flow-state pipeline | run, no error | five runs pass; each of 20 planted faults gives its counterexample | `make model`, `make model-faults` (a255ed4) |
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

which runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, synthesis, the layout through
detailed placement, an equivalence proof of the placed netlist against the RTL, the early sign-off of the placed
design, and the floorplan and scan checks with their failing cases. The function checks and the layout run side by
side. On a clean checkout of commit 727d663 it took 21 minutes (`.ci/run`, with an empty home folder, while other
runs shared the machine). It needs the installed tools that `tools/README.rst` names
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
