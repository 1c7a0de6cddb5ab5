Mended RTL: the register port, the vector pacing and the hand-off SDC, laid out anew
====================================================================================

Three faults of v1.0, present in A0 and so in A1, were mended (commit
messages of ``ad07f5e``, ``6272eab``, ``3964646`` and ``e83f2ab`` give each
fault and its cause):

* the register port sent the previous access's fields to the core when the
  master raised an access in the core's hold right after one whose
  ``reg_ack`` crossed the reset's start, and it raised ``reg_ack`` for one
  cycle to a master that had lowered ``reg_req`` just before the port saw
  the core out of reset;
* gather's pacing let a backward vector in after a pixel-port stall of 21
  to 24 cycles while 10 of each return buffer's 11 entries waited, so that
  its pair's first beats came 21 to 23 cycles after it;
* the hand-off SDC sourced the sign-off command's SDC helper.

The RTL changes reach the top (``fhs_reg_port``) and gather
(``fhs_gather_pacer``, ``fhs_gather_return``, ``fhs_gather``); the slice's
RTL is unchanged. Every level was laid out anew from synthesis, in one
development build, each stage redone when its inputs' content changed.
The machine had been replaced, so nothing of an earlier build was reused.

Flow changes
------------

The landed flow routed the top in its own placement alone
(``top_hold_draws.rst``), so the new RTL, which draws a new placement,
needed the cure measured on the former candidate branch, rebuilt here:

* ``9359d5b``: the crossbar's merge clock gates on the partitions' branch
  with a lead of 15 ps; the branch evened out on the global routes with the
  clock wires at 0.75 of the layers' capacitance, and a delay buffer that
  leaves the two sides further apart taken out again; the priority tie held
  through both repairs; the timing ECO mends hold at both corners.
* ``53b4f0c``: the partitions' scan chains start at their flop nearest the
  scan input pin. In top-m1 the top alone missed by 17.9 ps on
  ``scan_in[0]`` into slice 0, whose chain 0 began 102 um from its pin; the
  slice's setup time at ``scan_in[0]`` went from +24.9 ps to -184.0 ps.
* ``47168ae``, ``702a7da``: the first global route may end with a few
  edges short, and at most 50 may stay short after the hold repair's route.
* ``069a486``: the top's hold margin 15 ps (20 before).
* ``361a194``, ``9fcb170``, ``cdd6e8d``, ``c911d18``, ``9c9f2ca``: the timing
  ECO on the routed top sizes in rounds, swaps thresholds before it sizes,
  holds the clock tree's cells, mends loads over their slew limit, and
  routes the changed nets with every other wire held but those of the cells
  within 2 um of a changed cell (below).
* ``329d81a``: the A1 route's held pass that leaves violations goes over the
  layout again with the wires of the cells within 2 um of each violation
  free; a pin without access also names the spare group for the next try.

Runs
----

