Candidate: scan loops and the crossbar on the partitions' branch, signed off by level
====================================================================================

Branch ``cand`` holds four commits on ``5c4ecd2``:

* ``d29e3c0``: scan chains as loops from the scan pins and back (run
  scan-loops), and the arbiter's priority tie held through placement repair;
* ``8526e7b``: the crossbar's merge clock gates on the partitions' branch,
  15 ps ahead of the slices' registers, and the branch evened out again on
  the global routes (``top_hold_draws.rst``);
* ``fee0b56``: the priority tie and its inverter held until the timing ECO
  on the routed database;
* ``a2a0e17``: the timing ECO on the routed top also mends hold at the slow
  corner.

The levels were built in one development build folder, each stage redone
when its inputs' content changed; the partitions' stages were those of the
scan-loops build, whose inputs ``cand`` leaves as they were. Sign-off ran
level by level with ``--record``, away from the specification's lock
folder, so the lock check did not compare. None of this is in main, whose
design is still that of v1.0.

Runs
----

cand-1 is the top of ``fee0b56``. Its sign-off failed one check: hold at
every corner and in both modes, -16.0 ps at SS on three scan hops from the
top's main tree into the crossbar's merge registers
(``spare_gather_4_SDFHx1_1/QN`` to ``u_crossbar.merge_data1[507]`` SI),
which the hold repair at global route had met on estimated wires: the hop's
launch clock (416 ps) and the merge register's (513 ps) now share only the
clock port, so the derates count on the whole of both. Flat timing missed
on the same hops (-17.1 ps) and by 0.2 ps of setup on ``tw_addr[6]``.

cand-2 is the top of ``a2a0e17``. Its timing ECO found 6 hold ends under 15
ps at the slow corner and added 36 buffers; the flow then read setup
+7.4 ps and hold +45.7 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - sign-off
     - setup at SS
     - hold
     - power
   * - slice-so8
     - ``fhs_slice``
     - SIGNOFF PASS, 26 checks
     - +18.2 ps
     - +8.0 ps
     - 68.7 mW (estimate)
   * - gather-so7
     - ``fhs_gather``
     - SIGNOFF PASS, 26 checks
     - +35.5 ps
     - +6.4 ps
     - 30.7 mW (estimate)
   * - cand-2
     - ``fhs_top``
     - SIGNOFF FAIL: 27 checks pass, levels fails (below)
     - +22.6 ps
     - +6.2 ps
     - 289.1 mW (estimate)

cand-2's one failed check, levels, found no sign-off run of gather's own
that had judged gather's GDS: gather-so7 wrote its reports to a folder
given by ``--out`` instead of the default one that the top's run reads.
This is how the runs were made, not the layout, but the top of the
candidate is not signed off until both run in the default folders; that
was not done for lack of time. Slack, power, drop, DRC and LVS passed.

The project's own checks on the same build (cand-2):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - v1.0 (rel-2)
   * - flat timing across the levels
     - FLAT TIMING PASS: setup +1.9 ps (SS, ``tw_addr[6]`` into the write
       port), hold +6.8 ps (FF)
     - -0.4 ps on ``scan_in[0]``
   * - clocks across the levels
     - CLOCKS PASS: SS 423.0 to 541.2 ps, skew 118.3 ps; FF 244.1 to 301.1
       ps, skew 57.0 ps
     - SS skew 91.5 ps
   * - scan shift
     - SCAN PASS at every level
     - pass
   * - spares
     - top: reach 20.8 um at (279, 1) um (at most 20), share 2.51%;
       slice and gather pass
     - 21.1 um
   * - floorplan
     - slice start 63.0% (62% within 1.0); the outline is unchanged
     - 63.0%
   * - SLVT share
     - top 2.7%
     - 5.8%

Flat timing now meets: with the slice chains' first flops beside their pins,
``scan_in[0]`` is no longer the worst path, and the tile-write inputs are.
The clock skew across the levels has 1.7 ps of the specification's 120 ps
left at the slow corner, against 28.5 ps in v1.0.

A1 on cand-2
------------

