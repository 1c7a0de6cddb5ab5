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
top-so4. Its slack, clocks, electrical, crossings, bench, coverage, mutants
and equivalence checks passed; two failed::

    fail drop/VDD: 2.1106 % (at most 2), 14.8 mV at u_gather (148.095, 20.877)
    fail shorts: 6 shorts: _09718_ to _09721_, _10148_ to _10161_, _10426_ to _10497_,
         _10308_ to the inside of u_gather, _10542_ to _10557_ and 1 more

VSS passed. The grid was derived with gather 270 um wide, where a bump
column and the centre straps stood on its centre line (1.66% then); gather
at its 62% outline is narrower, and its pins moved against the straps. The
shorts are new in this layout, which carries the new M7 straps over the
partitions and the hold buffers placed after global routing; they are not
yet diagnosed. The DRC windows of the run had not finished when this record
was written. The project's flat timing across the levels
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
