Slice at full function
======================

The slice was rebuilt from the full-function RTL at commit ``c945bc1``: the
tag gives each tile's count and widths, the banks place each row by 64-bit
unit, and the decoder cuts the deltas out by width. Synthesis gives 11,525
cells (1,738 um2 of logic) against 6,540 before, so the outline was resized
for a 62% start, 130.16 x 102.60 um (372 rows in place of 340). The macro
placement and the pin scripts took the new height without change.

The first layout (slice-4) routed clean with +12.9 ps of setup and +2.6 ps
of hold in the flow's report. Sign-off's layout and timing checks on it
passed, but with +1.9 ps of hold at the fast corner::

    figures: synth_cells=11519 die_area_um2=13354 core_area_um2=12854
    cell_area_um2=2376.9 setup_slack_ns=0.022203 hold_slack_ns=0.001914

Flat across the levels a block's hold reads a few ps worse than alone, so
the slice's hold margin went from 5 to 12 ps (slice-5). The first whole
sign-off run on slice-5 (slice-so4) passed every check but ``record``,
whose figures the change had moved, and ``design``, which refused the
top's new parameter override of its partitions. That override was taken
out again, and the 8-lane bench compiles copies of the RTL with LANES 8 as
their default instead. The second whole run (slice-so5) wrote the new
figures with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-so2 (old RTL)
     - slice-4
     - slice-so4 (slice-5)
   * - synthesized cells
     - 6,540
     - 11,525
     - 11,519
   * - die (um)
     - 130.16 x 93.96
     - 130.16 x 102.60
     - 130.16 x 102.60
   * - routed cell area (um2)
     - 1,475
     - 2,377
     - 2,410
   * - setup at SS (ps)
     - +57.6
     - +22.2
     - +22.0
   * - hold at FF (ps)
     - +3.5
     - +1.9
     - +8.9
   * - power at the workload (mW, estimate)
     -
     -
     - 68.7

The decoder's stage sets the slice's setup now: the one-hot segment select,
the width select and the 8-bit add take most of a cycle after the row
register. The figures rest on the typical-only SRAM models.
