Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout">

The picture is the routed layout of run 22 (`runs/test_mode_slew.rst`), drawn by `make routed-image`. The sign-off
command and its open items are described in `signoff/`, and the tools in `tools/README.rst`.

Status
------

The design is **not signed off**. Figures below come from three layouts of one design:

- Run 22 is the present layout: the netlist of run 21 (RTL of commit a255ed4, unchanged since), routed again with
  the flow of commit 120dde5, which repairs the `scan_mode` input's buffer tree that run 21 left 3.7 ps over the slew
  limit (`runs/test_mode_slew.rst`). The sign-off command ran on it at commit ec7e5c1 (the present bench) with every
  check but the timing audit. Before this commit was written it had passed `design`, `size`, `structure`,
  `placement`, `equiv`, `grid`, `crossings`, `lvs`, `bench`, `rtl`, `power`, `parasitics`, `coverage`, `slack`,
  `corners`, `macros` and `ir`. `electrical` is open on one rule: three ports (`rst_n`, `ring_rst_n`, `ing_free_ready`)
  meet logic with no buffer between, while every slew, capacitance and fanout item passes. `mutants`, `routing`,
  `gatesim`, `drc`, `goals` and `record` had not ended: 49 of 96 gate-level runs were done and passing, the ring
  run with its test-mode phase on the synthesized netlist among them, and 30 of 118 DRC windows were done.
- Run 21 is the layout of the same netlist before that fix (`runs/rate_changes.rst`).
- Run 18 is the layout of the frozen RTL (commit 6608bd5, RTL of 36a885f), on which the whole sign-off command ran
  in one run of four hours (`runs/first_full_pass.rst`, `runs/placement_repair.rst`). It passes every check but
  the bench, coverage, mutants and gate-level items of two rate runs, which the later RTL mends, the workload goal,
  and the four checks of the timing audit.

The timing audit (`clocks`, `sdc`, `constrained`, `exceptions`) searches from each of the 2,433 port bits in turn,
once without and once with the path exceptions. On run 22 the function mode's first pass took 3.8 s a bit (1,149
bits in 73 minutes) and the shift mode's 1.9 s, so the function mode's audit needs about five hours. It was stopped
there, to leave the memory to the other checks. The shift mode's audit ran both passes in about three hours, but
the checks give one verdict for both modes, so there is none yet on a routed design. CI's early sign-off of
the placed design passes `sdc`, `constrained` and `exceptions` at every landing, with the bits of each bus traced
together.

The RTL was frozen at commit 36a885f. Three changes followed for the bench runs single_port and one_macro, which
missed their rates (`runs/rate_changes.rst`); the specification's section Outline gives the outline of the changed
netlist (`FLOWS` = 1,024, 20,734 um2 of standard cells, die 187.65 x 300.24 um, 56,340 um2). The open items stand
in `signoff/pending`: the workload's dequeue rate, 498 against 500, the four checks of the timing audit, and the
three ports without a buffer.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Enqueues per 1,000 cycles, workload | at least 500 | 500 | sign-off bench check (ec7e5c1) |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open) | the same |
| Decision to command | at most 9 cycles | 8 by design; 9 from credit pulse to command | bench `test=credits`, `make own-checks`, run 22 |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 (single_port 500 on every port alone, one_macro 493 dequeues per 1,000 cycles) | sign-off bench check (ec7e5c1) |
| Coverage, lines and branches | 90% | pass, with 12 branch points not reached; 99.3% and 98.2% on the bench of a255ed4 | sign-off coverage check (ec7e5c1, run 22) |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20; mutant 104 argued equivalent, mutant 2 open (`doc/verification.rst`) | sign-off mutants check (66e3a0c, bench of ec7e5c1) |
| Cells at FLOWS = 1,024 | about 50,000 (ceiling 150,000 logic cells) | 136,808 with inferred clock gates; the size check passes, 2.7 times the plan | synthesis and sign-off, run 22 (a255ed4) |
| Placed worst setup slack, SS, OCV and uncertainty in | no worse than about -59 ps | +35.2 ps, TNS 0, after the placement stage's setup repair; -73.8 ps before it | run 21 (a255ed4), whose placement run 22 keeps |
| Routed setup at SS and hold at FF, extracted | 0 or better | +16.3 ps and +2.9 ps (router's timer, with via resistances) | run 22 (120dde5) |
| Sign-off slack, both modes, SS, TT and FF | 0 or better | pass: setup +22.4 ps (func, SS), hold +6.0 ps (func, FF) and +5.2 ps (shift, FF) | sign-off, run 22 (ec7e5c1) |
| Slew, capacitance, fanout | 120 ps data, 80 ps clock | worst data slew 112.1 ps at SS; clock pins, capacitance and fanout pass; three ports without a buffer (open) | the same |
| Overflow, router and antenna violations | none | none | run 22 (120dde5) |
| DRC | no class of error beyond a stock block's | pass on the 114 of 570 windows that the check draws; on run 22, 30 of 118 windows were done, without a verdict | sign-off, runs 18 (6608bd5) and 22 (ec7e5c1) |
| LVS, equivalence, crossings, grid, structure, placement | pass | pass | sign-off, run 22 (ec7e5c1) |
| RTL match, power, IR drop, routing, macros | pass | RTL match, power, IR drop and macros pass on run 22; routing passes on run 18 and had not ended on run 22 | sign-off, runs 22 (ec7e5c1) and 18 (6608bd5) |
| Clocks, constraints, exceptions | pass | open: the timing audit has no verdict on a routed design (`signoff/pending`); `sdc`, `constrained` and `exceptions` pass in CI's early sign-off of the placed design | sign-off |
| Gate-level simulation, synthesized and routed netlists | every run passes | 49 of 96 runs done on run 22, all passing, when this was written; on run 18 every run but the two rate runs of the frozen RTL | sign-off, runs 22 (ec7e5c1) and 18 (6608bd5) |
| Utilization over the core less macros and halos | 52% at the start | 51.9% at the floorplan, 68.2% routed | run 22, `make own-checks` |
| Outline aspect, long edges east and west | 1.6 | 1.6 (187.65 x 300.24 um die) | run 22 (a255ed4) |
| Scan chains | 16, lengths within one flop, shift through every chain | 16 of 1,808 to 1,809 flops, every chain shifts | `make own-checks`, run 22 |
| No unknown control output after each reset, four states | none | none | the same |
| Clock transition, every corner | at most 80 ps | 67.1 ps SS, 56.6 ps FF | the same |
| Data transition, every corner, test mode input free | at most 120 ps | 113.6 ps SS, 56.3 ps FF | the same |
| SLVT share | at most 28% | 3.1% | the same |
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
`make routed-image`, `make views` (the hand-off views of the routed block: abstract LEF, function-mode SDC,
a timing model at each corner, netlist, parasitics and GDS), `make model` (the Murphi models; needs the Debian package rumur), and `make signoff`, which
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
