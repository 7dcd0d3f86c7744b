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
and the project's own checks of both layouts, in @TIME@ (`runs/whole_signoff.rst`). The verdicts:

- base, `signoff run signoff/qm.toml`: @BASEVERDICT@
- revision, `signoff run signoff/qm_eco.toml`: @ECOVERDICT@

The design is **not signed off**. In both runs the only open items are the goals on the pending list
(`signoff/pending`): the workload's dequeue rate, 498 against 500 per 1,000 cycles, and the rate of one port alone on
eight rate slots, 365 against 500. Both are losses of the serve engine's decision slots that the specification's
section Rates derives. Three different changes aimed at the first have been made and measured, and none reaches 500 at
every seed (`runs/rate_changes.rst`, `runs/rate_backlog.rst`, `runs/rate_leave_record.rst`); a change aimed at the
second reached 500 but was left out after its review found a critical case (`runs/round_read_ahead.rst`). The one_macro
bench run also misses its own bar of 490 at some seeds of 1 to 24 (`make bench-seeds`, listed as `bench_seeds`).

`runs/signoff.csv` holds the figures that `--record` wrote in these two runs. Later commits change documents and run
records only, unless the list of changes after the release below says otherwise.

@AFTER@

Targets
-------

Base is layout run 28, revision is run 29; both from commit 436350f (RTL of commit db9e718, flow of commit 9ac8a9d,
revision stages of the merged ECO scripts). Figures are the sign-off command's unless the last column names another
source.

| Target | Specification | Base (run 28) | Revision (run 29) | Source |
|---|---|---|---|---|
@TABLE@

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
