Gather outline from its own area
================================

Gather started at 58.8% against the specification's 62% (gather-3), because
its width was the top's, the two slice columns and the spine, and its height
the 42 um vector stores. The floorplan check failed::

    FAIL  utilization: 58.8% of the core from the synthesized cells and macros (start at 62%)

Fix
---

``flow/fhs_gather/outline.tcl`` now sizes the outline before the floorplan
from the netlist that it reads. The core is as low as the upright stores
allow in whole rows, and as wide as the synthesized cells and stores need at
``START_UTILIZATION``, in whole sites::

    [INFO FLW-0905] cells 5281.8 um2 and stores 1404.5 um2 at 62%: core 256.01 x 42.12 um, outline 258.17 x 44.28 um

The outline no longer depends on the slices, which are being resized. The
top's geometry already takes the wider of gather and the slice columns and
centres gather under them, so the top's scripts are unchanged. Gather now
stands at x = 19.01 um, with 7.0 um of the top's rows beside it on the west
and 7.1 um on the east, which join the west and east rings. The channel
above gather stays 12 um, and the die is 314.27 x 267.84 um.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - start
     - cell area routed (um2)
     - global-route overflow
     - router violations
     - setup SS, hold FF (sign-off)
   * - gather-3
     - 272.32 x 44.28
     - 58.8%
     - 7,224.9
     - not read
     - 0
     - +32.3, +4.5 (gather-so3)
   * - gather-4
     - 258.17 x 44.28
     - 62.0%
     - 7,193.7
     - 6,751 tracks on 6,079 edges, all with free tracks
     - 0
     - +19.3, +6.2 (gather-so4)

Gather's own floorplan, SLVT (10.6%) and spare checks pass on gather-4. The
top with gather-4 (top-6) routed with no router violation and no
global-route overflow; its floorplan check still fails only on the
12.002 um spine and its spare check only on the 3.36% share, as listed. Its
hold miss is in ``final_timing.rst``.

Not run: whole sign-off runs of either level, the flat timing and clock
checks across the levels, and IR drop of the new outline.
