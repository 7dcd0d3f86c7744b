Rates over FLOWS
================

The specification's section Rates derived the rate of single-cell flows spread over the memories as 500 less the
passes, with no figure, and derived no loss at 768 flows. The bench variant of commit 3d4f3ed
(``tests/cases/bench/flows.sed`` and ``all_flows.svh``) builds the bench with ``FLOWS`` passed to the design and
measures two loads on flows drawn over all flows. The RTL is that of commit 3526054, which the variant's commit does
not change. Every wheel keeps its default (weight 1), every port has 32 credits, and the egress and the buffer reader
give credits and pointers back in the cycle after the command. In the single-cell load one descriptor is offered every
cycle, each for a flow drawn uniformly from the flows that hold no cell. In the backlog load 128 draws over all flows
are each kept at 16 cells. Each window is 8,000 cycles (4,000 slots) after 2,000 of warm-up. The run also counts, in
the window, the slots without a visit, the visits without a command (passes) and the cycles in which the flow-state
write-back buffer holds more than eight entries (``fs_room`` low), from signals of the design.

The runs were made in Verilator 5.046, one build per value:

::

    make build/bench/cells.sv
    mkdir -p build/flows
    sed -f tests/cases/bench/flows.sed tb/qm_tb.sv > build/flows/qm_tb.sv
    for flows in 768 1024 2048; do
      verilator --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module qm_tb \
        -GFLOWS=$flows -Itb -Itests/cases/bench -Imacros -Mdir build/flows/obj$flows tb/qm_model.sv \
        build/flows/qm_tb.sv $(ls rtl/*.sv | sort) $(ls macros/*.sv | sort) build/bench/cells.sv
      for seed in 1 2 3 4 5 6 7 8; do
        build/flows/obj$flows/Vqm_tb +test=all_flows +seed=$seed +period_ns=1.176 > build/flows/all_flows.$flows.$seed.log
      done
    done

Every run ends with ``BENCH PASS``. The lines of seed 2 at 768 flows, the lowest backlog figure:

::

    FIGURE all_flows_single_enqueue_per_kcycle 495.6
    FIGURE all_flows_single_dequeue_per_kcycle 484.6
    FIGURE all_flows_single_buffer_full_cycles 58
    FIGURE all_flows_single_slots_without_visit 35
    FIGURE all_flows_single_passes 88
    FIGURE backlog_flows 117
    FIGURE backlog_enqueue_per_kcycle 485.7
    FIGURE backlog_dequeue_per_kcycle 485.7
    FIGURE backlog_buffer_full_cycles 210
    FIGURE backlog_slots_without_visit 113
    FIGURE backlog_passes 1

Results
-------

Lowest to highest over seeds 1 to 8, rates per 1,000 cycles and counts per window.

================================  ===============  ===============  ===============
Figure                            768              1,024            2,048
================================  ===============  ===============  ===============
Single-cell enqueues              494.1 to 497.2   499.5 to 500.0   500.0
Single-cell dequeues              482.5 to 487.2   473.2 to 485.5   443.8 to 461.8
Single-cell passes                71 to 99         115 to 211       305 to 450
Single-cell slots without visit   22 to 47         0 to 4           0
Single-cell buffer-full cycles    37 to 79         0 to 7           0
Backlog distinct flows            113 to 125       117 to 123       121 to 126
Backlog enqueues                  485.7 to 499.8   498.7 to 500.0   500.0
Backlog dequeues                  485.7 to 496.2   494.0 to 499.8   493.8 to 498.8
Backlog passes                    1 to 57          0 to 48          9 to 48
Backlog slots without visit       1 to 113         0 to 10          0
Backlog buffer-full cycles        2 to 210         0 to 20          0
================================  ===============  ===============  ===============

The single-cell dequeues fall short of 500 by the passes, which rise with ``FLOWS``, and at 768 flows also by slots
without a visit. The enqueues fall short only where the write-back buffer holds them back. With three memories at 768
flows that happens at every seed, and the backlog's worst seed (2) lost 210 cycles to it and had 113 slots without a visit. At 1,024
it happened at seed 8 of the backlog (20 cycles, 498.7 enqueues) and in a few cycles of the single-cell load.

Not checked: seeds beyond 8, a backlog of exactly 128 distinct flows (the draws repeat), flows numbered other than
uniformly, and any netlist. The variant has no bar and is not part of ``make bench``.

These figures are those of the RTL before the write-back buffer was deepened and its drains retried (commit
296707a). The run record of the write-back buffer gives the figures of the present RTL, with the enqueues at 500.0
at every value.
