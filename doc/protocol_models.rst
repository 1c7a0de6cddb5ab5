Protocol models
===============

Two protocols of Lemongrass-FHS decide correctness across clock domains and
across partitions, so we model-checked them before their RTL. A third model
follows a slice's pipeline cycle by cycle where beats and tile writes meet on
one tile. The models are Murphi, checked with Rumur, and run by ``make model``
outside CI. Each model is followed by faulty variants that must fail with a
named check, which shows that every check can fail.

Register port
-------------

``model/register_port.m`` holds the master, the ``reg_clk`` side of the port,
the core side and the three synchronized crossings (request, acknowledge,
core-in-reset level). The port has the RTL's registers: the sampled request,
the pending and acknowledged flags, the sampled fields of the access and the
fields held for the core. ``reg_ack`` is set only at an edge at which
``reg_req`` is high, so it falls at the edge that first sees ``reg_req`` low,
one edge before the port releases the access. The master acts between two
edges on what the port shows after the first. It may keep ``reg_req`` high for
one edge after ``reg_ack`` and for as long as a core reset hides ``reg_ack``,
and it may raise its next access as soon as it sees ``reg_ack`` low. Time is
two interleaved clocks with six or seven ``clk`` edges between two ``reg_clk``
edges. A synchronizer's first stage may settle either way when its input
changed within the last source period, so each crossing has a latency of one
to two receiving cycles and can lose a short pulse. Either reset can start at
any edge of its own clock and last any number of cycles from one, and a core
reset can come again during its own hold.

Checks:

* an access takes effect at most once between two core resets, and exactly
  once when no reset meets it;
* the core never performs an access that is not outstanding;
* read data at ``reg_ack`` belongs to the access;
* the core samples the address, and the port the read data, only when it has
  been stable for a full period of the sampling clock;
* ``reg_ack`` is low from the fourth ``reg_clk`` edge after the core's reset
  begins until the port has seen the core out of reset;
* with no reset, an access finishes within 8 ``reg_clk`` edges of
  ``reg_req`` (9 from the master's edge that raised it), and likewise after
  the core's hold ends;
* ``reg_ack`` never rises while ``reg_req`` is low;
* an acknowledge that the port's state does not expect is an error (a
  rising acknowledge while idle, while waiting out a core reset, or after the
  access).

Decisions the model forced:

* The core arms for a request only on a request seen low after its 24-cycle
  hold has ended. If it may arm during the hold, a request raised by the port
  just before it sees the in-reset level is served after the hold and then
  raised again, so the access takes effect twice. With arming during the hold
  24 cycles is the least hold that passes, with arming after it 17.
* The core's read-data register is not cleared by the core reset. It is a
  qualified crossing, and a reset in the ``reg_clk`` cycle in which the port
  captures it would change it under the capture.
* The port samples the access's fields at every edge at which ``reg_req`` is
  high and the port is idle, and also at the edge that releases an
  acknowledged access. ``reg_ack`` falls while the port still holds the
  access as acknowledged, and a core reset lowers it earlier still, so the
  master can raise its next access by that edge. Sampled only with the port
  idle, the port then sends the previous access's fields to the core, which
  repeats that access and never performs the new one.
* ``reg_ack`` needs ``reg_req`` high at the edge itself, not only in the
  port's sample of it. A master may hold ``reg_req`` through a core reset and
  lower it one edge before the port sees the core out of reset. With
  ``reg_ack`` set from the sample, it then rises for one cycle with no
  request out, which the master could take for the acknowledge of its next
  access.
* ``reg_rst_n`` also resets the master's access. A master that kept
  ``reg_req`` high across it would have its access performed twice.
* After ``reg_rst_n`` the port waits for the acknowledge to be low before a
  new request. At the specified clocks the reset's shortest length already
  covers the core's acknowledge, and the model also passes without the wait.
  We keep it because it costs one gate and does not depend on the clock
  ratio.

Results:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (4 threads)
     - result
   * - register port
     - 1,037,650
     - 7 s
     - pass

