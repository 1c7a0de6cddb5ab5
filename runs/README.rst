Runs
====

Each row is one run of a level's flow or of the sign-off command that
decided something. Slack is at the slow corner for setup and the fast corner
for hold, in ps, from the flow's own report unless the stage says sign-off.
Overflow is the global router's total, or the share of its cells over
capacity where the run reported that. Area is the standard-cell area in um2
(SRAMs and partitions excluded). Records of the runs that changed the design
are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - design at
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - slice-1
     - ``fdebc1d``
     - ``fhs_slice``
     - detailed route
     - +35.0
     - 0
     - +7.7
     - 3.0% of cells
     - 0
     - 971 (synthesis)
   * - gather-1
     - ``fdebc1d``
     - ``fhs_gather``
     - detailed route
     - -14.1
     - -14.1
     - +5.7
     - 23.9% of cells
     - 0
     - 5,609 (synthesis)
   * - top-p1
     - ``fdebc1d``, first-size abstracts
     - ``fhs_top``
     - global route
     - +72
     - 0
     -
     - 109,847
     -
     - about 5,600
   * - top-p2
     - ``fdebc1d``, partition abstracts
     - ``fhs_top``
     - global route
     - +60.6
     - 0
     -
     - 114,129
     -
     - 5,900
   * - top-p3
     - ``e66e79f``, 24 um M6 strip
     - ``fhs_top``
     - clock tree, global route
     - -133.7
     - -676
     - 0 left
     - 15,809
     -
     - 6,121
   * - slice-so1
     - ``fdebc1d`` and the final stage
     - ``fhs_slice``
     - sign-off, whole
     - +46
     - 0
     - +8
     -
     - 0
     - 1,447
   * - gather-so1
     - ``c0a369c``
     - ``fhs_gather``
     - sign-off, whole
     - +32
     - 0
     - +4.5
     - 8.9% of cells
     - 0
     - 7,225
   * - slice-2
     - ``d5945e8``
     - ``fhs_slice``
     - final
     - +56.6
     - 0
     - +5.1
     - 3.6% of cells
     - 0
     - 1,447
   * - gather-2
     - ``d5945e8``
     - ``fhs_gather``
     - final
     - -3.4
     - -4.6
     - +6.2
     - 8.9% of cells
     - 0
     - 7,225
   * - slice-so2
     - ``1c27e1a``
     - ``fhs_slice``
     - sign-off, whole, recorded
     - +57.6
     - 0
     - +3.5
     -
     - 0
     - 1,475
   * - gather-so2
     - ``1c27e1a``
     - ``fhs_gather``
     - sign-off, whole, recorded
     - +32.3
     - 0
     - +4.5
     -
     - 0
     - 7,225
   * - top-4
     - ``1c27e1a``
     - ``fhs_top``
     - final (flow), one corner a session
     - +5.0
     - 0
     - +2.2
     - 0
     - 0
     - 5,673
   * - top-so1
     - ``b0e3334`` configuration on the ``1c27e1a`` layout
     - ``fhs_top``
     - sign-off, whole
     - +13.8
     - 0
     - +2.9
     - 0
     - 0
     - 5,673
   * - gather-3
     - ``588171b``
     - ``fhs_gather``
     - final, report as before
     - -3.4
     - -4.6
     - +6.2
     -
     - 0
     - 7,225
   * - gather-so3
     - ``588171b``, gather-3's layout
     - ``fhs_gather``
     - sign-off, slack only
     - +32.3
     - 0
     - +4.5
     -
     -
     - 7,225
   * - top-5
     - ``588171b``
     - ``fhs_top``
     - final, report as before
     - +10.3
     - 0
     - -2.2
     - 0
     - 0
     - 5,673
   * - top-5r
     - top-5's layout, final timing in OpenROAD
     - ``fhs_top``
     - final report
     - +13.8
     - 0
     - +2.9
     - 0
     - 0
     - 5,673
   * - top-so2
     - ``588171b``, top-5's layout
     - ``fhs_top``
     - sign-off, slack only
     - +13.8
     - 0
     - +2.9
     -
     -
     - 5,673
   * - slice-3
     - ``588171b``, final timing in OpenROAD
     - ``fhs_slice``
     - final
     - +57.6
     - 0
     - +3.5
     - 3.1% of the die
     - 0
     - 1,475
   * - slice-so3
     - slice-3's layout
     - ``fhs_slice``
     - sign-off, slack only
     - +57.6
     - 0
     - +3.5
     -
     -
     - 1,475
   * - gather-4
     - outline from gather's area, final timing in OpenROAD
     - ``fhs_gather``
     - final
     - +19.3
     - 0
     - +6.2
     - 2.8% of the die
     - 0
     - 7,194
   * - gather-so4
     - gather-4's layout
     - ``fhs_gather``
     - sign-off, slack only
     - +19.3
     - 0
     - +6.2
     -
     -
     - 7,194
   * - top-6
     - gather-4's views, final timing in OpenROAD
     - ``fhs_top``
     - final
     - +21.7
     - 0
     - -4.4 (TNS -21.1)
     - 0
     - 0
     - 5,615
   * - top-so3
     - top-6's layout
     - ``fhs_top``
     - sign-off, slack only
     - +21.7
     - 0
     - -4.4
     -
     -
     - 5,615
   * - top-hm30
     - top-6 with ``HOLD_SLACK_MARGIN = 30``, a trial
     - ``fhs_top``
     - final
     - +2.9
     - 0
     - -3.9
     - 0
     - 0
     - 6,202
   * - slice-4
     - ``c945bc1``, full-function RTL
     - ``fhs_slice``
     - final
     - +12.9
     - 0
     - +2.6
     - 0
     - 0
     - 2,377
   * - slice-so4
     - slice-4, layout and timing checks
     - ``fhs_slice``
     - sign-off, 20 checks
     - +22.2
     - 0
     - +1.9
     -
     - 0
     - 2,377
   * - slice-5
     - ``302d251``, hold margin 12 ps
     - ``fhs_slice``
     - final
     - +17.1
     - 0
     - +9.4
     - 0
     - 0
     - 2,410
   * - slice-so5
     - slice-5
     - ``fhs_slice``
     - sign-off, whole, recorded
     - +22.0
     - 0
     - +8.9
     -
     - 0
     - 2,410
   * - gather-5
     - ``a3fa4a4``, 62% outline
     - ``fhs_gather``
     - final
     - +19.3
     - 0
     - +6.2
     - 0
     - 0
     - 7,194
   * - gather-so5
     - gather-5
     - ``fhs_gather``
     - sign-off, whole, recorded
     - +19.3
     - 0
     - +6.2
     -
     - 0
     - 7,194
   * - top-7
     - ``c945bc1`` with slice-4
     - ``fhs_top``
     - final
     - -12.8
     - -24.8
     - -2.7
     - 0
     - 0
     - 5,549
   * - top-8
     - ``d94d09d`` grid, spine and spares, before the hold step
     - ``fhs_top``
     - final
     - +4.8
     - 0
     - -14.5
     - 0
     - 0
     - 5,620
   * - top-9
     - ``d94d09d``, hold repaired at global route
     - ``fhs_top``
     - final
     - +1.5
     - 0
     - +3.8
     - 0
     - 0
     - 5,648
   * - slice-6
     - ``f032101``, 130.16 x 104.22 um
     - ``fhs_slice``
     - final
     - +31.5
     - 0
     - +10.6
     - 0
     - 0
     - 2,362
   * - slice-so6
     - slice-6
     - ``fhs_slice``
     - sign-off, whole (withdrawn)
     - +31.5
     - 0
     - +10.6
     -
     - 0
     - 2,362
   * - top-10
     - ``f032101`` with slice-6
     - ``fhs_top``
     - detailed route, failed
     -
     -
     -
     - 9,575
     - unrouted nets
     -
   * - so-lvs9
     - top-9
     - ``fhs_top``
     - sign-off, LVS only
     -
     -
     -
     -
     - 6 shorts
     -
   * - ir-a, ir-b
     - top-9, bump columns on and off the centre lines
     - ``fhs_top``
     - sign-off, drop only
     -
     -
     -
     -
     -
     -
   * - top-11
     - trial on ``6a44232``: abstracts, bumps, spare sites, budgets
     - ``fhs_top``
     - detailed route, stopped
     -
     -
     -
     - 29,488
     - 610 at pass 12
     -
   * - top-12
     - top-11 with delay cells for hold
     - ``fhs_top``
     - detailed route, stopped
     -
     -
     -
     - 8,418
     - 85,364 at pass 4
     -
   * - top-13
     - abstracts and bumps, budgets at global route only
     - ``fhs_top``
     - global route, stopped
     -
     -
     - -43.4
     - 15,551
     -
     -
   * - top-14
     - ``74eda5d``
     - ``fhs_top``
     - final
     - -1.9
     - -1.9
     - +6.8
     - 0
     - 0
     -
   * - top-16
     - top-14 with the timing ECO at 20 ps
     - ``fhs_top``
     - final
     - +3.3
     - 0
     - +6.7
     - 0
     - 0
     -
   * - top-17
     - ``0ec8532``
     - ``fhs_top``
     - final
     - +3.3
     - 0
     - +6.6
     - 0
     - 0
     - 5,639
   * - slice-so7
     - slice-5 at ``6a44232``
     - ``fhs_slice``
     - sign-off, whole
     - +22.0
     - 0
     - +8.9
     -
     - 0
     - 2,410
   * - gather-so6
     - gather-5 at ``6a44232``
     - ``fhs_gather``
     - sign-off, whole
     - +19.3
     - 0
     - +6.2
     -
     - 0
     - 7,194
   * - top-so5
     - top-17
     - ``fhs_top``
     - sign-off, whole
     - +3.3
     - 0
     - +6.6
     -
     - 2,233 router markers
     - 5,639
   * - top-18
     - ``f6852d0``
     - ``fhs_top``
     - final
     - +7.5
     - 0
     - +4.9
     - 0
     - 0
     - 5,640
   * - so-top18-routing, so-top18-lvs
     - top-18
     - ``fhs_top``
     - sign-off, routing and LVS only
     -
     -
     -
     -
     - 0 router markers, LVS passes
     - 5,640
   * - grant
     - top-18, priority free in the repair after the tree
     - ``fhs_top``
     - detailed route, stopped
     -
     -
     -
     - 2,738 after hold repair at global route (2,760 buffers)
     - 41,883 at iteration 2
     -
   * - scanhead
     - top-18, chains starting on a top flop
     - ``fhs_top``
     - global route, stopped
     -
     -
     -
     - 8,289 hold buffers at global route
     -
     -
   * - spares
     - top-18, spare groups beside gather
     - ``fhs_top``
     - global route, stopped
     -
     -
     -
     - 4,397 hold buffers at global route
     -
     -
   * - top-19
     - ``9233fba``
     - ``fhs_top``
     - final
     - +8.9
     - 0
     - +5.3
     - 0
     - 0
     - 5,641
   * - gather-a1-so1
     - gather A1 at ``34ca203``
     - ``fhs_gather``
     - sign-off, whole, stopped after the drop check
     - sign-off slack passes
     -
     -
     -
     - electrical: one slew of 364 ps (at most 320)
     -
   * - top-so6
     - top-19
     - ``fhs_top``
     - sign-off, whole
     - +8.9
     - 0
     - +5.3
     -
     - 0 (SIGNOFF PASS)
     - 5,641
   * - gather-a1-so2
     - gather A1 at ``e9f7281`` on gather-5
     - ``fhs_gather``
     - sign-off, whole (A1)
     - +19.8
     - 0
     - +6.2
     -
     - 0 (SIGNOFF PASS)
     - 7,194
   * - top-a1-so1
     - top A1 at ``4243ed1`` on top-19
     - ``fhs_top``
     - sign-off, whole (A1)
     - +8.9
     - 0
     - +5.3
     -
     - 0; fails electrical (slew 433 ps), drop (stale sources); frozen and goals listed
     - 5,641
   * - ta1-ir
     - top A1, sources from ``8b72b56``
     - ``fhs_top``
     - sign-off, drop only (A1)
     -
     -
     -
     -
     - drop passes
     -
   * - eco-top-held
     - top A1 on top-19, other wires held
     - ``fhs_top``
     - ECO route (A1)
     - +5.4
     - 0
     - +5.3
     -
     - 0; try 1 (hub group) left 21 violations, try 2 (``spare_spine_upper_0``) none
     -
   * - so-ta1-x1
     - eco-top-held
     - ``fhs_top``
     - sign-off, slack, electrical, frozen, goals (A1)
     - +5.4
     - 0
     - +5.3
     -
     - slack and electrical pass; frozen open (except list of the hub layout)
     -
   * - so-ta1-x2
     - eco-top-held, except list of its nets
     - ``fhs_top``
     - sign-off, frozen, goals, electrical (A1)
     -
     -
     -
     -
     - frozen and electrical pass; 15 nets rerouted (goal 20); bench figures not measured in a partial run
     -
   * - rel-1
     - clean clone of ``b5c6bc7``, A1 from ``21fe1d1``
     - every level, A0 and A1
     - ``make signoff`` (``runs/release_signoff.rst``)
     - +8.9 (top), +5.4 (top A1)
     - 0
     - +5.3
     -
     - 0; SIGNOFF PASS at all five configurations; own checks fail only where listed
     -
   * - rel-2
     - ``dc8c6fa`` (v1.0), clean clone, one commit from start to end
     - every level, A0 and A1
     - ``make signoff`` (``runs/release_signoff.rst``)
     - +8.9 (top), +5.4 (top A1)
     - 0
     - +5.3
     -
     - 0; SIGNOFF PASS at all five configurations with the lock compared; own checks fail only where listed
     -
   * - scan-loops
     - ``628b158`` (branch ``scan-start``), chains as loops
     - ``fhs_slice``
     - final
     - +18.2
     - 0
     - +8.0
     -
     -
     - 2,394.8
   * - scan-loops
     - ``628b158`` (branch ``scan-start``), chains as loops
     - ``fhs_gather``
     - final
     - +35.5
     - 0
     - +6.4
     -
     -
     - 7,316.2
   * - scan-loops
     - ``628b158`` (branch ``scan-start``), on the two above
     - ``fhs_top``
     - detailed route, failed (unrouted nets)
     -
     -
     - -54.7 at global route
     - 12,109 after hold repair at global route (2,092 buffers)
     - 9,872
     -
   * - scan-loops-2
     - ``36c8d6f`` (branch ``scan-start``), clock balance at global route
     - ``fhs_top``
     - detailed route, stopped
     -
     -
     - -17.7 at global route
     - 5,986 after hold repair at global route (2,982 buffers)
     -
     -
   * - draw-0
     - ``dc8c6fa``, placer's default draw
     - ``fhs_top``
     - global route
     -
     -
     - +1.3 at global route
     - 0 after hold repair at global route (1,366 buffers)
     -
     -
   * - draw-1
     - ``dc8c6fa``, placer's seed 11
     - ``fhs_top``
     - global route, stopped by the router
     -
     -
     - 
     - 26,522 after hold repair at global route (3,069 buffers)
     -
     -
   * - draw-2
     - ``dc8c6fa``, placer's seed 22
     - ``fhs_top``
     - global route
     -
     -
     - +6.7 at global route
     - 6,877 after hold repair at global route (4,896 buffers)
     -
     -
   * - xbar-0
     - ``8526e7b``'s top clock on ``dc8c6fa``, draw-0's placement
     - ``fhs_top``
     - global route
     -
     -
     - +15.6 at global route
     - 38 after hold repair at global route (1,178 buffers), cleared
     -
     -
   * - xbar-1
     - ``8526e7b``'s top clock on ``dc8c6fa``, draw-1's placement
     - ``fhs_top``
     - detailed route, stopped at 0 violations
     -
     -
     - +4.0 at global route
     - 195 after hold repair at global route (915 buffers), cleared
     -
     -
   * - xbar-2
     - ``8526e7b``'s top clock on ``dc8c6fa``, draw-2's placement
     - ``fhs_top``
     - global route
     -
     -
     - +3.3 at global route
     - 0 after hold repair at global route (1,866 buffers)
     -
     -
   * - xbar-t
     - ``8526e7b`` with scan-loops' partitions
     - ``fhs_top``
     - detailed route, stopped at 1 to 15 violations
     -
     -
     - +1.4 at global route
     - 203 after hold repair at global route (962 buffers), cleared
     -
     -
   * - slice-so8
     - ``d29e3c0`` (branch ``cand``)
     - ``fhs_slice``
     - sign-off, SIGNOFF PASS
     - +18.2
     -
     - +8.0
     -
     - 0
     -
   * - gather-so7
     - ``d29e3c0`` (branch ``cand``)
     - ``fhs_gather``
     - sign-off, SIGNOFF PASS
     - +35.5
     -
     - +6.4
     -
     - 0
     -
   * - cand-1
     - ``fee0b56`` (branch ``cand``)
     - ``fhs_top``
     - sign-off, hold failed
     - 
     -
     - -16.0
     -
     - 0
     -
   * - cand-2
     - ``a2a0e17`` (branch ``cand``)
     - ``fhs_top``
     - sign-off, levels failed
     - +22.6
     -
     - +6.2
     -
     - 0
     -
   * - slice-so9
     - ``7c5273f`` (branch ``cand``)
     - ``fhs_slice``
     - sign-off, SIGNOFF PASS (27 checks), in its default folder
     - +18.2
     - 0
     - +8.0
     -
     - 0
     - 2,394.8
   * - gather-so8
     - ``7c5273f`` (branch ``cand``)
     - ``fhs_gather``
     - sign-off, SIGNOFF PASS (27 checks), in its default folder
     - +35.5
     - 0
     - +6.4
     -
     - 0
     - 7,316.2
   * - cand-3
     - ``c96505d`` (branch ``cand``)
     - ``fhs_top``
     - final; A1 routed, flat timing of A1 -32.8 on gather's status bit
     - +25.6 (ECO)
     -
     - -1.3 (A1 report, fast corner)
     - 1,106 hold buffers at global route
     - 0
     -
   * - gather-a1-so3
     - ``6f8b011`` (branch ``cand``)
     - ``fhs_gather_a1``
     - sign-off, failed frozen (an unchanged net in the except list) and goals (21 nets rerouted, at most 20)
     -
     -
     -
     -
     - 0
     - 7,316.2
   * - cand-4
     - ``b853b2e`` (branch ``cand``)
     - ``fhs_top``
     - final
     - +28.0
     - 0
     - -1.0
     -
     - 0
     -
   * - cand-5
     - ``b853b2e`` with the resizer's hold repair at the fast corner
     - ``fhs_top``
     - final, not kept
     - -17.2
     -
     - +12.4
     -
     - 0
     -
   * - cand-6
     - ``0555642`` (branch ``cand``)
     - ``fhs_top``
     - final; A1 routed, A1 report -4.9 on gather's status bit
     - +28.0
     - 0
     - +4.4
     -
     - 0
     -
   * - cand-6-so
     - ``0555642`` (branch ``cand``)
     - ``fhs_top``
     - sign-off; 25 checks passed, none failed, DRC and the last checks still running at this record
     - +28.0
     - 0
     - +4.4
     -
     -
     -
   * - cand-6-a1-so
     - ``0555642`` (branch ``cand``)
     - ``fhs_top_a1``
     - sign-off; failed slack (gather's status bit) and frozen (an unchanged net in the except list, taken out in ``aa5397e``)
     - -4.9
     - -4.9
     -
     -
     -
     -
   * - slice-m1
     - ``53b4f0c``
     - ``fhs_slice``
     - final; chains start beside their scan pins
     - +26.1
     - 0
     - +3.7
     - 
     - 0
     - 2,377
   * - gather-m1
     - ``53b4f0c``
     - ``fhs_gather``
     - final; mended pacing
     - +21.1
     - 0
     - +4.6
     - 
     - 0
     - 7,156
   * - slice-so10
     - ``c4517a1``
     - ``fhs_slice``
     - sign-off: SIGNOFF PASS, 27 checks, lock compared
     - +26.1
     - 0
     - +3.7
     - 
     - 0
     - 
   * - gather-so9
     - ``c4517a1``
     - ``fhs_gather``
     - sign-off: SIGNOFF PASS, 27 checks, lock compared
     - +21.1
     - 0
     - +4.6
     - 
     - 0
     - 
   * - gather-a1-so4
     - ``bc36811``
     - ``fhs_gather_a1``
     - sign-off: SIGNOFF PASS, 29 checks, lock compared
     - 
     - 
     - 
     - 
     - 0
     - 
   * - top-m1
     - ``9359d5b`` on the v1.0 RTL and partitions
     - ``fhs_top``
     - final
     - -17.9 (``scan_in[0]``)
     - -20.5
     - +10.8
     - 0
     - 0
     - 
   * - top-m2
     - ``53b4f0c`` and the merges after it
     - ``fhs_top``
     - global route, stopped
     - 
     - 
     - 
     - 34 edges
     - 
     - 
   * - top-m3
     - ``47168ae``
     - ``fhs_top``
     - global route, stopped after the hold repair
     - 
     - 
     - 
     - 28 edges
     - 
     - 
   * - top-m4
     - ``702a7da``
     - ``fhs_top``
     - detailed route, four shorts; the ECO's extraction refused them
     - 
     - 
     - 
     - 28 edges
     - 4
     - 
   * - top-t2
     - ``702a7da`` with a hold margin of 10 ps (scratch worktree)
     - ``fhs_top``
     - global route; stopped on a missing congestion report, which the router writes only where an edge is congested
     - 
     - 
     - 
     - 0 edges
     - 
     - 
   * - top-m5
     - ``069a486``
     - ``fhs_top``
     - ECO; -56.7 after the ECO's route
     - -56.7
     - 
     - 
     - 28 edges
     - 0
     - 
   * - top-m6
     - ``361a194``
     - ``fhs_top``
     - ECO, three rounds: -56.7, -7.3, -51.6
     - -51.6
     - 
     - 
     - 28 edges
     - 0
     - 
   * - top-m7
     - ``9fcb170``
     - ``fhs_top``
     - final
     - +32.7
     - 0
     - +13.1
     - 28 edges
     - 0
     - 
   * - top-so7
     - ``d891681``
     - ``fhs_top``
     - sign-off, stopped in DRC: electrical failed (two loads at 336.5 and 332.6 ps against 320 ps), every other finished check passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-m8
     - ``cdd6e8d``
     - ``fhs_top``
     - ECO; the slew round's route came back at -56.7 with eight loads over the limit
     - -56.7
     - 
     - 
     - 28 edges
     - 0
     - 
   * - top-m9
     - ``c911d18``
     - ``fhs_top``
     - ECO; no pin access for eleven resized cells with every other wire held
     - 
     - 
     - 
     - 28 edges
     - 
     - 
   * - top-m10
     - ``9c9f2ca``
     - ``fhs_top``
     - final
     - +26.8
     - 0
     - +13.0
     - 28 edges
     - 0
     - 
   * - slice-so11
     - ``fcf6963``
     - ``fhs_slice``
     - sign-off: SIGNOFF PASS, 27 checks, lock compared, after top-so8
     - +26.1
     - 0
     - +3.7
     -
     - 0
     -
   * - top-so8
     - ``9c9f2ca``
     - ``fhs_top``
     - sign-off: SIGNOFF FAIL, 28 checks pass; levels fails, since slice-so10 predates a comment-only change of ``rtl/fhs_reg_port.v`` that its bench reads
     - +26.8
     - 0
     - +13.0
     -
     - 0
     - 5,545
   * - top-so9
     - ``c821648``
     - ``fhs_top``
     - sign-off: SIGNOFF PASS, 29 checks, lock compared; layout top-m10 (DEF of the same MD5)
     - +26.8
     - 0
     - +13.0
     -
     - 0
     - 5,545
   * - top-a1-so2
     - ``c821648``
     - ``fhs_top_a1``
     - sign-off, stopped: frozen failed on an except name (``_10606_``) that matches no change
     -
     -
     -
     -
     -
     -
   * - top-a1-so3
     - ``8e455fc``
     - ``fhs_top_a1``
     - sign-off: SIGNOFF FAIL, 29 checks pass; levels fails, since gather-a1-so4 predates the comment-only change of ``rtl/fhs_reg_port.v``
     - +24.5
     - 0
     - +13.0
     -
     - 0
     -
   * - gather-a1-so5
     - ``8e455fc``
     - ``fhs_gather_a1``
     - sign-off: SIGNOFF PASS, 29 checks, lock compared
     - +21.3
     - 0
     - +4.6
     -
     - 0
     -
   * - top-a1-so4
     - ``8e455fc``
     - ``fhs_top_a1``
     - sign-off: SIGNOFF PASS, 30 checks, lock compared
     - +24.5
     - 0
     - +13.0
     -
     - 0
     -
   * - slice-so12
     - ``eadbade``
     - ``fhs_slice``
     - sign-off: SIGNOFF PASS, 27 checks, lock compared; the layout of ``mended_rtl.rst`` built again, slice-so11's figures
     - +26.1
     - 0
     - +3.7
     -
     - 0
     -
   * - gather-so10
     - ``eee35c9``
     - ``fhs_gather``
     - sign-off: SIGNOFF PASS, 27 checks, lock compared; gather-so9's figures
     - +21.1
     - 0
     - +4.6
     -
     - 0
     -
   * - top-m11
     - ``eadbade``, ``b9446b9``
     - ``fhs_top``
     - final, from global route with stubs past the partitions' pin ends (``line_ends.rst``); DEF ``618bfade`` in both
     - +32.0
     - 0
     - +13.5
     - 31 edges
     - 0
     -
   * - top-so10
     - ``eee35c9``
     - ``fhs_top``
     - sign-off on top-m11 with the stubs in the abstracts, stopped: routing fails with 6,978 end-of-line keep-out markers at the stubs
     -
     -
     -
     -
     -
     -
   * - gather-a1-so6
     - ``eee35c9``
     - ``fhs_gather_a1``
     - sign-off: SIGNOFF PASS, 29 checks, lock compared; gather-a1-so5's figures
     - +21.3
     - 0
     - +4.6
     -
     - 0
     -
   * - top-so11
     - ``b9446b9``
     - ``fhs_top``
     - sign-off on top-m11, stopped: electrical fails, 6 pins over 320 ps of slew (458 ps at a scan input of the write queue)
     - +32.0 (flow)
     -
     -
     -
     -
     -
   * - top-m12
     - ``45388ef``
     - ``fhs_top``
     - final, from global route; the ECO's slew round sizes two registers; DEF ``09c5b588``
     - +32.0
     - 0
     - +10.9
     - 31 edges
     - 0
     -
   * - top-so12
     - ``45388ef``
     - ``fhs_top``
     - sign-off: SIGNOFF PASS, 29 checks, lock compared; layout top-m12
     - +32.0
     - 0
     - +10.9
     -
     - 0
     - 5,560
   * - top-a1-g1
     - ``c4594d8``
     - ``fhs_top_a1``
     - sign-off groups only on top-m12's A1: 8 pass; levels fails, since ``make eco`` had written gather's A1 GDS again after gather-a1-so6 judged it
     - +6.6
     - 0
     - +10.9
     -
     - 0
     -
   * - gather-a1-so7
     - ``7b65646``
     - ``fhs_gather_a1``
     - sign-off: SIGNOFF PASS, 29 checks, lock compared; the A1 GDS that ``make eco`` wrote on top-m12's build
     - +21.3
     - 0
     - +4.6
     -
     - 0
     -
   * - top-a1-g2
     - ``7b65646``
     - ``fhs_top_a1``
     - sign-off, levels only: passes against slice-so12 and gather-a1-so7
     -
     -
     -
     -
     -
     -
   * - top-drc-s2-m12
     - ``bcabe85``
     - ``fhs_top``
     - sign-off DRC alone with ``--seed 2`` on top-m12: passes, 186 of 928 windows
     -
     -
     -
     -
     - 0
     -
   * - top-a1-so5
     - ``bcabe85``
     - ``fhs_top_a1``
     - sign-off on top-m12's A1 (DEF ``e92f731e``): SIGNOFF FAIL, goals: 24 nets rerouted against 20; the other 29 checks pass
     - +6.6
     - 0
     - +10.9
     -
     - 0
     - 5,560
   * - top-a1-e3
     - ``9281fa2``
     - ``fhs_top_a1``
     - ``make eco-level`` on top-m12: the hub group's try moves 12 neighbours (27 nets) and stops; the next, without ``spare_spine_lower_1``, reroutes 14 nets; DEF ``362d9c2b``
     - +31.3
     - 0
     - +10.9
     -
     - 0
     - 5,560
   * - top-a1-so6
     - ``a5f724e``
     - ``fhs_top_a1``
     - sign-off: SIGNOFF PASS, 30 checks, lock compared; layout top-a1-e3; 14 nets rerouted
     - +31.3
     - 0
     - +10.9
     -
     - 0
     - 5,560
   * - top-a1-drc-s2
     - ``a5f724e``
     - ``fhs_top_a1``
     - sign-off DRC alone with ``--seed 2`` on top-a1-e3, at 4 cores: stopped after 61 windows, to run again at 14
     -
     -
     -
     -
     -
     -
   * - top-a1-drc-s2b
     - ``a5f724e``
     - ``fhs_top_a1``
     - sign-off DRC alone with ``--seed 2`` on top-a1-e3: passes, 186 of 928 windows
     -
     -
     -
     -
     - 0
     -

top-4's flat timing across the levels misses by 10.3 ps at the slow corner,
and the flow's final report, which loads both corners in one session, shows
-2.2 ps of hold. The gather-2 miss of 3.4 ps is the flow's own estimate after the final
stage; at global route it reads +13.8 ps and sign-off's extraction +32 ps on
the same layout. ``signoff.csv`` holds the figures of the last whole
sign-off run of each level, written with ``--record``: slice-so12,
gather-so10, top-so12, gather-a1-so7 and top-a1-so6.

The final report now times the final layout as sign-off does, in OpenROAD
with OpenRCX parasitics and one session a mode and corner
(``final_timing.rst``). It agrees with sign-off's slack check on every level:
top-5r with top-so2, slice-3 with slice-so3, gather-4 with gather-so4 and
top-6 with top-so3. Gather's outline follows its own area from gather-4 on
(``gather_outline.rst``).

From slice-4 on the slice is at its full function (``slice_full_function.rst``).
top-7 to top-10 take the resized slice; top-8 and top-9 carry the grid,
spine and spare fixes (``top_ir.rst``, ``top_floorplan.rst``,
``top_clocks.rst``). top-9 adds a hold repair with global-route parasitics
after a port path lost 14.5 ps of hold to routing in top-8. slice-6 started
at 62.0% by the project's floorplan check and passed sign-off, but top-10
around it overflowed, so the slice went back to slice-5's outline and its
63.0% start is listed.

top-18 and top-19 follow the closure round: top-18 takes the abstracts
that no longer block a pin's own wire (``top_lvs.rst``), top-19 the timing
ECO that times the paths A1 opens (``a1_timing.rst``). grant, scanhead and
spares were judged at global route and stopped; each moved the hold repair
there, as top-11 did. scan-loops (``scan_loops.rst``) started every slice chain
beside its scan pins; the top around it overflowed after the same kind of
move and did not route.

top-11 to top-17 and the runs so-lvs9, ir-a and ir-b are the closure round
after top-9 (``top_closure.rst``, ``top_lvs.rst``, ``top_ir.rst``). From
top-14 on the top places as top-9 did and adds the partitions' metal at
global route; top-16 and top-17 mend their last setup misses by the timing
ECO on the routed database. slice-so7 and gather-so6 repeat slice-so5 and
gather-so5 on the same layouts, figure for figure, so that the top's run
finds the partitions' own powers. The hold column of top-13 is the flow's
estimate at global route after its repair, which left 1,098 ends short.

draw-0 to draw-2 place the landed top three times (``top_hold_draws.rst``):
it routes in its own draw alone, and the changes since top-9 had each drawn
anew. xbar-0 to xbar-2 and xbar-t hang the crossbar's merge clock gates on
the partitions' branch and route in all four placements; draw-0 and xbar-0
are also rel-2's placement.
slice-so8, gather-so7, cand-1 and cand-2 sign off the candidate on branch
``cand`` level by level (``candidate_signoff.rst``); its A1 is not built.
slice-so9 and gather-so8 sign the partitions off again in the folders that
the top's levels check reads. cand-3 to cand-6 rebuild the candidate's top
from global route with the clock balance read at extracted capacitance,
gather's A1 status bit timed with its repeaters and hold mended at the fast
corner; cand-3 and cand-6 also route A1.

slice-m1 to top-m10 and their sign-off runs lay the mended RTL out anew
(``mended_rtl.rst``), in one development build on a new machine.
slice-so12 to top-m12 follow the line-end fault at the partitions' pins
(``line_ends.rst``), in a development build on another new machine.
top-drc-s2-m12 to top-a1-drc-s2b finish that work: the draw of ``--seed 2``
on both tops, and the A1 top's rerouted-net goal (``line_ends.rst``).
