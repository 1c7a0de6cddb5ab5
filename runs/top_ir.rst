Top static drop
===============

Sign-off's drop check of ``fhs_top`` failed in run top-so1 with 4.08% on
VDD and 6.11% on VSS against the top's 2.0%. A rebuild at this commit gave
the same figures once the partitions drew their power (run so-ir0, with
``macro_mw`` set to the partitions' own 67.9 and 31.5 mW)::

    fail drop/VDD: 4.0776 % (at most 2), 28.5 mV at u_slice1 (219.24, 207.177)
    fail drop/VSS: 6.1057 % (at most 2), 42.7 mV at u_gather (148.086, 20.493)

The flow's own estimate (``make ir``) could not run on the top before: it
needs the M8 and M9 resistances, the bump sources and the partitions'
powers, which the top's settings now give (``SUPPLY_LAYER_RC_TCL``,
``IR_SOURCES``, ``PARTITION_POWER_MW``).

Causes
------

* Sign-off takes each supply pin's current in at the pin's centre and
  carries it along the pin to the nearest M7 strap of its net. Gather's
  eight VSS pins met their nearest strap 4.46 um away (the channel strap at
  143.628 um), so 6 mA a pin ran through 5.9 ohm of 0.288 um M6, while a
  VDD strap stood 0.2 um from the centre. That is why VSS dropped half again
  as much as VDD::

      M6 143.628, 33.993 to M6 148.086, 33.993: 5.950e-03 A   (VSS)
      M6 147.880, 39.777 to M7 147.880, 39.777: 1.012e-02 A   (VDD, the via at the centre)

* The two bump arrays started at their own corners, VDD at 18 um and VSS at
  36 um, so VSS had 56 bumps against VDD's 63 and none within 36 um of the
  south edge, where gather lies.
* Over the slices the top laid M7 only across the SRAM band. The decoder and
  the 24 um spine strip, 50 um of each M6 pin, had no strap, which the
  flow's estimate (current spread over the pins) showed as 17.5%.
* In the channels the M7 straps stood 17.28 um apart on each net, and the
  write queues in the middle channel lost 17 mV along their M1 and M2
  rails (flow's estimate, run top-ir1).

Fix
---

The grid is derived from the partitions' currents in the plan (Power). Over
each partition the M7 straps (0.544 um) cross every supply pin at the M9
pitch and stand under the M9 straps of their own net; over the slices'
spine strips they stand at twice that pitch. A VSS and a VDD strap stand
either side of each partition's centre line, 0.2 um apart. M8 carries
0.49 um straps at 1.62 um a net and M9 2.0 um straps at 6 um a net. The
channel straps stand at 8.64 um a net, with one more of a net near either
edge of a vertical channel that has none within 6 um. The bumps form one
array with VDD and VSS alternating, at 35.54 um, so that a bump column
stands on the centre line of each slice column and of gather.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - flow's estimate VDD / VSS (0.63 V)
     - sign-off VDD / VSS (0.7 V)
   * - top-0 (the top-4 layout rebuilt), so-ir0
     - as committed
     - 17.47% / 17.70%
     - 4.08% / 6.11%
   * - top-ir1, so-ir1
     - M7 over the whole partitions under M9, new M8 and M9, 40 um bumps
     - 2.72% / 2.48%
     - 2.31% / 3.09% (16.2 mV at u_gather, 21.6 mV at u_slice0)
   * - top-ir2
     - channel M7 at 8.64 um
     - 1.43% / 1.72%
     - not run
   * - top-ir4, so-ir4
     - centre straps, bump columns on the partitions' centre lines
     - 2.39% / 1.86%
     - 1.66% / 1.38% (11.6 mV at u_gather, 9.68 mV at u_slice1)

The flow's estimate loads the slices with 72.6 mW (their logic at 2.5 times
its size) at 0.63 V, sign-off with their own 67.9 mW at 0.7 V. In top-ir4
its worst point is the clock port's first buffer at the west edge
(15.0 mV), which lies 41.5 um from the first bump column: the array keeps
whole footprints inside the die, so the column at 6 um falls away.
Sign-off reads 7.9 mV there, under its partition figures. The partitions read
1.0 to 1.1% (slices) and 0.4 to 0.7% (gather) in the flow's estimate.

Run top-ir3 (the centre straps 0.1 um apart) was stopped in detailed
routing: the grid had dropped every centre VDD strap against the spacing
of its VSS neighbour, which the DEF showed. At 0.2 um both stand.

Not checked
-----------

* Sign-off ran with a copy of ``signoff/fhs_top.toml`` whose
  ``[power.sources]`` are those of ``build/fhs_top/bumps.toml`` and whose
  ``macro_mw`` gives the partitions' own powers, since this build had no
  earlier partition run for sign-off to take them from.
* The grid's DRC (``--only drc``) and the routing of a slice at its new
  size. The M8 and M9 straps and the cut pitches are those the machine's
  notes list as passing, M8 at 0.49 um excepted.
* Current density, which sign-off does not judge.

Bump columns off the centre lines
---------------------------------

Gather at its 62% outline (258.17 um wide) spans one bump row, and its
supply current enters at its pins' centre line, x = 148.095 um. The bump
column on that line carried a VSS bump in gather's row, so VSS read 7.5 mV
there while the nearest VDD bumps stood a whole pitch away, 33 to 36 um, and
VDD read 14.8 mV (2.11%). The whole run top-so4 loaded the slices with no
power, since their own last run was of another outline; runs ir-a and ir-b
set the partitions' powers from their own sign-off (68.66 and 30.65 mW) on
the top-9 layout, with ``--only ir``::

    ir-a  columns on the centre lines      VDD 2.115% (14.8 mV, u_gather)   VSS 1.329% (9.31 mV, u_slice1)
    ir-b  columns half a pitch off them    VDD 1.881% (13.2 mV, u_gather)   VSS 1.932% (13.5 mV, u_gather)

.. list-table::
   :header-rows: 1

   * - run
     - gather VDD / VSS
     - slices VDD / VSS (worst)
     - top's own cells
   * - ir-a
     - 14.8 / 7.5 mV
     - 8.7 / 9.3 mV
     - 5.7 / 6.7 mV
   * - ir-b
     - 13.2 / 13.5 mV
     - 12.2 / 12.0 mV
     - 6.8 / 6.9 mV

Half a pitch off, each net has a bump 17.8 um either side of gather's
centre line, and gather's worst falls under the limit on both nets; the
slices, which span three rows, lose some of their margin. Most of
gather's drop is local: with a VSS bump straight above it VSS still read
7.5 mV, against 13.5 mV at 17.8 um and 14.8 mV at 33 um. The grid itself is
unchanged, so only the sources move (``bumps.tcl``, ``make bump-sources``).
The margin left is 0.07 points; a wider strap pitch near gather's centre
was not tried.
