Trial scan-loops: chains from the scan pins and back
====================================================

Branch ``scan-start`` (commits ``628b158`` and ``36c8d6f``), built in its own
build folder from the A0 of ``dc8c6fa``. Both top runs were stopped at
detailed routing; nothing of it is in A0.

Cause looked for
----------------

Flat timing across the levels misses by 0.4 ps on ``scan_in[0]`` into slice
0 (``flat-fhs_top``), and the same path is the top's worst in sign-off
(+8.9 ps). Every scan input of the top's first partition comes straight from
a chip port, whose budget in functional mode (40% of the period) is spent
before the slice's pin. In the landed slice, the serpentine of
``flow/common/scan_stitch.tcl`` starts at the core's lower left corner,
while the scan pins stand together at the lower right (``scan_in[0]`` at
(116.8, 0) um). Chain 0's first flop, ``u_banks.pair_data[23]``, lies at
(26.0, 11.1) um, 102 um of Manhattan distance from its pin, reached through
two INVx1 (read on the routed slice of run rel-2). The other chains start
35 to 77 um from their pins.

Attempt 1, serpentine from the pin's corner
-------------------------------------------

The same serpentine, started in the corner nearest ``scan_in[0]``. Chain 0
then starts 20.6 um from its pin, but the other chains' starts move along
the serpentine: chain 2 starts 90.3 um and chain 7 108.6 um from their pins,
more than chain 0 did before. Dropped after the slice's layout.

Attempt 2, loops
----------------

The flops are sorted by their angle around the pin of ``scan_in[0]`` and cut
into eight wedges of equal count, one a chain. Each wedge is cut again by
angle; the chain runs out through one half, band by band away from the pin,
and back through the other. On the slice's global placement every chain
starts 7.0 to 28.8 um and ends 6.7 to 31.2 um from the pins; on the routed
slice the starts traced from six of the pins lie 7.2 to 29.0 um from them
(the other two run through more than five buffers, where the trace stops).
Flop-to-flop
distance: slice 7,535 um against 7,135 um, gather 49,420 um against
55,848 um.

.. list-table::
   :header-rows: 1

   * - level
     - flow's final report, setup / hold
     - scan shift (``make check-scan``)
   * - ``fhs_slice``
     - +18.2 / +8.0 ps
     - SCAN PASS, 8 chains
   * - ``fhs_gather``
     - +35.5 / +6.4 ps
     - SCAN PASS, 8 chains

The top's first run stopped in the tree step: ``FLW-0076``, no priority
tie. In placement repair (``3_4_place_resized``) the resizer's tie-fanout
repair reported "added 2, moved 0, removed 1 buffers behind them" and
removed both the tie ``u_hub.u_arbiter.u_priority/_03__51`` and the
inverter behind it, which the grant reserve and the A1 arbitration need. In
every landed run the resizer left them alone, so this is a weakness of the
landed flow that a change in the partitions can expose; the branch holds
the tie and its loads dont-touch from global placement until the tree is
built (``global_place_after.tcl``, ``cts_after.tcl``).

The top's second run, against rel-2's top on the landed partitions:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-2 (landed)
     - scan-loops
   * - clock arrival after the tree's delay buffers: top, slice registers
     - 423.3, 448.4 ps
     - 472.1, 491.0 ps
   * - overflow of the first global routes
     - 165,210 tracks
     - 191,648 tracks
   * - hold repair at global route: endpoints, buffers
     - 699, 1,366
     - 1,638, 2,092
   * - worst hold after that repair (flow's estimate)
     - +1.34 ps
     - -54.7 ps
   * - overflow after the incremental route
     - none
     - 12,109
   * - detailed route
     - 0 violations
     - 9,872 violations, unrouted nets, most near the hub (139 to 142,
       152 to 165 um)

After the tree, with placement parasitics and the global-route port margin,
290 endpoints lie under the 20 ps hold margin against 303 in rel-2, and none
of them is a partition's scan pin. The extra hold repair therefore does not
come from the shorter scan hops between partitions.

It comes from the clock at the crossbar. The worst hold end after the
repair at global route is ``u_slice2/bt_data[39]`` into
``u_crossbar.merge_data1[39]`` at the fast corner, -56.0 ps: the slice's
clock pin at 97.6 ps, its view's arc to ``bt_data`` 223.5 ps, against the
merge register's clock at 397.4 ps behind the gate
``u_crossbar.g_path[1].u_gate_merge``. Read the same way in both runs (hold
analysis, arrival at the pins, by a diagnosis script outside the project):

.. list-table::
   :header-rows: 1

   * - parasitics
     - run
     - ``u_slice2/clk``
     - ``merge_data1[39]`` clock
     - merge ends under 20 ps of hold
   * - placement, after the tree
     - rel-2
     - 94.0 ps
     - 224.9 ps
     - 0
   * - placement, after the tree
     - scan-loops
     - 84.1 ps
     - 255.1 ps
     - 0
   * - global routes, after the hold repair
     - rel-2
     - 124.4 ps
     - 253.0 ps
     - 0
   * - global routes, after the hold repair
     - scan-loops
     - 97.6 ps
     - 347.9 ps
     - 966 (worst -56.0 ps)

The tree is balanced on placement parasitics, with the clock's wires
estimated on M5 (``flow/common/rc.tcl``). On the global routes the
crossbar's gated branch came out 28 ps later than that estimate in rel-2
and 93 ps later in scan-loops, whose first routes were more crowded, while
the slices' pins moved less or the other way. So the top's hold repair at
global route follows how the clock's routes through the crowded centre come
out, which no partition change controls. That is the likely cause of the
same move in grant, scanhead and spares; it was read here, not in those
runs. The run was stopped there.

Second top run: the balance on the global routes
------------------------------------------------

The branch (commit ``36c8d6f``) then evens out the two sides again at global
route, before the hold repair there: delay buffers ahead of the partitions'
hub buffer until the top's registers are no later than the partitions' on
the global routes' parasitics, within the same 10 ps as after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - scan-loops, first run
     - scan-loops, second run
   * - top minus partitions on the global routes, slow corner
     - (not balanced)
     - +48.0 ps, -9.2 ps after 2 buffers
   * - hold repair at global route: endpoints, buffers
     - 1,638, 2,092
     - 1,636, 2,982
   * - overflow after the incremental route
     - 12,109
     - 5,986
   * - hold ends still failing after the repair
     - not read
     - 733: 450 from slices 2 and 3 into the crossbar, 281 from ``tw_*`` into
       the write port (at the repair's port margin)

On the global routes after that repair the crossbar's merge registers take
their clock at 607.7 ps against the top's mean of 553.5 ps (slow corner); in
rel-2 they lie 3.4 ps from it (476.4 against 473.0 ps), as they do in
scan-loops after the tree. The crossbar's gated branch, which runs along the
crowded spine, is what comes out late on the global routes, and a balance
of the means does not see it. The run was stopped in detailed routing.

Outcome
-------

The loops cure the cause in the partitions (every chain starts and ends
within about 31 um of its pins, and shift passes), but the top around them
does not route. grant, scanhead and spares ended the same way: each change
moved the hold repair at the top's global route and overflowed the centre.
Any A0 change in the partitions meets the same top: the delay of the
crossbar's clock branch at global route must first stop depending on the
spine's crowding, for example by routing that branch before the signals or
keeping it off the spine, which is not tried here. The flat miss stays
listed (``flat-fhs_top``). This was the third attempt at it, after the
timing ECO of top-16 and top-17 and the chain start on a top flop
(scanhead).
