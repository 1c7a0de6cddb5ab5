Top LVS shorts
==============

Sign-off's LVS of ``fhs_top`` on the top-9 layout (run so-lvs9, the same
layout as the whole run top-so4) traced six shorts in the GDS, while the
router and sign-off's routing trace of the database found none::

    fail shorts: 6 shorts: _09718_ to _09721_, _10148_ to _10161_, _10426_ to _10497_,
        _10308_ to the inside of u_gather, _10542_ to _10557_ and 1 more

Cause
-----

Every net named ends on a pin of gather's east edge, where 580 pixel
outputs stand on M3 to M6 at a pitch of 0.128 um or less. The abstract
blocks each layer of a partition but for a cutout around each pin, two
spacings wide, so that the top can reach the pin. On that edge the cutouts
merge into one strip, 0.134 um deep, and gather's own routing runs inside
it. ``_09721_`` reaches ``px0_data[142]`` on M6 with a via down from M7
and an M6 wire at y = 7.504 um, which lies on gather's own M6 wire of
``px0_data[139]`` (local 258.067 to 258.105 um, 7.488 to 7.520 um). The top
routed there because the abstract showed nothing, and the GDS, which holds
gather's metal, joined the two nets through it.

Fix
---

The abstract (``flow/common/abstract.tcl``) now adds to the blockage every
wire, via and supply shape of the partition that meets the cutout of a pin
of another net, clipped to that cutout and never over the net's own pin:
1,975 shapes in gather and 40 in the slice. The top then spaces its wires
from gather's metal as from any wire. The top places from views without
those shapes and adds them to the masters before global routing, since the
placer reads them too and they moved the tree (``top_closure.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - LVS shorts
   * - so-lvs9
     - top-9, abstracts without the partitions' metal
     - 6
   * - top-so5
     - top-17, the partitions' metal in the masters from global routing on
     - 0 (LVS passes)

New class
---------

The same run's routing check, the router's checker run afresh with the
technology LEF's rules, now found the top's wire ends too close to that
metal::

    fail rules/Lef58EolKeepOut/M4: 758: _09580_ and inst:u_gather at 277.098 2.064 um ...
    fail rules/Lef58EolKeepOut/M6: 1475: _09578_ and inst:u_gather at 277.103 22.080 um ...

Every marker is a point at the inner end of one of gather's east pins (on
M4 at x = 277.098 um, where the pin of ``px0_credit`` runs from 277.098 to
277.182 um). Read from the top's database, the blockage that touches each
pin end has the pin's own width and track: it is the pin's own wire, which
leaves the pin inwards. On a dense edge that wire lies inside the
neighbouring pins' cutouts, so the rule above blocked it, and only the pin
box itself was kept open; the checker then saw a blockage of no net
abutting the end of a wire of the top. The router's own check in the flow
does not count such an abutment; sign-off's checker does.

Fix: nothing inside a net's own cutout is blocked for that net
(``flow/common/abstract.tcl``). Another net's wire in the same place stays
blocked, so the top still cannot lay a wire on it; the pin's own wire
inside its cutout is the pin's net, which the top spaces from anything else
as it spaces from the pin. Gather's abstract now blocks 933 shapes (from
1,975), the slice's 40 as before; the placement views are unchanged byte
for byte, so the top places and builds its tree as before (3,046 hold
buffers after the tree, 1,366 at global route, as top-17).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - routing check
     - LVS
   * - top-so5
     - top-17
     - 2,233 end-of-line markers
     - pass
   * - so-top18-routing, so-top18-lvs
     - top-18 (the fix alone)
     - pass (the pending row's items gone)
     - pass