``make eco`` rebuilt gather's A1, but the top's metal-only route of the
change, with every other wire held, left 2, 9, 2 and 5 violations in the
four tries that the flow makes, each with another spare group for the
arbitration (spine_upper_0, hub, middle_4, middle_3). The violations of the
last try lay by the priority tie at (131.2, 164.9) um on M2, an end-of-line
spacing between the priority's net and a neighbour's held wire, and in the
lower spine at (147.5, 108) um on M3, shorts between the status repeaters'
nets, beside the crossbar's clock gates that the branch now feeds down the
spine. Calling the detailed router twice more on the same route left the
same count and was not kept. A1 of this A0 is therefore not built, and the
candidate does not go to main until it is: v1.0 stays the design of main.

cand-3: the clock balance read at extracted capacitance, and A1 routed
-----------------------------------------------------------------------

Three commits on ``7c5273f`` (branch ``cand``):

* ``c96505d``: the clock balance and the hold repair at global route read
  the routing layers' capacitance at 0.75 (``FHS_CLOCK_WIRE_CAP_SCALE``);
* ``b058399`` and ``6f8b011``: the A1 route names, for each violation it
  leaves, the spare group of the nearest spare cell that the change took,
  and tries again without those groups (up to six tries).

Skew: cause
~~~~~~~~~~~

cand-2 left 1.7 ps of the 120 ps skew limit across the levels at the slow
corner: the top's registers 423.0 to 477.2 ps, the partitions' 479.3 to
541.2 ps (``make check-clocks``). The balance on the global routes had
read the top's main tree 28.4 ps later than the partitions' registers and
put one delay buffer ahead of the partitions; the routed top shows the
opposite. The same clock path read on cand-2's global routes and on its
extracted layout, from the port to
``u_write_port.g_slice[3].u_queue.head_register[68]``, came to 511.5 and
463.3 ps: each net of the tree's trunk carried 1.3 to 1.7 times its
extracted wire capacitance in the estimate (``clknet_0_clk`` 32.6 fF
against 19.5 fF over 132.5 um). Over the tree's 215 nets with the
double-spacing rule, the estimate gave 1,630 fF of wire and extraction
1,220 fF (0.75); over the partitions' branch, whose 13 nets have no such
rule, 102 fF and 92 fF (0.90). The layer values are fitted to signal nets
with neighbours on both sides, and the estimate does not see the rule's
spacing, so the main tree read about 48 ps late against the branch.

