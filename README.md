Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout">

The picture is the routed trial layout of the netlist of commit 53aaeb9 (`runs/post_placement_trial.rst`), drawn by `make routed-image`.
The sign-off command and its open items are described in `signoff/`, and the tools in `tools/README.rst`.

Status
------

The design is **not signed off**, and the sign-off command has not yet been run on a routed layout. The RTL is complete
and simulates; the continuous-integration flow reaches detailed placement, and a trial of the later stages took the
placed netlist of commit 53aaeb9 through clock tree, repair, routing and the GDS merge. Every open item stands in
`signoff/pending` with its figure.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Enqueues per 1,000 cycles, workload | at least 500 | 500 | bench `test=workload`, sign-off bench check, run 13 (357c289) |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open) | the same |
| Decision to command | at most 9 cycles | 8 by design; 9 from credit pulse to command | bench `test=credits`, run 13 (357c289) |
| Bench runs passing on the RTL | 12 of 12 | 10 of 12 (open: single_port 400, one_macro 481 dequeues per 1,000 cycles) | sign-off bench check, run 13 (357c289) |
| Cells at FLOWS = 1,024 | about 50,000 | 155,568 (open) | synthesis, `runs/runs.rst` run 13 (357c289) |
| Placed worst setup slack, SS, OCV and uncertainty in | no worse than about -59 ps | -205.6 ps (open) | `runs/runs.rst`, run 13 (357c289) |
| Utilization over the core less macros and halos | 52% | 51.5% | the same |
| Outline aspect, long edges east and west | 1.6 | 1.6 (190.35 x 304.56 um die) | the same |
| Scan chains | 16, lengths within one flop | 16 of 1,765 to 1,766 flops | the same |
| Equivalence of the placed netlist with the RTL | proved | proved (two steps, through the synthesized netlist) | the same |
| Static IR drop, placement estimate at default activity | at most 3% per rail | 2.7% VDD, 2.3% VSS (estimate, not the sign-off figure) | the same |
| Murphi models of the list protocols and the flow-state pipeline | run, no error | see `doc/model_checking.rst` | `make model` |
| Routed trial: setup at SS, hold at FF, after extraction | 0 or better | +40.3 ps, +7.7 ps (router's own timer; sign-off not run) | `runs/post_placement_trial.rst` (53aaeb9 netlist) |
| Routed trial: clock transition, overflow, router violations | 80 ps, none, none | 65.1 ps, none, none | the same |
| Full sign-off | SIGNOFF PASS | not run yet | |

`FLOWS` stays at 1,024. The counts in `runs/synthesis.rst` lie between 151,512 (768 flows) and 164,579 (1,536
flows), so no allowed value comes near the planned 50,000 cells; 768 would be nearest by 2.5%, but the workload and the
floorplan are defined at 1,024 flows. The excess is the serve engine's per-wheel register arrays, which the
specification's memories should hold. The pipeline model's rules 13 to 15 are not yet in the RTL (`signoff/pending`).

Using it
--------

The test command is

    make ci

which runs the sign-off command's `lock`, `design` and `bench` checks, synthesis, the layout through detailed
placement, an equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design, and
the floorplan and scan checks with their failing cases. On a clean checkout of commit 357c289 it took 17 minutes
(`.ci/run`, run 13 in `runs/runs.rst`). It needs the installed tools that `tools/README.rst` names
(synthesis, place and route, simulation and equivalence tools, OpenROAD, Verilator) and the sign-off command
`signoff`, which is the project's sign-off: only SIGNOFF PASS is signed off. `.ci/run` installs the Debian packages
the scripts use and calls `make ci`.

Other targets: `make bench` (the twelve bench runs), `make synth`, `make cells` (counts at several FLOWS values),
`make place`, `make layout-checks`, `make placed-image`, and `make model` (the Murphi models; needs the Debian
package rumur).

Layout
------

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/` | the top-level testbench and the reference model |
| `tests/unit/` | unit benches of the core and the periphery |
| `tests/cases/` | inputs of the project's own checks and the model checkers' counterexamples |
| `murphi/` | the Murphi models of the list protocols and the flow-state pipeline |
| `constraints/` | timing constraints by mode (`func`, `shift`), by clock and interface |
| `flow/` | the layout stages |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, verification, model checking, design review |
| `runs/` | run records |

The design has one level, so flat timing across a hierarchy does not apply.
