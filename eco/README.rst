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

Both scripts run on the current A0 (top-19, gather-5) with
``make eco-level``: gather's status change takes spare group ``spare_1_4``
for the bit, ``spare_0_0`` for the NAND2 of the clamp flags and two
inverters of ``spare_1_2`` that repeat the clamp net across the block (its
slew was 364 ps against 320 ps without them), 18 nets in all; the top's
arbitration change takes the hub group (``spare_hub_SDFHx1_1`` 6.1 um from
the tie) and 9 nets. No cell is added, moved or resized. The timing of the
paths that A1 opens and how A0 now keeps room for them is in
``runs/a1_timing.rst``.

* Gather's ``[frozen]`` check counts each new V1 via on a rewired spare pin
  under M1. The requirement keeps M1 and what lies below it and changes the
  vias above M1, and the GDS XOR below V1 finds M1 unchanged, so
  ``signoff/fhs_gather_a1.toml`` lists those nets under ``except`` with that
  reason (run ga1-frozen2: frozen and goals pass).
* The tie that held ``spare_out[0]`` low in A0 stays in its place with its
  output unconnected; the netlist comparison counts a cell without
  connections as removed, so gather's goal allows one removed cell, with
  that reason. The top's arbitration change leaves the tie copy of the
  priority's AO21 load unconnected in the same way.
* The top's A1 route moves neighbouring nets: sign-off's ``[frozen]``
  comparison finds 232 nets rerouted (the change's 9 and 223 more round the
  hub spare group) and new V1 vias on 25 of them, against the A1 rule that
  only the change's nets move and the goal of 20. The router starts from
  97 violations of the 9 new routes and clears them by moving the wires
  beside them. Three cures were tried on the same A0 and not kept: every
  other net under dont_touch (the route left a loop on a held scan-enable
  net, which failed the script's wiring check), every net but those of the
  used spare group under dont_touch (232 nets moved all the same), and
  every other net named to give way last (157 nets moved, a clock net
  among them). M1 and
  what lies below it are unchanged (GDS XOR). Both items stand in
  ``signoff/pending``.
* The A1 sign-offs are listed in ``runs/README.rst`` with their verdicts.
