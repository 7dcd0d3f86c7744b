Lone flow beside an orphan visit
================================

Two flows a and b of one wheel emptied while several visits of the wheel were in flight, and b then stayed linked with
no cell and no visit to come, so every ``FLOW_WHEEL`` write to b was refused with error 4 until b's next cell. The
Interface document requires a drained flow to leave its ring once it is the only one left. The directed run ``make
bench-orphan_ring`` (``+test=orphan_ring +seed=12``) failed at 84 of its 504 points on the RTL of commit 855fd86, at
every seed from 1 to 24.

Cause
-----

The visit that serves b's last cell finds a empty behind it and takes it out of the ring by a leave, so b is left as a
ring of one. The visit would give the ring up, but a later visit of the wheel is in flight, and the serve engine keeps
the ring for it, because a visit in flight may splice a pending chain into the flow given up. That later visit was
issued two or four cycles behind, before the leave was made, and took its flow from the serving visit's history entry,
which still named a. At its modify stage a has been taken out, so it is an orphan. It serves and writes nothing and
its flow is not its own successor, so none of the give-up terms can fire, and no visit of the wheel follows.

Fix
---

The visit whose leave leaves its flow alone in the ring now gives the ring up also when the only other visit of the
wheel in flight is two or four cycles behind it (commit 6e58746). Only such a visit takes this visit's history entry
before its correction, so it is always an orphan of the leave, and the entry carries the leave flag, which keeps it
from a splice. It also has no resume flow, since a leave is made only with none held. A visit six or more cycles
behind takes the corrected entry, finds b itself and gives the ring up as the last visit in flight, as before. Joins
landing in the modify cycle keep the ring as before, and restart joins are held off while any visit of the wheel is in
flight, so the orphan's wheel-status write meets a wheel that the next visit starts afresh from its pending chain.

The other shape, letting the orphan give the ring up, was not taken. The orphan reads only a's word. To know that the
ring is one of one it would need the flow of the visit that made the leave, which means wider history entries and
another compare in the modify stage. The chosen term uses the six wheel compares that the in-flight check already
makes and ``dm_leave``, which is formed before ``dm_next``, so the dissolve path gets no deeper. Synthesis and timing
were not run on the change.