cand-3 reads the balance and the hold repair at global route with the
routing layers' capacitance at 0.75, and the flow's own values again
after them. On cand-2's placement (placement and tree are the same) the
balance read the main tree 9.0 ps late and added no buffer, and the hold
repair took 1,106 buffers at 1,006 ends (790 in cand-2). Detailed routing
left no violation; before the timing ECO setup read -110.5 ps (a write-port
clock gate's enable) and hold +9.4 ps at the slow corner, after it +25.6
and +44.4 ps (72 cells changed, 163 nets routed again).

Own checks on cand-3:

.. list-table::
   :header-rows: 1

   * - check
     - cand-3
     - cand-2
   * - clocks across the levels
     - CLOCKS PASS: SS 420.9 to 510.8 ps, skew 89.9 ps; FF 243.1 to 285.0
       ps, skew 41.8 ps
     - SS skew 118.3 ps
   * - flat timing
     - FLAT TIMING PASS: setup +18.6 ps (SS, ``scan_in[4]`` into slice 0),
       hold +6.8 ps (FF)
     - +1.9 ps, +6.8 ps
   * - scan shift
     - SCAN PASS at every level
     - pass
   * - spares
     - top: reach 20.8 um at (279, 1) um, as before; slice and gather pass
     - 20.8 um
   * - floorplan
     - slice 63.0%; gather and top pass
     - 63.0%
   * - SLVT share
     - slice 10.8%, gather 8.6%, top 2.7%
     - top 2.7%

The skew keeps 30.1 ps of the 120 ps at the slow corner.

A1 of cand-3
~~~~~~~~~~~~

``make eco`` routed the top's change on the first try, in the spine group
above the hub (``spare_spine_upper_0``), with every other wire held: 14 nets
routed, no violation, no cell added, moved or resized. Gather's A1, the
equivalence proofs of both A1 netlists, the GDS XOR below V1 and the bench's
respin run on the A1 netlists passed. Flat timing of the A1 layout missed
by 32.8 ps at the slow corner on gather's new status bit
(``u_gather/spare_1_4_SDFHx1_7/QN`` through the two spare INVx1 repeaters
of the top to ``u_reg_file.core_rdata[1]``), and the flow's report of the
A1 top read -64.2 ps on the same path. The top's timing ECO times that
path in A0 from gather's pin at ``FHS_STATUS_ARRIVAL`` after the mean
clock arrival, on A0's wire: it read +39.9 ps there, 73 ps more than the
A1 layout gives, since the two INVx1 repeaters that A1 puts on the wire
(slews of 142 and 151 ps) are not in A0. The same report read -1.3 ps of
hold at the fast corner on ``tw_data[253]``, a path that A1 does not touch
and that the timing ECO, a session of the slow corner, does not time.

cand-4 to cand-6: the status bit as A1 drives it, and hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rebuilt the top on cand-3's placement, tree and global routes.

* cand-4 (``b853b2e``) counts the repeaters: ``FHS_STATUS_ARRIVAL`` 385 ps
  (310 before). The ECO sized 76 cells (72 in cand-3) and read setup
  +26.5 ps with the status path timed; the final report read setup
  +28.0 ps at the slow corner and hold -1.0 ps at the fast corner on
  ``tw_data[253]``, which the continuous integration's flow check does not
  pass.
* cand-5 added a second session of the timing ECO at the fast corner with
  the resizer's hold repair. For one end 2.0 ps under the 5 ps margin it
  resized 639 cells and added 6 buffers (975 nets routed again); the slow
  corner, which that session does not load, then read -17.2 ps of setup.
  Not kept.
* cand-6 (``0555642``) buffers each end under the margin alone, one
  BUFx2 before its pin, up to three rounds: one buffer, 2 nets routed
  again, hold +6.7 ps at the fast corner in the ECO. The final report read
  setup +28.0 ps and hold +43.4 ps at the slow corner, hold +4.4 ps at the
  fast corner, and the router left no violation.

Sign-off of cand-6
~~~~~~~~~~~~~~~~~~

Level by level, in one development build and in each level's default
folder, away from the specification's lock folder (the lock check did not
compare). Power and drop rest on the typical-only SRAM models.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - result
     - setup at SS
     - hold at FF
   * - slice-so9
     - ``fhs_slice``
     - SIGNOFF PASS, 27 checks
     - +18.2 ps
     - +8.0 ps
   * - gather-so8
     - ``fhs_gather``
     - SIGNOFF PASS, 27 checks
     - +35.5 ps
     - +6.4 ps
   * - cand-6-so
     - ``fhs_top``
     - 25 checks passed and none failed when this record was written; DRC,
       routing, coverage, bench, levels, goals and record still running
     - +28.0 ps
     - +4.4 ps
   * - gather-a1-so3
     - ``fhs_gather_a1``
     - SIGNOFF FAIL: frozen (``_00228_``, in the except list, did not
       change) and goals (21 nets rerouted, at most 20); 26 checks passed
     - 
     - 
   * - cand-6-a1-so
     - ``fhs_top_a1``
     - FAIL on slack (-4.9 ps, ``u_gather/spare_out[0]`` to
       ``u_reg_file.core_rdata[1]``) and frozen (the status output's net,
       in the except list, did not change); the rest still running
     - -4.9 ps
     - 

gather-a1-so3 ran on the A1 gather of cand-3, which cand-6 leaves as it
was. The except lists of both A1 tables lose the two unchanged nets in
``aa5397e``; no run has read them since.

The project's own checks on cand-6: CLOCKS PASS (SS 420.8 to 511.0 ps,
skew 90.1 ps; FF skew 41.9 ps), FLAT TIMING PASS (+18.6 ps setup at SS on
``scan_in[4]``, +6.8 ps hold at FF), SCAN PASS at every level; on its A1
layouts CLOCKS PASS (the same figures) and FLAT TIMING PASS (+18.6 ps).

Left open
---------

* The top's A1 setup on gather's status bit: -4.9 ps in sign-off
  (cand-6-a1-so), which times gather by its A1 Liberty view; flat timing
  of the same A1 layouts passes, the status path not among the five worst
  of its group (+22.3 ps and more), so the view and the flat netlist
  disagree on gather's side of the path by at least 27 ps, which is not
  traced yet. The A0 timing ECO should time the path with the two A1
  repeaters in place, for instance by joining the two spare inverters to
  the net for the ECO's timing alone, as it frees the status port now.
* Gather's A1 route moves 21 nets against the goal of 20 (gather-a1-so3);
  its script does not yet hold the other wires, as the top's does.
* The top's spare reach (20.8 um) and the slice's start (63.0%).
* One whole ``make signoff`` of the candidate from a clean checkout, and a
  run of the continuous integration on it.