Top runs, each from the floorplan unless the stage is named; figures from
the flow's logs.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and partitions
     - hold repair after the tree: ends, buffers
     - global route
     - hold repair at global route: ends, buffers
     - detailed route
     - timing
   * - top-m1
     - v1.0 RTL and partitions, ``9359d5b``'s clock
     - 2,349, 3,127
     - clean; branch 13.3 ps early, no buffer kept
     - 1,249, 1,766
     - 19,294 violations in the first pass, none in the fifth
     - final report: setup -17.9 ps at SS (``scan_in[0]`` into slice 0),
       hold +40.4 ps at SS and +10.8 ps at FF
   * - top-m2
     - mended RTL, new slice and gather
     - 2,995, 3,864
     - 34 edges short, which stopped the stage
     -
     -
     -
   * - top-m3
     - as top-m2, ``47168ae``
     - 2,995, 3,864
     - 34 short after the first route
     - 1,171, 1,533; 28 edges short, which stopped the stage
     -
     -
   * - top-m4
     - as top-m3, ``702a7da``
     - 2,995, 3,864
     - as top-m3
     - as top-m3
     - four shorts left on M4 and M6 at x = 104.4 to 104.9 um, beside the
       M7 strap at 104.68 um in the middle channel's west arm
     - extraction refused the shorts
   * - top-m5
     - as top-m4, ``069a486`` (margin 15 ps)
     - 1,703 buffers
     - 34 short after the first route
     - 567, 1,525; 28 short
     - no violation from the fifth pass on
     - ECO: -61.3 ps, +30.7 ps as sized, -56.7 ps routed again
   * - top-m6
     - ``361a194`` (three rounds)
     - as top-m5
     - as top-m5
     - as top-m5
     - as top-m5
     - ECO rounds: -56.7, -7.3, -51.6 ps after each reroute
   * - top-m7
     - ``9fcb170`` (threshold swaps first)
     - as top-m5
     - as top-m5
     - as top-m5
     - as top-m5
     - ECO: +27.5 ps after its route, +30.1 ps after a second round of
       swaps; final report +32.7 ps setup, +13.1 ps hold
   * - top-m8
     - ``cdd6e8d`` (slew round)
     - as top-m5
     - as top-m5
     - as top-m5
     - as top-m5
     - the slew round upsized three drivers; routed with the other wires
       free, setup -56.7 ps and eight loads over their limit
   * - top-m9
     - ``c911d18`` (every other wire held)
     - as top-m5
     - as top-m5
     - as top-m5
     - as top-m5
     - the router found no access point for pins of eleven resized cells
   * - top-m10
     - ``9c9f2ca`` (wires within 2 um of the changed cells free)
     - as top-m5
     - as top-m5
     - as top-m5
     - as top-m5
     - ECO: +16.9 ps after the first route (4,805 wires free, 32,414
       held), +30.4 ps after the swaps, five loads over the slew limit
       mended at +26.6 ps; final report +26.8 ps setup at SS, +13.0 ps
       hold at FF, no router violation

The timing ECO's first route had come back in two runs with the same
tile-write net of the east arm at 63 fF on a BUFx2 (-56.7 ps): the nets
that the ECO routes anew cross the middle channel's west arm, whose 28 short
edges lie beside the M7 strap at 104.68 um, and with the other wires free
the router moved wires beside them. top-so7 signed off top-m7 and stopped in
DRC after the electrical check failed on two loads at 336.5 and 332.6 ps
(320 ps allowed) on nets that the ECO had routed; every other check that had
finished passed.

Sign-off
--------

Each level in its default folder, with ``--record``; the lock was compared.

.. list-table::
   :header-rows: 1

   * - run
     - configuration, commit
     - verdict
     - setup at SS
     - hold at FF
     - notes
   * - slice-so10
     - ``fhs_slice``, ``c4517a1``
     - SIGNOFF PASS, 27 checks
     - +26.1 ps
     - +3.7 ps
     - 68.7 mW, drop 0.23% (estimates); survivors: a clock gate's test
       enable, a bank claim of the upper row (``doc/verification.rst``)
   * - gather-so9
     - ``fhs_gather``, ``c4517a1``
     - SIGNOFF PASS, 27 checks
     - +21.1 ps
     - +4.6 ps
     - 30.6 mW, drop 0.18% (estimates); four survivors of the pacer and a
       request field's reset value, listed with their reasoning
   * - gather-a1-so4
     - ``fhs_gather_a1``, ``bc36811``
     - SIGNOFF PASS, 29 checks
     - +21.3 ps
     - +4.6 ps
     - 19 nets rerouted (goal 20), one unconnected tie counted removed
   * - slice-so11
     - ``fhs_slice``, ``fcf6963``
     - SIGNOFF PASS, 27 checks
     - +26.1 ps
     - +3.7 ps
     - after top-so8, with the bench as on main
   * - top-so7
     - ``fhs_top`` (top-m7), ``d891681``
     - stopped in DRC after electrical failed
     -
     -
     - slew 336.5 and 332.6 ps against 320 ps on two loads
   * - top-so8
     - ``fhs_top`` (top-m10), ``9c9f2ca``
     - SIGNOFF FAIL: 28 checks pass, levels fails: slice-so10's bench read ``rtl/fhs_reg_port.v`` before a comment-only change to it (``8269e1d``)
     - +26.8 ps
     - +13.0 ps
     - 319.3 mW, drop 1.93% (estimates); DRC, LVS and routing pass; not signed off
   * - top-so9
     - ``fhs_top`` (top-m10), ``c821648``
     - SIGNOFF PASS, 29 checks
     - +26.8 ps
     - +13.0 ps
     - 319.3 mW, drop 1.93% (estimates); levels reads slice-so11 and
       gather-so9; DRC took 77 minutes of the run
   * - top-a1-so2
     - ``fhs_top_a1``, ``c821648``
     - stopped after frozen failed
     -
     -
     - the except list named gather's status net ``_10606_``, in which the
       check found no change; the other checks that had finished passed
   * - top-a1-so3
     - ``fhs_top_a1``, ``8e455fc``
     - SIGNOFF FAIL: 29 checks pass, levels fails: gather-a1-so4's bench
       read ``rtl/fhs_reg_port.v`` before its comment-only change
       (``8269e1d``)
     - +24.5 ps
     - +13.0 ps
     - 319.3 mW, drop 1.93% (estimates); 15 nets rerouted (goal 20), two
       unconnected ties counted removed, none added, moved or resized;
       frozen, DRC, LVS and routing pass; not signed off
   * - gather-a1-so5
     - ``fhs_gather_a1``, ``8e455fc``
     - SIGNOFF PASS, 29 checks
     - +21.3 ps
     - +4.6 ps
     - 19 nets rerouted (goal 20), one unconnected tie counted removed;
       with the bench as on main
   * - top-a1-so4
     - ``fhs_top_a1``, ``8e455fc``
     - SIGNOFF PASS, 30 checks
     - +24.5 ps
     - +13.0 ps
     - 319.3 mW, drop 1.93% (estimates); 15 nets rerouted (goal 20), two
       unconnected ties counted removed, none added, moved or resized;
       levels reads slice-so11 and gather-a1-so5

