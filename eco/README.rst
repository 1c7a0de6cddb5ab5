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

Open items
----------

A1 is not signed off. The scripts were tried on an A0 built before the
slice's tile-format change and before the top's new spare sites.

* ``[frozen]`` fails on 14 new V1 vias on the rewired pins, which the check
  counts under M1. The GDS XOR shows M1 and every layer below it unchanged.
  No exception has been written for them.
* The goal ``cells_removed`` reads 1 at gather, where placement shows no
  change; the A0 tie left without a load is the likely cause, not yet
  confirmed.
* The top's flow report read -1.0 ps of setup after the arbitration change
  (+10.3 ps in that A0), on the conflict path to ``tw_ready``.
* The arbitration script picked the grid group ``spare_6_5`` of that A0. The
  top's groups now stand on the channels' centre lines under other names, so
  the script must be tried again on the current A0.
* Clock figures and scan chains after the change (``make eco-checks``), the
  rest of gather's A1 sign-off and any sign-off of the top's A1 were not run.
