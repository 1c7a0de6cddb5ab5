Top with the full-function slice
================================

The top was rebuilt around the resized slice (11,525 cells, 130.16 x
102.60 um) and gather at its 62% outline, with the grid, spine and spare
fixes of ``top_ir.rst``, ``top_floorplan.rst`` and ``top_clocks.rst``.

The first build with the new slice (top-7) missed setup by 12.8 ps at the
clock gate of a write queue's head, whose enable comes from the arbiter
through the hub's send logic while the gate sits 190 ps early in the tree.
With the new grid and floorplan (top-8) setup met (+4.8 ps) but one port
path lost hold to routing::

    Startpoint: px1_ready (input port clocked by clk)
    Endpoint: u_pixel_port1.gather_credit$_DFF_P_
                             -14.5   slack (VIOLATED)

Hold is repaired after the tree with placement parasitics and a 20 ps
margin, and the routes moved this path's capture clock by more than that.
The top now repairs hold once more after global routing, with the global
routes' parasitics and for hold alone, since a full repair at that stage
had buffered far more nets than the rows hold (``global_route_hold.tcl``).
That step added 1,440 hold buffers, and the next build (top-9) met both.

.. list-table::
   :header-rows: 1

   * - figure
     - top-so1 (old slice)
     - top-7
     - top-8
     - top-9
   * - setup at SS (ps)
     - +13.8
     - -12.8
     - +4.8
     - +1.5
   * - hold at FF (ps)
     - +2.9
     - -2.7
     - -14.5
     - +3.8
   * - widest channel (um)
     - 12.002
     -
     - 11.97
     - 11.97
   * - spare share
     - 3.36%
     -
     - 2.49%
     - 2.49%
   * - skew across the levels, SS (ps)
     - 116
     -
     -
     - 93.4

Slack in the table is from the flow's final report, which times as
sign-off does (``final_timing.rst``). The whole sign-off run on top-9 is
top-so4; its verdict is below. The project's flat timing across the levels
misses by 20.6 ps on ``tw_data[253]`` into its port register: the port
registers sit at the early end of the top's tree, while flat the port
budgets count from a mean arrival that includes the partitions' later
registers. The top alone meets. Moving the port registers later in the tree
is the next step and was not tried. The spare check finds one point in the
rows east of gather 21.1 um from a group, since the narrower gather opened
rows that the top's spare sites do not follow.

A later trial with the slice 1.62 um taller, for a 62.0% start by the
project's check (slice-6), left the top's global route with an overflow of
9,575 and detailed routing with unrouted nets (top-10), so the slice went
back to its 102.60 um outline.
