Integration notes
=================

Lemongrass-FHS is delivered as the hardened block ``fhs_top``, with the four
slices and gather already placed inside it. The chip places it as one
rectangle and connects its ports, clocks, supplies and scan chains as
described here. Port behaviour is in the interface specification. Figures
marked as first estimates are replaced by the signed-off figures at release.

Outline and ports
-----------------

The outline is a rectangle of about 306 x 382 um (first estimate). Every
signal pin is on one of three edges.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - width
     - clock
   * - west
     - ``clk``, ``rst_n``
     - 1, 1
     -
   * - west
     - ``tw_valid``, ``tw_ready``, ``tw_addr``, ``tw_data``
     - 1, 1, 24, 256
     - ``clk``
   * - west
     - ``vec_valid``, ``vec_ready``, ``vec_data``
     - 1, 1, 64
     - ``clk``
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 9, 9
     -
   * - east
     - ``px0_valid``, ``px0_ready``, ``px0_data``
     - 1, 1, 512
     - ``clk``
   * - east
     - ``px1_valid``, ``px1_ready``, ``px1_data``
     - 1, 1, 512
     - ``clk``
   * - north
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_we``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - 1, 1, 1, 1, 1, 4, 32, 32
     - ``reg_clk``

``clk`` enters at the middle of the west edge, level with the channel
between the slice rows. The LEF gives each pin's layer. The block routes
signals up to M7, and M8 and M9 over it carry its own supply mesh, so the chip
routes no signals over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - insertion delay inside the block
     - skew inside the block
   * - ``clk``
     - 0.7407 ns (1.35 GHz)
     -
     - at most 640 ps from the port to every register and SRAM clock pin
     - at most 120 ps
   * - ``reg_clk``
     - 5.0 ns (200 MHz)
     - asynchronous to ``clk``
     - small; it clocks only the register port's interface registers
     -
   * - both, shift mode
     - 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     -
     -

The chip balances its own ``clk`` tree to the block's insertion delay, which
is set at 640 ps or less to match the flow engine and the synthesis unit. The
released figure comes from the block's timing reports at the slow and fast
corners.

``reg_clk`` must not run slower than about 160 MHz. The core holds its
in-reset level 24 core cycles after a reset, which covers a ``reg_clk``
period of up to about 6 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - shortest pulse
     - effect
   * - ``rst_n``
     - ``clk``
     - 3 ``clk`` cycles
     - core registers, queues and buffers; the tag arrays are cleared in the
       256 cycles after it, with ``tw_ready`` and ``vec_ready`` low
   * - ``reg_rst_n``
     - ``reg_clk``
     - 3 ``reg_clk`` cycles
     - the register port's interface registers only

Both resets may be asserted and released asynchronously, because each is
synchronized inside the block. Either can be applied alone. The register
master must drop ``reg_req`` while ``reg_rst_n`` is low and treat an access
cut by it as one that may or may not have happened.

Timing budgets at the ports
---------------------------

The block meets these budgets at the slow corner (SS, 0.63 V, 100 C) with
OCV, with 22 ps setup and 8 ps hold uncertainty. Each input is driven by a
BUFx2 cell and each output loads 5 fF. The chip must deliver inputs and take
outputs within the rest of the period.

The budgets count from the mean arrival of each clock at the block's
registers, not from its clock port. The hand-off SDC gives that reference as
the register clock pin whose latency lies nearest the mean at every corner
(``-reference_pin``), with the mean latency at each corner in a comment.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block, in and out
     - left inside the block
   * - ``tw_*``
     - ``clk``
     - 400 ps
     - 318.7 ps
   * - ``vec_*``
     - ``clk``
     - 330 ps
     - 388.7 ps
   * - ``px0_*``, ``px1_*``
     - ``clk``
     - 300 ps
     - 418.7 ps
   * - ``reg_*``
     - ``reg_clk``
     - 2.5 ns
     - 2.478 ns
   * - every port, shift mode
     - 10 ns
     - 40% of the period
     - 60% of the period

Every output is driven from a flip-flop, and every input goes to a
flip-flop within the budget above.

Power
-----

