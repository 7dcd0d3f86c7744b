Gaibandha-QM
============

Gaibandha-QM is the per-flow queue manager and weighted fair scheduler of one traffic-manager slice. It keeps a
linked list of cell descriptors for each of 1,024 flows, schedules eight 100G egress ports by binary scheduling
wheels (256 wheels), hands out and takes back the 12-bit pointers of the 4,096 cells of the shared buffer, and
passes the buffer's 1,088-bit read data through from west to east. It is one flat sign-off level, `qm` (top
module `qm_top`), in ASAP7 at 850 MHz at the slow corner, with ten SRAM macros.

<img src="doc/images/routed.png" width="280" alt="routed layout of the revision">

The picture is the routed layout of run 29, the revision that is handed to the top level, drawn by
`make routed-image PNR_DIR=build/eco`. The sign-off command and its open items are described in `signoff/`, and the
tools and which of them runs each step in `tools/README.rst`.

Release 1.0
-----------

Release 1.0 is the design, bench, constraints, layout scripts and sign-off configurations of commit 436350f. From a
clean clone of that commit, `make signoff SIGNOFF_FLAGS=--record` rebuilt the base (layout run 28) and its revision
after the clock-jitter and aging review (run 29) from the sources to GDS, and ran both whole sign-off runs side by side
and the project's own checks of both layouts, in 4 hours 9 minutes (`runs/whole_signoff.rst`). The verdicts:

- base, `signoff run signoff/qm.toml`: SIGNOFF OPEN. 27 checks pass, and only `goals` is open, on its two pending
  rows.
- revision, `signoff run signoff/qm_eco.toml`: SIGNOFF FAIL. 27 checks pass, `goals` is open on the same two rows,
  and `frozen` failed on its own configuration. Its eleven items of ports, pins, pin order, outline, clock tree, logic,
  placement and the layers V7 to M9 found no change, and the twelfth failed because the table excepted `FILLER_*`,
  which matched no change. The exception was taken out after the run (commit 1a3f945), and the frozen check alone
  then passed on the same layout (`signoff run signoff/qm_eco.toml --only frozen`: PASS, 11 of 11 items with no change). The revision's whole run has not been made again with that
  configuration, so its verdict of record is this FAIL.

The design is **not signed off**. Apart from that configuration fault, the only open items of both runs are the goals
on the pending list (`signoff/pending`): the workload's dequeue rate, 498 against 500 per 1,000 cycles, and the rate of one port alone on
eight rate slots, 365 against 500. Both are losses of the serve engine's decision slots that the specification's
section Rates derives. Three different changes aimed at the first have been made and measured, and none reaches 500 at
any seed (`runs/rate_changes.rst`, `runs/rate_backlog.rst`, `runs/rate_leave_record.rst`); a change aimed at the
second reached 500 but was left out after its review found a critical case (`runs/round_read_ahead.rst`). The one_macro
bench run also misses its own bar of 490 at some seeds of 1 to 24 (`make bench-seeds`, listed as `bench_seeds`).