.. list-table::
   :header-rows: 1

   * - faulty variant
     - check that fails
   * - no hold, or a hold of 16 cycles
     - access took effect twice, or an acknowledge while the port waits out
       the core reset
   * - arming during a 23-cycle hold
     - the same
   * - read data cleared by the core reset
     - port sampled read data while it changed
   * - ``reg_ack`` required low from the third edge
     - ``reg_ack`` low while the core is in reset
   * - access bound of 7 edges
     - access not finished in time
   * - fields sampled only while the port is idle
     - core performed an access that is not outstanding
   * - ``reg_ack`` set from the sample of ``reg_req``, with that port's
       access bound of 9 edges
     - ``reg_ack`` rose without a request

Left out: the register file's contents (an access is its number modulo 3,
which the read data carries), the ``reg_we`` distinction (a read and a write
take the same path) and a register clock slower than 5 ns. The 24-cycle hold
covers a ``reg_clk`` period up to about 6 ns.

Beat hub
--------

``model/beat_hub.m`` advances one core cycle per rule. It holds two paths, two
slices and one tile, which lives in slice 0. Gather issues the beats of each
pair in column order (4 beats of one column on one slice, or 8 beats that
alternate between the two slices) against its credits. The hub has the
request queues of 4 entries, the pair numbers modulo 4 and the lockstep rule,
the arbiter with the losing request held, the credit register, the write
queue of 2 commands with the 7-cycle forced slot, the grant delay lines and
the crossbar register. Slice 0 reads and writes its tag array and banks at
fixed stages. The writer replaces the tile by clearing the tag, writing the
sectors and writing the tag.

Checks:

* at most one beat or write enters a slice in a cycle;
* every return is the beat of the path whose delay line selects it, and each
  path's returns come in request order;
* a beat sees exactly the commands that its slice took before it, and never
  pairs a tag with sectors of another version;
* the paths never stand more than one pair apart, and lockstep never blocks
  both;
* a waiting write is sent within 8 cycles;
* an eligible request is granted within 6 cycles (5 cycles of waiting: up to
  4 conflicts lost to a single-column winner, and one forced write slot).

Decisions the model forced:

* A request of pair ``n`` is eligible when the other path's count of
  finished pairs, modulo 4, is ``n`` or ``n + 1``. Since the paths are never
  more than one pair apart, the modulo-4 numbers never alias.
* A cycle in which beat grants to a slice are withheld for a write is not a
  conflict. It neither counts in ``CONFLICTS`` nor changes the A1 priority.
* The tag array is written at the stage where beats read it. Written later,
  a beat entering just after a tag write reads the old tag.

Results:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (4 threads)
     - result
   * - A0 priority
     - 4,687,188
     - 107 s
     - pass
   * - A1 priority, wait bound of 2
     - 6,984,072
     - 157 s
     - pass

.. list-table::
   :header-rows: 1

   * - faulty variant
     - check that fails
   * - no forced write slot
     - tile write not sent within 8 cycles
   * - writer that does not clear the tag first
     - beat mixed a tag and sectors of different versions
   * - no lockstep
     - eligible beat request waited too long
   * - tag written at the bank stage
     - beat read a tag out of order
   * - wait bound of 4 with A0 priority
     - eligible beat request waited too long
   * - wait bound of 1 with A1 priority
     - eligible beat request waited too long

With A1 priority an eligible request waits at most 2 cycles: one lost
conflict, after which it has the priority, and one forced write slot.

Cut down to finish within five minutes:

* The slice is modelled with three stages (tag, bank, return) and the
  crossbar with one register, against seven and two in the design. All slices
  and both delay lines keep equal latency, which is all that the order and
  ownership checks use. With four slice stages and two crossbar registers the
  A0 run passed with 14,287,710 states in 382 s.
* Gather pauses only between pairs. A pause inside a pair (a full return
  buffer behind a stalled pixel port) is left out, and so are the return
  buffers and pixel ports.
* Only 16 lanes (4 beats a column). Tile writes go only to slice 0, as
  single sector and tag commands. Beat and pair numbers are renumbered each
  cycle relative to the oldest outstanding one, which changes no decision.
* The write queue holds 2 commands, as in the design since the top's
  middle channel asked for it. With 4 the A0 run passed as well, with
  6,782,574 states in 161 s. The depth changes only how many writes wait, not
  when the head write is sent.

Slice pipeline
--------------

