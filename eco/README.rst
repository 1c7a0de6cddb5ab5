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

A1 is not signed off. Both scripts ran on the current A0 (top-17, gather-5)
with ``make eco-level``: gather's status change took spare group
``spare_1_4`` and 15 nets, the top's arbitration change the hub group
(``spare_hub_SDFHx1_1`` 6.1 um from the tie) and 9 nets, each with no cell
added, moved or resized.

* The top's A1 layout misses setup by 49.0 ps at the slow corner in the
  flow's final report, from ``u_hub.u_request_queue0.head_valid`` through
  the arbiter to the head clock gates of the write queues. In A0 the
  priority is a tie, so these paths are constant and untimed. The 60 ps
  reserve that the A0 flow keeps (``FHS_GRANT_RESERVE``) is set through the
  gates that the priority module's own tie drives, but the floorplan gives
  each load of a tie a copy of its own, and the gates behind the copies
  (``_28586_`` among them) got no reserve; the A0 sign-off's 73.6 ps on the
  path through ``_28589_`` says nothing of them. A0 needs the reserve on
  every load that the synthesized netlist gives the priority, timed with
  the priority free rather than constant, and then a new A0.
* Gather's A1 layout meets the flow's timing (+19.8 ps setup, +6.2 ps hold).
  Its ``[frozen]`` check (``--only frozen,goals``, run ga1-frozen) fails on
  15 new V1 vias on the rewired pins, which the check counts under M1; the
  requirement keeps M1 and what lies below it, and the GDS XOR is the check
  of that. No exception has been written for them.
* The goal ``cells_removed`` reads 1 at gather, while the instance lists of
  the start and final databases are equal; its cause is not found.
* On these layouts the GDS XOR below V1 found no difference at any level
  (19 layers at the slice and gather, 21 at the top), and equivalence proved
  gather's and the top's A1 netlists equal to the patched RTL
  (``make eco-xor eco-equiv``), and the clock figures (SS 379.9 to 473.8 ps,
  skew 93.9 ps) and every scan chain held after the change
  (``make eco-checks``). The bench on the A1 netlists
  (``make eco-bench``) and both A1 sign-offs beyond ``frozen`` and ``goals``
  at gather were not run on this A0.