`runs/signoff.csv` holds the figures that `--record` wrote in these two runs. Commits after release 1.0 change no RTL
or constraint. The one layout script they change is the revision's route, which now holds every clock net's wiring as
the base has it (run 30 in `runs/eco.rst`, not signed off). They also take the exception out of the revision's frozen
table (above), hold the revision to its 90 ps data limit in the own transition check, where it had held it to 120 ps
(run 29's report passes at 86.18 ps), and add a phase to the bench's shares run that writes a weight around a wheel's
drop (Verification document, section Weight written before a drop). That phase passes at seeds 1 to 8 in Verilator on
the same RTL, and CI passed with it, but the whole sign-off runs did not include it. The rest are documents, run
records and the pending list.

Targets
-------

Base is layout run 28, revision is run 29; both from commit 436350f (RTL of commit db9e718, flow of commit 9ac8a9d,
revision stages of the merged ECO scripts). Figures are the sign-off command's unless the last column names another
source.

| Target | Specification | Base (run 28) | Revision (run 29) | Source |
|---|---|---|---|---|
| Enqueues per 1,000 cycles, workload | at least 500 | 500 | the same RTL and bench | sign-off bench check |
| Dequeues per 1,000 cycles, workload | at least 500 | 498 (open); 496 to 499 over seeds 1 to 24, median 498; best of three changes 499 at half the seeds, none in the design | the same | sign-off bench check; `make bench-seeds`; `runs/rate_backlog.rst`, `runs/rate_leave_record.rst` |
| Dequeues per 1,000 cycles, one port alone on eight rate slots | at least 500 | 365 (open); a change that reached 500 was left out | the same | sign-off bench check; `runs/round_read_ahead.rst` |
| Decision to command | at most 9 cycles | 8 by design; a port waiting only for credit has its command sampled 10 edges after the edge that samples the credit pulse (9 to the edge that loads the command) | the same | `make own-checks`, `make eco-own-checks` (credits run) |
| Bench runs passing on the RTL | 12 of 12 | 12 of 12; one_macro misses its bar of 490 at 10 of seeds 1 to 24 (open, `bench_seeds`) | the same | sign-off bench check; `make bench-seeds` |
| Coverage, lines and branches | 90% | pass, 99.28% (1,795 of 1,808) and 98.52% (730 of 741) | the same | sign-off coverage check |
| Mutants caught | 85% of 30, 70% of 20 in control | pass, 29 of 30 and 19 of 20; survivors 29 and 104; survivors argued in `doc/verification.rst` | the same | sign-off mutants check |
| Cells at FLOWS = 1,024 | 140,000 planned (size check 1.5 times) | 138,709 synthesized (137,220 logic cells in the size check); 190,313 placed and routed with buffers, taps and fill excluded | 191,711 placed and routed | synthesis; sign-off size check; `make own-checks` |
| Placed worst setup slack, SS | no worse than about -59 ps | -77.9 ps before the placement stage's repair, +32.7 ps after it | (not placed again) | run 28 |
| Routed setup at SS and hold at FF, extracted, router's timer | 0 or better | +18.1 ps, +9.7 ps (5 ps hold uncertainty) | +17.9 ps, +5.8 ps (10 ps) | runs 28 and 29 |
| Sign-off setup slack, both modes, SS / TT / FF | 0 or better | func +29.7 / +242.9 / +310.3 ps; shift +1,158.9 / +1,165.6 / +1,167.6 ps | func +29.6 / +244.3 / +310.7 ps; shift +1,158.7 / +1,165.6 / +1,167.5 ps | sign-off slack check |
| Sign-off hold slack, both modes, SS / TT / FF | 0 or better, with 5 ps (base) or 10 ps (revision) of uncertainty | func +22.4 / +14.7 / +9.8 ps; shift +22.4 / +14.7 / +6.7 ps | func +21.5 / +12.5 / +6.4 ps; shift +21.5 / +12.5 / +6.4 ps | sign-off slack check |
| Data transition, every corner | at most 120 ps (base), 90 ps (revision) | 104.8 / 73.7 / 62.9 ps (SS / TT / FF), worst `rebuffer75334/A` | 84.3 / 66.9 / 62.9 ps, worst `rebuffer46793/A` | sign-off electrical check |
| Clock skew, port skew, clock slew | the sign-off command's bars | 17.8 ps, 8.6 ps, 38.2 ps | 17.7 ps, 8.6 ps, 38.1 ps | sign-off clocks and slack checks |
| Clock transition, every corner | at most 80 ps | 63.9 ps SS, 53.9 ps FF | 63.9 ps SS, 53.9 ps FF | `make own-checks`, `make eco-own-checks` |
| Overflow, router and antenna violations | none | none | none | runs 28 and 29 |
| DRC, LVS, placement, grid, macros, routing | pass | pass; no DRC violation beyond the stock classes, 0 of 192,864 nets open, no short | pass; 0 of 194,262 nets open, no short | sign-off |
| Equivalence, crossings, structure, RTL match | pass | pass; 90 crossings | pass; 90 crossings | sign-off |
| Gate-level simulation, synthesized and routed netlists | every run passes | pass; every run on both netlists from three random starts and all ones | pass, as the base | sign-off gatesim check |
| Power on the workload, IR drop | pass | 82.3 mW (40.3 mW in the SRAMs, an estimate), 0.87% (6.1 mV) | 82.4 mW (40.3 mW in the SRAMs, an estimate), 0.87% (6.1 mV) | sign-off power and ir checks |
| Clocks, constraints, exceptions (timing audit) | pass | pass in both modes; 10 exceptions, 420 excepted of 126,182 timed endpoints | pass in both modes, as the base | sign-off |
| Frozen clock tree, macros, pins, flop placement, power grid | unchanged | | 11 of 12 frozen items pass with no change; the whole run failed the twelfth, an exception that matched no change, since removed (see Release 1.0); the router moved clock net `_032874_`, which `make eco-checks` now fails (seen on the same route from the present sources); run 30 keeps the wiring of all 4,841 clock nets and passes | sign-off frozen check; `make eco-checks` |
| Cells touched by the revision | at most 4% of the base's | | 1,427 of 190,313 (0.75%): 1,398 added, 29 resized, none moved | `make eco-checks` |
| Hold buffers, share of cell area | under 8% | 2.14% (6,717) | 2.50% (8,112, the base's included) | `make eco-checks` |
| Utilization over the core less macros and halos | 52% at the outline | 51.29% at the floorplan, 67.24% routed | 67.49% routed | `make own-checks`, `make eco-own-checks` |
| Outline | die 189.00 x 302.40 um (57,154 um2) at most | 189.00 x 302.40 um | the same | sign-off goal; check_floorplan |
| Scan chains | 16, lengths within one flop, every chain shifts | 16 chains, every chain shifts (1,873 shift cycles) | the same | `make own-checks`, `make eco-own-checks` |
| No unknown control output after each reset, four states | none | none | none | the same |
| SLVT share | at most 28% | 4.40% | 4.37% | the same |
| Murphi models of the list protocols and the flow-state pipeline | run, no error | five runs pass; each planted fault gives its counterexample | | `make model`, `make model-faults` (a255ed4) |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `goals` open on the two pending rates | SIGNOFF FAIL: 27 checks pass, `frozen` failed on its configuration, `goals` open on the two pending rates | whole runs at 436350f |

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
side. A run of `.ci/run` on a clean clone of commit f21b416, with an empty home folder, passed in 17.8 minutes on this machine (19.0 minutes at commit 0deff66, beside the two sign-off runs of release 1.0). It needs the installed tools that `tools/README.rst` names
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
`SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`. It took 4 hours 9 minutes from a clean clone (`runs/whole_signoff.rst`).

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
