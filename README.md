Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout">

The picture is the routed layout of run 25 (`runs/port_buffers.rst`), drawn by `make routed-image`. The sign-off
command and its open items are described in `signoff/`, and the tools in `tools/README.rst`.

Status
------

The design is **not signed off**. Figures below come from these layouts of one netlist (run 21's: the RTL of
commit a255ed4, unchanged since):

- Run 25 is the present layout, made by the flow of commit 1abda1a, which puts a buffer at the pin of every port
  that meets logic (`runs/port_buffers.rst`). The sign-off command's `placement`, `grid`, `macros`, `lvs`, `electrical`, `slack`, `power`, `ir`, `gatesim` and `drc` checks pass on it (two runs of those checks
  at commit 1abda1a), and so do the project's own checks and the equivalence proofs of its final netlist. Its
  `routing` check had not ended when this was written; the other checks have not run on it.
- Run 22 is the layout of the flow before (commit 120dde5). The whole sign-off command ran on it in one run, at
  commit 4c52da7, with every check, the timing audit included (4 hours 24 minutes with `-j10`; `runs/signoff.csv` holds its
  figures). It ended SIGNOFF OPEN: 26 checks pass, the four of the timing audit (`clocks`, `sdc`, `constrained`, `exceptions`) among them, and two stand open on that commit's pending list: `electrical`, on three ports that meet logic with no buffer (`rst_n`, `ring_rst_n`, `ing_free_ready`), which run 25 mends, and `goals`, the workload's dequeue rate (`runs/whole_signoff.rst`).
- Run 18 is the layout of the frozen RTL (commit 6608bd5, RTL of 36a885f), on which the whole sign-off command also
  ran (`runs/first_full_pass.rst`, `runs/placement_repair.rst`).

The RTL was frozen at commit 36a885f. Three changes followed for the bench runs single_port and one_macro, which
missed their rates (`runs/rate_changes.rst`); the specification's section Outline gives the outline of the changed
netlist (`FLOWS` = 1,024, 20,734 um2 of standard cells, die 187.65 x 300.24 um, 56,340 um2). The open items stand
in `signoff/pending`: only the workload's dequeue rate, 498 against 500.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Enqueues per 1,000 cycles, workload | at least 500 | 500 | sign-off bench check, whole run on run 22 (4c52da7) |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open) | the same |
| Decision to command | at most 9 cycles | 8 by design; 9 from credit pulse to command | bench `test=credits`, `make own-checks`, run 25 |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12 (single_port 500 on every port alone, one_macro 493 dequeues per 1,000 cycles) | sign-off bench check, whole run on run 22 (4c52da7) |
| Coverage, lines and branches | 90% | pass, with 12 branch points not reached; 99.3% and 98.2% on the bench of a255ed4 | sign-off coverage check, the same |
| Mutants caught | 85% of 30, 70% of 20 in control | pass, mutants 2 and 104 survive; 104 argued equivalent, 2 open (`doc/verification.rst`) | sign-off mutants check, the same |
| Cells at FLOWS = 1,024 | about 50,000 (ceiling 150,000 logic cells) | 136,808 with inferred clock gates; the size check passes, 2.7 times the plan | synthesis (a255ed4) and sign-off, the same |
| Placed worst setup slack, SS, OCV and uncertainty in | no worse than about -59 ps | +34.7 ps, TNS 0, after the placement stage's setup repair; -78.8 ps before it | run 25 (1abda1a) |
| Routed setup at SS and hold at FF, extracted | 0 or better | +13.3 ps and +7.5 ps (router's timer, with via resistances) | run 25 (1abda1a) |
| Sign-off slack, both modes, SS, TT and FF | 0 or better | run 25: setup +17.1 ps (func, SS), hold +7.4 ps (func, FF) and +6.9 ps (shift, FF); run 22: setup +22.4 ps (func, SS), hold +6.0 ps (func, FF) and +5.2 ps (shift, FF) | sign-off, runs 25 (1abda1a) and 22 (4c52da7) |
| Slew, capacitance, fanout, port buffers | 120 ps data, 80 ps clock; a buffer at every port | run 25: pass, worst data slew 107.1 ps at SS, every port behind a buffer; run 22 failed the port-buffer rule on three ports | the same |
| Overflow, router and antenna violations | none | none | run 25 (1abda1a) |
| DRC | no class of error beyond a stock block's | pass on runs 22 and 25: no violation in the 118 of 589 windows that the check draws | sign-off |
| LVS, placement, grid, macros | pass | pass | sign-off, runs 25 (1abda1a) and 22 (4c52da7) |
| Equivalence, crossings, structure, RTL match | pass | pass on run 22; on run 25 the project's proofs (final netlist against the synthesized one, register by register, and that one against the RTL) pass, and the sign-off checks have not run | sign-off, run 22 (4c52da7); `make equiv`, run 25 |
| Power, IR drop, routing | pass | pass on run 22 (82.0 mW on the workload, 0.86% IR drop) and run 25; `routing` passes on run 22 and had not ended on run 25 at landing | sign-off |
| Clocks, constraints, exceptions (timing audit) | pass | pass in both modes; each mode's audit took about three hours (`runs/whole_signoff.rst`) | sign-off, whole run on run 22 (4c52da7) |
| Gate-level simulation, synthesized and routed netlists | every run passes | pass on runs 22 and 25: every bench run from three random starts and from all ones, on the synthesized and the routed netlist | sign-off |
| Utilization over the core less macros and halos | 52% at the start | 51.9% at the floorplan, 68.3% routed | run 25, `make own-checks` |
| Outline aspect, long edges east and west | 1.6 | 1.6 (187.65 x 300.24 um die) | run 25 (a255ed4 netlist) |
| Scan chains | 16, lengths within one flop, shift through every chain | 16 of 1,808 to 1,809 flops, every chain shifts | `make own-checks`, run 25 |
| No unknown control output after each reset, four states | none | none | the same |
| Clock transition, every corner | at most 80 ps | 66.0 ps SS, 60.1 ps FF | the same |
| Data transition, every corner, test mode input free | at most 120 ps | 108.9 ps SS, 76.2 ps FF | the same |
| SLVT share | at most 28% | 5.3% | the same |
| Murphi models of the list protocols and the flow-state pipeline | run, no error | five runs pass; each of 20 planted faults gives its counterexample | `make model`, `make model-faults` (a255ed4) |
| Full sign-off | SIGNOFF PASS | not reached: SIGNOFF OPEN on run 22, with `electrical` (mended in run 25) and `goals` open | whole run on run 22 (4c52da7) |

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
side. The continuous-integration run of `.ci/run` on a clean checkout of commit d27805f, with an empty home folder, passed in 18.5 minutes. It needs the installed tools that `tools/README.rst` names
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