slice-so10 and gather-so9 ran the bench before the refund trials and the
wider ``hold_access`` sweep were added; slice-so11, top-so8 and later runs
ran the bench as on main.

Sign-off command, as printed at the end of each passing run::

    SIGNOFF PASS fhs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS fhs_gather: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS fhs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fhs_gather_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fhs_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's rebuild at ``c821648`` ran every stage of its flow again (13
minutes at 4 threads) and gave a DEF of the same MD5 as the clean build of
``0f43a84`` (``c1d1d38c``); the A1 ECO on it gave a DEF and a final report
identical to those built on top-m10 (``be08606c``). The slice's and
gather's layouts were not rebuilt; only their abstracts and timing views
were written again, and the top's synthesis inputs, which hold their MD5,
were unchanged.

Own checks on top-m10 and its A1 (``make check-clocks check-flat
check-scan`` and ``make eco-checks`` run again at ``8e455fc`` gave the same
figures): on the A0 layouts, CLOCKS PASS (SS 396.9 to 473.6 ps, skew 76.7 ps;
FF 228.8 to 273.6 ps, skew 44.8 ps), FLAT TIMING PASS (+20.1 ps setup at
SS on ``tw_valid``, +6.8 ps hold at FF), SCAN PASS at every level, the
floorplan, SLVT and spare checks pass but for the slice's start (63.0%) and
the top's spare reach (20.7 um at (279, 21) um), both listed; SLVT slice
9.2%, gather 11.2%, top 1.7% of the placed layouts, which ``make ci-checks``
reads. On the A1 layouts: equivalence of both A1 netlists, the GDS XOR
below V1 at every level (and its bad inputs), CLOCKS PASS (the same
figures), FLAT TIMING PASS (gather +29.8 ps, top +20.2 ps setup at SS;
+6.8 ps hold at FF) and SCAN PASS, and the bench's respin run on the A1
netlists.

``make handoff REV=A0``, ``make handoff-sdc-cases`` and ``make handoff
REV=A1`` at ``c821648`` on these layouts: each level's hand-off SDC of each
mode, read alone on the level's netlist and parasitics, gave the flow SDC's
slack at every port (slice 841 ports, gather 1,471, top 2,229; HANDOFF SDC
PASS twelve times), and the generator failed on a level without a layout
and on a clock reference that reaches no register, and the check on a
budget 10 ps over the flow's, as they must.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``0f43a84`` with an empty HOME passed in
about 47 minutes, beside other runs: the bad-input cases, the sign-off
groups at every level, the flow of every level to its final report (the
top's figure for figure as top-m10), the equivalence proofs and their
cases, the early sign-off runs, the own checks (failing only where
``signoff/pending`` lists them) and the bench at 8 lanes. The commits after
it change documents and records, the text of the spare row of
``signoff/pending`` and the two flat-timing rows, which no CI check runs.