The block has one supply pair, VDD and VSS, on the M8 and M9 mesh. The
sources are the chip's bumps over the block, one square array in which VDD
and VSS alternate along every row and every column.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SRAM power
     - 176 mW (16 x 256x128 at 9 mW, 8 x 256x34 at 3 mW, 2 x 256x64 at
       4 mW)
   * - power of the partitions at the workload (estimate, typical-only SRAM
       models)
     - 68.69 mW a slice, 30.61 mW for gather, from their sign-off runs; the
       grid is sized for 72.6 mW a slice, with its logic at 2.5 times its
       present size
   * - bump pitch
     - 35.54 um in x and y, the largest pitch at or under 40 um that divides
       the distance between the slice columns' centre lines; 18 um
       footprints
   * - bump array
     - 8 columns at x = 23.76 + 35.54i um, half a pitch off the partitions'
       centre lines, and 8 rows at y = 18.18 + 35.54j um, VDD where i + j is
       even and VSS where it is odd, 32 bumps a rail over the
       314.3 x 285.1 um block (``build/fhs_top/bumps.toml`` gives each)
   * - supply pins
     - M9 straps, 2.0 um wide, VSS at x = 1.5 + 6k um and VDD at
       x = 4.5 + 6k um over the full height; each bump lands on the three
       straps of its net under its footprint
   * - static IR drop inside the block
     - at most 2.5% a rail from the bumps to every cell (2.0% in the top's
       grid, 0.5% in each partition)
   * - static IR drop in the top's grid, from the bumps to the partitions'
       pins (estimate, typical-only SRAM models)
     - 1.88% on VDD (13.1 mV) and 1.93% on VSS (13.5 mV), both at gather,
       at 0.7 V with the partitions' own powers (68.69 mW a slice, 30.61 mW
       for gather; sign-off run top-so9)

The block needs micro-bumps at 40 um or finer. The pitch and the array
follow the floorplan, so a resized partition moves them; the figures above
are those of the current outline.

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - through
     - clock in shift
   * - 0 to 7
     - top, slices 0 to 3, gather
     - ``clk``
   * - 8
     - ``reg_clk`` registers
     - ``reg_clk``

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains invert,
because ASAP7's scan flop has only an inverted output. In shift mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns (100 MHz).
Clock gates inside the block are transparent when either is 1. The chain
lengths are stated with the netlist at release.

Hand-off views
--------------

For each revision, A0 and A1, the block is handed over as:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout of ``fhs_top`` with its partitions and SRAM
       abstracts
   * - LEF
     - the outline, pins and blockages of ``fhs_top``: every routing layer
       up to M7 is blocked but for a cutout round each pin (twice the
       layer's spacing), with the block's metal of other nets inside the
       cutouts
   * - Liberty
     - timing model of ``fhs_top`` at the slow and fast corners
   * - netlist
     - Verilog netlist of every level, scan inserted
   * - SPEF
     - parasitics of every level
   * - SDC
     - constraints of every level, in ``func`` and ``shift`` modes
   * - sign-off configurations
     - the sign-off configuration of every level and revision

A1 differs from A0 only above M1, and a GDS XOR of the two shows no
difference below V1.

The block's own metal on a pin's track may start 40 nm past the pin's
inner end, which the kit's end-to-end spacing allows, while the LEF's
blockage starts only at the cutout's edge. A chip-level route must
therefore not carry metal on a pin's track past the pin's inner end: the
top's router, left to itself, put via enclosures up to 13 nm past the
partitions' pins, one of them 38 nm from a slice's via (M4.S.2 asks
40 nm). The top's flow holds its router to the pin ends with a blockage
on each pin's track from the end-to-end spacing to the cutout's edge, a
list that each partition's flow writes beside its abstract
(``build/LEVEL/LEVEL_cutout_metal.txt``, rows marked ``stub``) and that no
LEF carries, since inside the pin's end-of-line keep-out the router check
marks such a blockage.

Revision A1
-----------

A1 is built from the routed A0 by a script a level on its database. It
rewires spare cells with metal above M1 and adds, moves and resizes no cell,
so the cells, ports, pins, outline, clock tree and scan chains of A0 stay.
The slice is the same in both revisions.

.. list-table::
   :header-rows: 1

   * - change
     - seen at the ports
     - level
   * - arbitration
     - on a slice conflict the reference that lost the last conflict gets
       the slice, and the forward reference gets the first one after a core
       reset; only timing changes, never data
     - top
   * - clamp status
     - ``STATUS`` bit 1 is set when the clamp moves a reference, stays set,
       reads as 1 once and is cleared by the read of ``STATUS``; a clamp in
       the cycle of that read sets it again; a core reset clears it and a
       register-port reset leaves it
     - gather

A1's top also drives gather's status output, which A0 held low, on to the
register file through two spare inverters of the top that split its 108 um
wire. Both A1 routes hold every other wire, so that below M2 only the
change's nets move; the cells and M1 are A0's. Both A1 layouts meet timing
(the top +24.5 ps setup at SS and +13.0 ps hold at FF, gather +21.3 ps and
+4.6 ps, in their sign-off runs), since A0's timing ECO
times the paths that A1 opens (``runs/a1_timing.rst``).

The hand-off views of both revisions have the same names, pins and
constraints. ``make handoff REV=A1`` collects those of A1, with the slice's
A0 views, and ``make eco`` builds and checks A1 from a built A0.