The pipeline model has the new rule as ``DISSOLVE_BESIDE_ORPHAN``, written as "every later visit in flight took the
leaving flow from the history", and asserts at every leave with a later visit in flight that this holds exactly when
the only later visit is two or four cycles behind, as the RTL finds it. The new run ``pipeline_give_up_one_wheel``
(two flows on one wheel, three cells, the RTL's guards, the give-up check) passes, and with the rule removed it stops
on the give-up check (``orphan_keeps_ring``), which before was a counterexample of the design itself. The
``restart_keeps_flow`` counterexample needed a flow left linked alone on a quiet wheel at two flows on one wheel, and
now runs at three flows on one wheel. ``make model`` passes its seven runs in 6 min 30 s and ``make model-faults``
gives all 23 counterexamples in 6 min 50 s (commit 2dd1e3c, rumur 2025.02.02).

The ring run's move off a quiet wheel required at least one drained flow to refuse the write. With the fix the visits
in flight take all three drained flows out at seeds 11 and 15, so the check now fails only when exactly one flow is
left linked, an empty ring of one that should have been given up (commit d836808).

Report lines
------------

.. code-block:: text

   before, seed 12, 0 busy ports, 4 credits:
     orphan sweep: FLOW_WHEEL write of flow 422 refused, of flow 166 taken, 40 cycles after the last cell
       (4 credits, parity 1, cells accepted at a0 a2 b16, credits from 6, served at a23 a25 b35)
     orphan sweep: 0 busy ports, 4 credits, parity 1, b at -6 to 16 but 0 and 2: ======........====..b
     BENCH FAIL orphan_ring: orphan sweep: 84 points left a flow linked after its last cell
   after:
     orphan sweep: 0 busy ports, 4 credits, parity 1, b at -6 to 16 but 0 and 2: ======........====...
     BENCH PASS

A dot is a point where both writes were taken, ``=`` one where both were refused (a ring of two empty flows, which
keeps both linked), and ``a`` or ``b`` the flow refused alone. The point above is the deterministic case of the fault:
cells of a at edges 0 and 2 and of b at edge 16, four credit pulses from edge 6, commands at edges 23, 25 and 35.

Figures
-------

Verilator 5.046, ``FLOWS`` = 1,024. Before is the RTL and bench of commit 855fd86, after the RTL of commit 6e58746
with the bench of commit d836808.

==============================================  ================================  ================================
Run                                             Before                            After
==============================================  ================================  ================================
orphan_ring, seeds 1 to 24                      fails, 84 of 504 points           passes, 0 of 504
orphan_ring, ``FLOWS`` = 2,048, seeds 1 to 8    not run                           passes, 0 of 504
orphan_ring, ``FLOWS`` = 768                    not run                           passes at seeds 1, 2, 5, 8, 12
make bench, the twelve runs at their seeds      pass                              pass
ring, quiet wheel, drained flows refused        2 of 4 (1 of 3 at seeds 11, 15)   2 of 4 (0 of 3 at 11, 15; 3 of 5
                                                                                  at 18), seeds 1 to 24
workload dequeues, seeds 1 to 24                496 to 499, median 498            496 to 499, median 498, every
                                                                                  seed the same
one_macro stride dequeues, seeds 1 to 24        486 to 493, median 490            484 to 494, median 491
one_macro seeds below the bar of 490            1, 7, 8, 9, 11, 13, 14, 16, 18,   2, 5, 7, 11, 13, 18, 23
                                                22
one_macro, one memory, seeds 1 to 24            373 to 400                        382 to 404
one_macro, one memory, seed 4, enq. and deq.    400 and 400                       391 and 390
``make bench-seeds``, seeds 1 to 24             10 of 288 runs fail, all          7 of 288 fail, all one_macro
                                                one_macro
==============================================  ================================  ================================

The runs at 768 and 2,048 flows use the bench variant of the run record of the rates over ``FLOWS``
(``tests/cases/bench/flows.sed``), built with ``-GFLOWS=``. At 768 flows the run draws flow b as 256, 512 or 768 above
a, and at seeds 3, 4, 6, 7, 9, 10 and 11 it draws 768 above, a flow the block does not have, so the write to b at the
first point is answered with error 3 and the run stops there. At its bench seed 4 one_macro reads 493 stride dequeues
before and after. The workload run reads the same figure at every seed, and the one_macro stride phase, which comes
first in its run, moves by -5 to +5 per seed. ``orphan_ring`` takes 1.5 s of Verilator time (504 points).

The ring run's check of a lone flow was seen to fail on a scratch copy of ``qm_serve.sv`` whose dissolve is held at 0,
built outside the repository with the bench of commit d836808. The copy fails the quiet-wheel phase at every seed from
1 to 40 that reaches it, at seeds 6 and 33 on the new check and at the others on the bound of n + 1 cells. Seeds 10,
11, 27 and 28 fail earlier, on a flow kept on its wheel.

.. code-block:: text

   seed 6: BENCH FAIL ring: drained flow 710 alone on quiet wheel 198 refused a FLOW_WHEEL write
   seed 8: BENCH FAIL ring: FLOW_WHEEL write of drained flow 136 on quiet wheel 136 refused after 2 of its own cells

Not checked
-----------

- ``orphan_ring`` stays outside the sign-off bench. Its list holds twelve runs, the most that the sign-off command
  takes, so the run is not in ``BENCH_RUNS`` and not in ``make bench-seeds``.
- At ``FLOWS`` = 768 and 2,048 only the RTL with the fix was run, and at 768 only the five seeds whose flows exist.
- Synthesis, layout and the sign-off command's coverage, mutants and gate-level checks were not run on the change.
- The four-state simulator was not run.
- The Interface document, section Registers, keeps a drained flow linked until the flow before it is served while it
  is still empty. The design also takes such a flow out at a pass, as before this change, so at seeds 11 and 15 of the
  ring run no drained flow of the quiet wheel stays linked. The ring run's check follows the design there.
- The bench cases ``orphan_keeps_ring`` and ``restart_keeps_flow`` in ``tests/cases/murphi`` still describe the traces
  of the model before commit 2dd1e3c.