``model/slice_pipeline.m`` advances one core cycle per rule. It holds one tag
entry, a pool of two units of four sectors and the three slice stages from
the input register to the bank stage, each with the item it holds: a beat
with the entry it looked up, a tag write or clear, or a sector write with its
unit and data. A tile takes one or two units, starts at either unit and may
run across the end of the pool. The data of a unit is the number of the tile
it was written for, and a tag carries the number of the tile whose widths it
gives. In every cycle the slice takes nothing, a beat or the writer's next
command, so commands may come in consecutive cycles with beats between any
two of them. The writer replaces the tile by a clear, the writes of the new
tile's units and its tag write. It chooses the new tile's place and size at
the clear.

A beat looks up the entry at the input register (stage 0) and reads the units
of the tile it found at stage 2. A tag write or clear acts on the entry at
stage 0. A sector write reaches the units at stage ``WRITE_DELAY``, which is
2 in the design.

Checks:

* a beat reads only units that hold the tile its lookup named, so it returns
  the old tile, a miss or the new tile and never a mix;
* a beat returns exactly the tile, or the miss, that the commands taken
  before it leave, and no command taken after it changes that;
* from every state the writer can finish its replacement with no command left
  in the stages (a liveness property), and no state is stuck.

Decisions the model forced:

* A sector write must reach the banks at the stage where beats read them, two
  cycles after the tag stage. With a delay of 0 the sector write taken two
  cycles after a beat reaches the banks in the cycle that the beat reads them
  (trace below). With a delay of 1 the data checks pass, because a beat that
  hits and the sector write taken one cycle later never share a unit, but the
  two use the banks in one cycle, which single-port banks cannot do. With the
  equal delay, one item a cycle at the input register is one access a cycle
  at the banks, and the hub needs no hold after a clear.
* A beat at stage 0 reads the entry before a later stage writes it in the
  same cycle. The tag must be written at stage 0: written one stage later, a
  beat taken just after the new tag reads the cleared entry and misses.
* Where a sector write and a beat meet at the banks in one cycle, the model
  takes either order. They meet only in the faulty variants, and taking both
  orders assumes nothing about the macro in a cycle that is a fault anyway.
* Tile numbers count back from the newest tile, and every tile older than the
  previous one has the same number. No beat in flight can name one of those,
  because two clears are at least four cycles apart.

Results:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (4 threads)
     - result
   * - write delay 2 (``make model``)
     - 828
     - under 1 s
     - pass
   * - write delay 1 (by hand, not in ``make model``)
     - 644
     - under 1 s
     - pass

``make model-race`` runs the faulty variants. It is not part of
``make model`` and passes only when each variant fails with its check.

.. list-table::
   :header-rows: 1

   * - faulty variant
     - check that fails
   * - write delay 0, sector writes going straight to the banks
     - beat read sectors under another tag than its lookup found
   * - tag written one stage after the tag stage
     - beat result differs from the tile as taken
   * - writer that repeats its tag write
     - liveness "replacement finishes"

The table gives the trace of write delay 0. Cycle 0 is the cycle in which
the slice takes the beat. Tile A is present at unit 0 and the writer puts
tile B there.

.. list-table::
   :header-rows: 1

   * - cycle
     - slice takes
     - stage 0 (tag stage)
     - stage 2 (bank stage)
     - entry after the cycle
     - unit 0 after the cycle
   * - 0
     - beat
     -
     -
     - A
     - A
   * - 1
     - clear
     - beat looks up A
     -
     - A
     - A
   * - 2
     - sector write of B
     - clear
     -
     - absent
     - A
   * - 3
     - nothing
     - sector write of B reaches the banks
     - beat reads unit 0 for tile A
     - absent
     - B

The beat returns B's data decoded with A's widths, and no miss. At the
design's delay the sector write reaches the banks in cycle 5, after the beat.
The bench run ``race`` drives a clear and a sector write racing beats on one
tile at the shortest legal spacing, and covers this case in the RTL.

Left out:

* A second tag entry. A replacement that evicts another tile clears that
  entry and writes its units, which on that entry is the same clear and
  sector writes. A beat that straddles two tiles reads each under its own
  entry.
* A beat reads every unit of its tile, not only the sectors of its rows,
  which covers the rows of any beat.
* A unit is written by one command, where the design takes two sector-pair
  writes. The model's write stands for the first of them, so a beat that
  would see part of a unit sees all of it in the model.
* The hub's arbitration and its forced write slot (see the beat hub model),
  the decoder and the return. A tag write that breaks the width rule, which
  acts as a clear, and a sector write outside the replacement order are not
  modelled.

The model runs in under a second, so nothing was cut to fit.
