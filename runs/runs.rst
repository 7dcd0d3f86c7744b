Runs
====

One row for each layout run that decided something. Timing is at the slow corner with 5% derates and 35 ps setup
uncertainty, on placement estimates with ideal clocks. Hold, overflow and DRC need the clock tree and the router and
are not read before them. Area is the area that synthesis reports, which includes the ten macros (11,255 um2). From
run 14 on, hold is the worst at either corner and the timing of routed runs is the router's own after extraction. The
records behind the rows are ``placement_trial.rst`` (runs 1 to 11), ``power_grid_pitch.rst``, ``synthesis.rst``,
``first_full_pass.rst`` (runs 14 to 17), ``placement_repair.rst`` (runs 18 and 19), ``rate_changes.rst`` (runs 20 and 21)
``test_mode_slew.rst`` (runs 22 and 23), ``port_buffers.rst`` (runs 24 and 25), ``tail_reset.rst`` (run 26) and ``eco.rst`` (runs 27 and 29, the revisions of runs 26 and 28 after the jitter and aging review, whose hold uses 10 ps of uncertainty, run 30, run 29's revision with the clock wiring held, and the revision of the present sources with the transition mended after the route); ``pass_column.rst`` (runs 36 to 42, the layout of the mends of the orphan visit and the write-back buffer); ``whole_signoff.rst`` holds the whole sign-off runs on runs 22, 25, 28, 29, 34, 35 and 43 to 46. Run 28 is the base of release 1.0 and run 29 its revision, both made by ``make signoff`` from a clean clone of commit 436350f. From run 22 on, the routed timing is extracted with the kit's via resistances. From run 19 on, the placed
figure is the one after the setup repair that placement now makes; the figure before it is in the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist (cells)
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - 162,598
     - detailed placement
     - -1,455.1
     - -10,922
     - not read
     - not read
     - not read
     - 33,065
   * - 5
     - 152,553
     - detailed placement
     - -1,400.8
     - -5,357
     - not read
     - not read
     - not read
     - 32,098
   * - 9
     - 170,375, test clock mux as kit cells
     - detailed placement
     - -214.1
     - -109
     - not read
     - not read
     - not read
     - 34,535
   * - 11
     - 170,629 (commit 53aaeb9)
     - detailed placement
     - -155.5
     - -33
     - not read
     - 568 edges over the reduced capacity in a trial global route, all with free tracks
     - not read
     - 34,548
   * - 12
     - 155,435 (commit 3199b0b, clean checkout, ``make ci``)
     - detailed placement
     - -174.9
     - -62.9
     - not read
     - not read
     - not read
     - 32,705

   * - 13
     - 155,568 (commit 357c289, clean checkout, ``.ci/run``)
     - detailed placement
     - -205.6
     - -249.3
     - not read
     - not read
     - not read
     - 32,669

   * - 14
     - 155,568 (commit fc0a5a4)
     - GDS; sign-off run stopped after the grid check
     - -205.6 placed; +21.3 routed
     - -249.3 placed; 0 routed
     - +9.1 ps (FF)
     - none
     - 0
     - 32,669
   * - 15
     - 133,032, clock gates inferred (RTL of fc0a5a4)
     - GDS
     - -143.9 placed; +19.4 routed
     - -4.8 placed; 0 routed
     - +9.5 ps (FF)
     - none
     - 0
     - 31,456
   * - 16
     - 133,032 (commit 57dd991, clean worktree)
     - GDS; full sign-off run stopped with DRC at 41 of 114 windows
     - -82.2 placed; +30.9 routed
     - -4.8 placed; 0 routed
     - +7.9 ps (FF)
     - none
     - 0
     - 31,456
   * - 17
     - 131,362 (commit 01c8897, clean worktree)
     - GDS; sign-off in three parts
     - -78.0 placed; +16.8 routed
     - -6.5 placed; 0 routed
     - +7.6 ps (FF)
     - none
     - 0
     - 31,412
   * - 18
     - 131,352 (commit 6608bd5, clean worktree)
     - GDS; the whole sign-off command in one run
     - -78.0 placed; +16.8 routed
     - -6.5 placed; 0 routed
     - +7.6 ps (FF)
     - none
     - 0
     - 31,412
   * - 19
     - 131,352 (the netlist of run 18)
     - GDS
     - +30.3 placed (-76.2 before its repair); +24.3 routed
     - 0 placed; 0 routed
     - +9.3 ps (FF)
     - none
     - 0
     - 31,412
   * - 20
     - 135,607 (commit a28f832, first two rate changes)
     - GDS
     - +31.9 placed (-112.8 before its repair); +39.7 routed
     - 0 placed; 0 routed
     - +9.1 ps (FF)
     - none
     - 0
     - 31,931
   * - 21
     - 136,808 (commit a255ed4, all three rate changes)
     - GDS
     - +35.2 placed (-73.8 before its repair); +34.3 routed
     - 0 placed; 0 routed
     - +6.9 ps (FF)
     - none
     - 0
     - 31,989
   * - 22
     - 136,808 (the netlist of run 21; flow of commit 120dde5)
     - GDS, from run 21's database before global routing
     - +35.2 placed (run 21's placement); +16.3 routed
     - 0 placed; 0 routed
     - +2.9 ps (FF)
     - none
     - 0
     - 31,989
   * - 23
     - 136,808 (the netlist of run 21; a scratch copy of the flow with port buffers, not kept)
     - GDS
     - +30.0 placed (-79.7 before its repair); +25.0 routed
     - 0 placed; 0 routed
     - +8.2 ps (FF)
     - none
     - 0
     - 31,989
   * - 24
     - 136,808 (the netlist of run 21; flow of commit 5cc616e, buffers at the ports; not kept, output ports moved off their nets)
     - GDS
     - +33.8 placed (-79.0 before its repair); +31.7 routed
     - 0 placed; 0 routed
     - +7.8 ps (FF)
     - none
     - 0
     - 31,989
   * - 25
     - 136,808 (the netlist of run 21; flow of commit 1abda1a)
     - GDS
     - +34.7 placed (-78.8 before its repair); +13.3 routed
     - 0 placed; 0 routed
     - +7.5 ps (FF)
     - none
     - 0
     - 31,989
   * - 26
     - 138,279 (commit b9b230c, list tails reset; flow of commit 1abda1a)
     - GDS
     - -13.7 placed (-145.2 before its repair); +45.0 routed
     - -0.014 placed; 0 routed
     - +8.2 ps (FF)
     - none
     - 0
     - 32,121
   * - 27
     - 138,279 (run 26's layout with 1,645 cells added and 33 resized)
     - GDS, as a revision of run 26's routed database
     - +44.0 routed
     - 0 routed
     - +7.0 ps (FF), with 10 ps of uncertainty
     - none
     - 0
     - 32,121
   * - 28
     - 138,719 (commit 436350f: RTL of db9e718, flow of 9ac8a9d on the fixed outline)
     - GDS
     - -77.9 placed before its repair, +32.7 after it; +18.1 routed
     - -7.8 placed before its repair; 0 routed
     - +9.7 ps (FF)
     - none
     - 0
     - 32,158
   * - 29
     - 138,719 (run 28's layout with 1,398 cells added and 29 resized)
     - GDS, as a revision of run 28's routed database
     - +17.9 routed
     - 0 routed
     - +5.8 ps (FF, shift mode), with 10 ps of uncertainty
     - none
     - 0
     - 32,158
   * - 31
     - 137,222 (commit a116ffb: the repaired RTL, flow of 9ac8a9d)
     - GDS
     - -126.4 placed before its repair, +91.4 after it; +36.5 routed
     - 0 routed
     - +5.7 ps (FF)
     - none
     - 0
     - 27,336 of standard cells (189,195 cells, 67.07% of the core less macros and halos)
   * - 32
     - 137,222 (run 31's layout, revision stages of a116ffb)
     - GDS, as a revision of run 31's routed database
     - +36.5 routed
     - 0 routed
     - +8.4 ps (FF), with 10 ps of uncertainty
     - none
     - 0; 11 pins over the 90 ps transition limit
     - 1,339 cells added or resized
   * - 33
     - 137,222 (run 32 with the reslew stage, commit 20c7167)
     - GDS, as a revision of run 31's routed database
     - +36.5 routed
     - 0 routed
     - +8.4 ps (FF), with 10 ps of uncertainty
     - none
     - 0
     - 1,350 cells added or resized
   * - 34
     - 137,222 (commit 93913fb: the inputs of runs 31 and 33, from a clean clone)
     - GDS; whole sign-off SIGNOFF OPEN on the two pending rates
     - +36.5 routed
     - 0 routed
     - +5.9 ps (FF, sign-off)
     - none
     - 0
     - 27,335 of standard cells (189,195 cells, 67.07%)
   * - 35
     - 137,222 (revision of run 34, commit 93913fb)
     - GDS, as a revision of run 34; whole sign-off SIGNOFF OPEN on the two pending rates
     - +36.5 routed
     - 0 routed
     - +7.9 ps (FF, sign-off), with 10 ps of uncertainty
     - none
     - 0
     - 1,350 cells added or resized

Run 12 is the continuous-integration flow on a clean checkout. Its core is 190.35 x 304.56 um at 51.6% utilization
over the core less macros and halos, and 1,793 endpoints miss. The worst lie on the serve engine's selection
(``u_serve.cur``, -175 ps) and on the write-back buffer's data (``u_flow_store.entry_data``, fed from
``u_dequeue.z_flow``, -175 ps). Both are RTL work: the selection reads per-wheel flags and list links of the current
wheel through wide multiplexers before the port arbitration, and the buffer's write data merges the dequeue's modify
result in the same cycle. The placement target is -59 ps.

Run 13 is the same flow after the back-to-back visits took the pipeline model's rules 13 to 15. Its core is the same
size at 51.5% utilization, and 3,765 endpoints miss. The worst now lie on the ring-link bits of the write-back buffer's
data (``u_flow_store.entry_data[*][53]``, -206 ps), whose merge at the dequeue's modify stage gained the orphan test by
entry age. The static drop estimate at default activity read 2.7% on VDD and 2.3% on VSS.
   * - 36
     - 142,755 (the mends of the lone flow beside an orphan visit and of the write-back buffer, flow of release 1.0)
     - GDS; 489 pins over the 120 ps transition limit; the revision's route left 2,539 router violations
     - +12.2 routed
     - 0 routed
     - +8.5 ps (FF)
     - none
     - 0
     - not read
   * - 37
     - 142,755 (run 36 with rounds of slew repair and rerouting after global routing, dropped)
     - GDS; 445 pins over 120 ps
     - 0.0 routed
     - 0 routed
     - not read
     - none
     - 0
     - not read
   * - 38
     - 142,755 (port buffers in the pass-through fences)
     - GDS; 21 pins over 120 ps
     - +19.6 routed
     - 0 routed
     - +9.6 ps (FF)
     - none
     - 0
     - not read
   * - 39
     - 142,755 (pass-through columns at 36% density, 4.21 um)
     - GDS; no pin over 120 ps; its revision (run 40) stopped in the reslew stage with 10 pins over 90 ps
     - +16.3 routed
     - 0 routed
     - +9.3 ps (FF)
     - none
     - 0
     - not read
   * - 41
     - 142,755 (pass-through columns at 30% density, 5.02 um, commit 122c320)
     - GDS; no pin over 120 ps
     - +34.7 routed
     - 0 routed
     - +9.7 ps (FF)
     - none
     - 0
     - not read
   * - 42
     - 142,755 (revision of run 41, commit 122c320)
     - GDS, as a revision of run 41; no pin over 84 ps
     - +33.5 routed
     - 0 routed
     - +8.2 ps (FF), with 10 ps of uncertainty
     - none
     - 0
     - 1,600 cells added or resized
   * - 43
     - 142,755 (commit 122c320: the inputs of runs 41 and 42, from a clean clone)
     - GDS, the same DEF as run 41; whole sign-off SIGNOFF OPEN on the two pending rates
     - +34.7 routed
     - 0 routed
     - +7.0 ps (FF, sign-off)
     - none
     - 0
     - not read
   * - 44
     - 142,755 (revision of run 43, commit 122c320)
     - GDS, the same DEF as run 42; whole sign-off run without a verdict (audit, ir and routing not ended)
     - +33.5 routed
     - 0 routed
     - +7.8 ps (FF, sign-off), with 10 ps of uncertainty
     - none
     - 0
     - 1,600 cells added or resized
   * - 45
     - 142,755 (commit 0255da0: the RTL, constraints and flow of runs 41 to 44, from a clean clone)
     - GDS, router timing and own-check figures equal to run 41's; whole sign-off SIGNOFF OPEN on the two pending rates
     - +34.7 routed
     - 0 routed
     - +7.0 ps (FF, sign-off)
     - none
     - 0
     - not read
   * - 46
     - 142,755 (revision of run 45, commit 0255da0)
     - GDS, router timing and own-check figures equal to run 42's; whole sign-off SIGNOFF OPEN on the two pending rates
     - +33.5 routed
     - 0 routed
     - +7.8 ps (FF, sign-off), with 10 ps of uncertainty
     - none
     - 0
     - 1,600 cells added or resized
