Revision A1 patches
===================

A1 changes the arbitration at the top and adds a clamp status bit in gather.
The frozen A0 RTL and bench stay as they are. ``make eco-sources`` copies
``rtl/`` and ``tb/`` to ``build/a1`` and applies these patches there with
``patch -p1 --fuzz=0``, and ``eco/design.py`` writes the matching design
descriptions.

.. list-table::
   :header-rows: 1

   * - patch
     - against
     - change
   * - ``arbitration.patch``
     - ``rtl/fhs_arb_priority.v``
     - the tie of the priority becomes a flop whose next state is its own
       value XOR the conflict, reset to path 0
   * - ``status.patch``
     - ``rtl/fhs_gather_vectors.v``
     - ``clamp_seen`` is set by either clamp flag, cleared by
       ``spare_in[0]`` unless a flag is set in the same cycle, and drives
       ``spare_out[0]``
   * - ``bench.patch``
     - ``tb/fhs_model.sv``, ``tb/fhs_tb.sv``
     - the bench changes below

Bench changes
-------------

* ``fhs_model.sv``: a class ``fhs_clamp_status`` at the end of the package
  keeps the clamped vectors by the time the port took them and gives the
  expected ``STATUS`` bit 1 of each read. A clamp that may meet a read's
  strobe may be seen by that read or by the next one, but not by neither.
  A ``STATUS`` read cut by a register-port reset leaves the next read free.
* ``fhs_tb.sv``, ``check_read``: ``STATUS`` bit 1 is compared with that
  class instead of reading 0.
* ``fhs_tb.sv``, ``isolated_pair``: the check that the forward reference
  wins every conflict becomes ``check_winner``: the first conflict of a pair
  goes to path 1 after an odd number of conflicts since the core reset, and
  in a pair on one column of one slice the loser's first beat trails by
  exactly one cycle, so the winner alternates.
* ``fhs_tb.sv``, new section before ``MAIN``: monitors of the clamped
  vectors at the port, of the resets and of writes to ``CONFLICTS``, the
  tasks of the new run, and the run ``+test=respin``. It checks that the
  forward reference wins the first conflict after the reset and after a
  later core reset, that a register-port reset leaves the priority, that the
  status bit is set by a forward and by a backward clamp, stays set through
  later pairs, reads as 1 once and then 0, is seen by a read that meets its
  strobe or by the next (36 clamps swept across the strobe), survives a
  register-port reset with a read in the first cycle after it, and is
  cleared by a core reset in mid-traffic. The conflict pair after the core
  reset may clamp, which sets the bit, so a read judged by the class clears
  it before the pairs without a clamp. Without that read the run expected 0
  after such a clamp and failed on the patched RTL.
* ``fhs_tb.sv``, ``MAIN``: the case item ``"respin"``, the cases moved into
  a task ``run_named``, and a run named by ``+then=`` that follows the first
  one in the same simulation once its pairs are checked. The bench holds
  twelve runs at most and A0 has twelve, so the A1 design descriptions run
  ``+test=conflicts +then=respin`` in place of ``+test=conflicts``. The
  chained run passed on the patched RTL with seeds 1 to 6 and failed on the
  A0 RTL (the winner does not alternate).

Layouts and open items
----------------------

Both scripts run on the current A0 with ``make eco-level``: gather's
status change takes spare group ``spare_1_4`` for the bit, ``spare_1_0``
for the NAND2 of the clamp flags and inverters of ``spare_1_2`` and
``spare_1_5`` that repeat the clamp net across the block, 19 nets in all.
The top's change takes spare group ``spare_hub`` for the arbitration and
two inverters of ``spare_spine_lower_0`` that repeat gather's status output
on the top's wire, 13 nets routed and the tie copy's net removed, 14 nets
rerouted in all (on top-m12). No cell is added, moved or resized. The
timing of the paths that A1 opens and how A0 keeps room for them is in
``runs/a1_timing.rst``.

How the routes keep to the change's nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router clears the first violations of new wires by moving the wires
beside them: routed with the other nets free, the top's change of v1.0 moved
223 neighbouring nets (232 rerouted, 25 of them with new V1 vias on their M1
pins, against the A1 rule that only the change's nets move and the goal of
20), and gather's change moved 19 to 21 nets. Three cures were tried and not
kept: every other net under dont_touch (the route left a loop on a held
scan-enable net), every net but those of the used spare group under
dont_touch (232 moved all the same), and every other net named to give way
last (157 moved, a clock net among them). The router does not move a wire
whose type is FIXED, so ``eco_route`` in ``flow/eco/common.tcl`` holds
every other net's wire as FIXED during the route and gives it back as
ROUTED after it, in both scripts. If the held route leaves violations, the
router goes on once more from its wires with the others still held; if
violations are still left, the signal wires of the standard cells within
2 um of each go free (clock nets and the partitions' nets stay held) and
the router goes over them once more. The script counts as rerouted the
change's own nets, the ones it removes and the freed ones whose wire path
changed. If violations are still left, if the router
finds no access to a pin with the wires held, or if the count passes
``ECO_NETS_MAX`` (20, the goal of both levels, set in ``tools/eco.mk``),
the script writes a spare group's name and stops: that of the used spare
nearest the held route's first violation, or the flop's group where the
router stopped. ``make eco-level`` then runs it again without that group,
at most four times.

On top-m12 the first try takes the second status repeater from
``spare_spine_lower_1``, 16 um from its point, beside the crossbar's merge
registers: the held route leaves one M3 short there, and freeing the wires
beside it moves 12 neighbours, 27 nets in all. The second try, without
that group, takes both repeaters from ``spare_spine_lower_0`` (the second
23.4 um from its point) and routes with no violation and no neighbour
moved. Gather's held route takes its groups on the first try. Below M2
only the change's own nets change, and the tie net that the top's change
leaves unconnected (computed from the DEFs of both revisions; the sign-off
runs are in ``runs/line_ends.rst``).

Gather's status output, which A0 held low, is driven in A1 by a spare
INVx1 inside gather over the top's 108 um wire to the register file: its
slew was 433 ps at the load against 320 ps (top-a1-so1). The two spare
inverters of the top, taken nearest the points a third and two thirds of
the way from gather's pin to the load, repeat it (the electrical check
passed on v1.0's A1 in run so-ta1-x2 and on top-m10's A1 in top-a1-so4).
On top-m12 both come from ``spare_spine_lower_0`` and stand side by side,
so the wire is split in two, not three: 186 ps of slew out of the second
at the slow corner, and setup +36.3 ps on the status path, timed by hand
in the flow's final-timing session; the electrical check passes in
top-a1-so6 (``runs/line_ends.rst``).

Other items
~~~~~~~~~~~

* Gather's ``[frozen]`` check counts each new V1 via on a rewired spare pin
  under M1. The requirement keeps M1 and what lies below it and changes the
  vias above M1, and the GDS XOR below V1 finds M1 unchanged, so
  ``signoff/fhs_gather_a1.toml`` lists those nets under ``except`` with that
  reason (gather-a1-so4: frozen and goals pass, 19 nets rerouted against
  the goal of 20).
* The tie that held ``spare_out[0]`` low in A0 stays in its place with its
  output unconnected; the netlist comparison counts a cell without
  connections as removed, so gather's goal allows one removed cell, with
  that reason. The top's arbitration change leaves the tie copy of the
  priority's AO21 load unconnected in the same way.
* The top's ``[frozen]`` table lists the change's nets in the same way,
  with the tie-copy net whose V1 via goes.
* The A1 sign-offs are listed in ``runs/README.rst`` with their verdicts.
