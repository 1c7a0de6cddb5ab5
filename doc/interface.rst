Lemongrass-FHS interface
========================

Lemongrass-FHS is the frame-generation history store. It caches two prior
frames as compressed 8x8 tiles and, for each 8x8 output block, returns two
reference blocks: one from the older frame displaced by the forward flow and
one from the newer frame displaced by the backward flow. This note specifies
everything seen at the ports and registers of ``fhs_top``. The bench and the
reference model are written from it.

All core-domain ports are sampled on the rising edge of ``clk``. A transfer
on a valid/ready port happens in a cycle in which both valid and ready are
high. Every output is driven from a flip-flop.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - values
     - meaning
   * - ``LANES``
     - 8 or 16 (16 planned)
     - pixels in one beat, so a beat carries ``LANES/8`` rows of one tile
       column. Any other value stops elaboration.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low
   * - ``tw_valid``, ``tw_ready``
     - in, out
     - 1, 1
     - clk
     - tile-write handshake
   * - ``tw_addr``
     - in
     - 24
     - clk
     - tile-write command, see below
   * - ``tw_data``
     - in
     - 256
     - clk
     - tile-write data
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - 1, 1
     - clk
     - vector handshake
   * - ``vec_data``
     - in
     - 64
     - clk
     - one vector
   * - ``px0_valid``, ``px0_ready``
     - out, in
     - 1, 1
     - clk
     - forward-reference pixel handshake
   * - ``px0_data``
     - out
     - 512
     - clk
     - one pixel beat of the forward reference
   * - ``px1_valid``, ``px1_ready``, ``px1_data``
     - out, in, out
     - 1, 1, 512
     - clk
     - the same for the backward reference
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - register-port reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - reg_clk
     - four-phase request and acknowledge
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 4
     - reg_clk
     - word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - reg_clk
     - write and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains 0 to 8; chain 8 holds the ``reg_clk`` registers

Frames, slots and slices
------------------------

The store holds two frame slots, 0 and 1. ``CONTROL.older_slot`` names the
slot that holds the older frame. The forward reference (path 0, ``px0``)
reads that slot and the backward reference (path 1, ``px1``) reads the other.
The writer puts each new frame into the slot of the frame it retires.

A frame is ``FRAME_SIZE.width`` by ``FRAME_SIZE.height`` tiles of 8 x 8
pixels. Tile coordinates ``tx`` and ``ty`` are 10 bits. Tile ``(tx, ty)`` of
slot ``s`` is cached in slice ``(tx + 2s) mod 4``.

Each slice has two tag arrays of 256 entries. Array ``ty[0]`` holds the tile,
at index ``{s, ty[3:1], tx[5:2]}``. An entry holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - present
   * - 2:1
     - count code ``n``: the tile takes ``C = 4 * (n + 1)`` sectors
   * - 10:3
     - pointer ``q``: the tile starts at sector ``4 * q``
   * - 13:11, 16:14, 19:17, 22:20
     - width codes of the R, G, B and A deltas
   * - 26:23
     - ``tx[9:6]``
   * - 32:27
     - ``ty[9:4]``
   * - 33
     - 0

A tile hits when its entry is present and both high-coordinate fields match.
Width code ``k`` gives a delta of ``k`` bits for ``k`` = 0 to 6, and of 8 bits
for ``k`` = 7.

Each slice has a pool of 1,024 sectors of 16 bytes. Sector ``p`` lies in bank
``p[1:0]`` at word ``p[9:2]``, so any four consecutive sectors are read in one
cycle. Sector numbers are taken modulo 1,024, so a tile that starts within
its own length of the pool's end continues at sector 0.

Tile format
-----------

Pixels are RGBA8, with R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24.
A tile is delta-compressed at a rate that the writer chooses for it, and
takes 4, 8, 12 or 16 sectors.

* The tile's data is numbered from bit 0. Bit ``b`` is bit ``b mod 128`` of
  sector ``4q + floor(b / 128)``.
* Row ``r`` (0 to 7) takes bits ``16Cr`` to ``16C(r + 1) - 1``. Bit ``i`` of a
  row below is bit ``16Cr + i`` of the tile.
* Bits 31:0 of a row are its base pixel, which is pixel 0.
* With widths ``w0`` to ``w3`` for R, G, B and A and ``P(c) = w0 + ... +
  w(c-1)``, the delta of pixel ``j`` (1 to 7) in channel ``c`` takes the
  ``w(c)`` bits from bit ``32 + 7P(c) + (j - 1)w(c)`` upward, least
  significant first. The seven deltas of R come first, then those of G, B
  and A.
* Channel ``c`` of pixel ``j`` is the base's channel ``c`` plus the
  sign-extended delta, modulo 256. A width of 0 gives a delta of 0. Bits of
  the row from ``32 + 7(w0 + w1 + w2 + w3)`` upward are ignored.

Every row decodes on its own, and a tile of 16 sectors with every width 8
stores any row. The row must fit its stride, ``32 + 7S <= 16C`` with ``S`` the
sum of the four widths, so ``S`` is at most 4, 13, 22 or 32 for 4, 8, 12 or
16 sectors.

A tag write with present 1 whose width sum exceeds the limit of its count is
taken as a clear: the entry is written absent, and beats on that tile miss.
The pointer counts in 4-sector units, so every tile starts in bank 0 and no
pointer can break the alignment.

A beat at 16 lanes reads two consecutive rows of one tile, or row 7 of one
tile and row 0 of the tile below. Two rows of one tile lie in at most four
consecutive sectors, and row 7 of any tile lies in banks 2 and 3 and row 0
in banks 0 and 1, so every beat reads each bank at most once.

Tile writes
-----------

One transfer on the tile-write port is one command. ``tw_addr[23]`` selects
its kind.

.. list-table::
   :header-rows: 1

   * - ``tw_addr[23]``
     - command
     - fields
   * - 0
     - sector-pair write
     - ``tw_addr[21:20]`` slice, ``tw_addr[8:0]`` pair ``i``. Sector ``2i``
       gets ``tw_data[127:0]`` and sector ``2i+1`` gets ``tw_data[255:128]``.
   * - 1
     - tag write
     - ``tw_addr[20]`` slot, ``tw_addr[19:10]`` ``ty``, ``tw_addr[9:0]``
       ``tx``. ``tw_data[0]`` present, ``tw_data[2:1]`` count code,
       ``tw_data[10:3]`` pointer, ``tw_data[22:11]`` the four width codes
       (R in 13:11). ``tw_data[255:23]`` are ignored. The slice follows
       from ``tx`` and the slot. A tag write with present 0 clears the entry.

Other address bits are ignored. Commands to one slice take effect in the
order they were accepted. Commands to different slices are independent. A
command accepted 24 or more cycles before a pair's backward vector is seen
by every beat of that pair.

The store is a cache that the writer fills. To place a tile, the writer
clears every tag entry that points at any of the sectors it will reuse,
writes the new sectors, then writes the new tag. A beat therefore never pairs an old tag
with new sectors.

Under full read load each slice takes a waiting write within 8 cycles, so
the port accepts at an average of at least one write every 8 cycles to any
one slice, with single gaps of up to 9 cycles while every write goes to that
slice, and one every 2 cycles when writes go to the four slices in turn. ``tw_ready`` is low while any slice's
queue could overflow, so a writer that floods one slice slows the others.

Vectors
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - direction: 0 forward, 1 backward
   * - 62
     - last vector of its direction in the batch
   * - 61:52
     - 0
   * - 51:42
     - block column ``bx`` (block origin ``x = 8*bx``)
   * - 41:32
     - block row ``by`` (``y = 8*by``)
   * - 31:16
     - ``dy``, signed pixels
   * - 15:0
     - ``dx``, signed pixels

Vectors come in batches of up to 256 blocks: the batch's forward vectors,
then its backward vectors in the same block order. The forward vectors of the
next batch may be interleaved with the backward vectors of the current one.
A forward vector is stored. The backward vector with the same position in
the batch starts the block pair at once. A batch with more than 256 vectors
of one direction, a backward vector without its forward vector, or forward
vectors of a batch after the next one, is a protocol error with an undefined
result.

Each reference block is clamped into the frame: ``x + dx`` to
``[0, 8*width - 8]`` and ``y + dy`` to ``[0, 8*height - 8]``. A reference
that the clamp moved is counted in ``CLAMPS``. Each reference is clamped
with the frame size at its own vector's acceptance. A vector accepted after
the ``reg_ack`` of a ``FRAME_SIZE`` write uses the new size, and one in
flight at the write may use either.

Pixel beats
-----------

For each pair, each pixel port gives its reference block as ``64/LANES``
beats, in row order. At 16 lanes a beat holds rows ``2k`` and ``2k+1`` of the
block, pixel ``i`` in bits ``32i+31:32i`` with ``i = 8*(row - 2k) + column``.
At 8 lanes a beat holds one row in bits 255:0 and bits 511:256 are 0. Blocks
leave each port in the order of their backward vectors. The two ports are
independent, so one can run ahead of the other by up to ``15 + 64/LANES``
beats, 19 at 16 lanes and 23 at 8 lanes. These are the 11-entry return
buffer and the 4-entry pixel queue of the stalled path, and one pair of
lockstep.

A row whose tile is absent (not present, or other high coordinates) gives
zero pixels and sets ``STATUS.miss``. ``STATUS.miss`` is set when the slice
reads the row, before the beat leaves the pixel port.

Rate and latency
----------------

With the two references of each pair in different slices and both pixel
ports ready, the block sustains one pair every ``128/LANES`` cycles, 8 at 16
lanes. The latency of a pair is counted from the cycle in which its backward
vector is accepted to the cycle in which its first beat is valid on both
pixel ports. Without conflicts, and with both pixel ports ready from the
acceptance on, it is at most 20 cycles. ``vec_ready`` is held low while a
backward vector accepted in that cycle could not reach both pixel ports
within this bound, behind the beats that already wait in gather and in the
pixel queues, so forward vectors are paced with the backward ones.
As any vector let in could be a backward one, ``vec_ready`` is high in at
most one cycle of three, and forward vectors alone take three cycles each.
The pair rate above holds while backward vectors are offered at least as
often as forward ones, as when the next batch's forward vectors alternate
with the current batch's backward vectors.

When both references need one slice in the same cycle, one of them waits.
A0 gives the slice to the forward reference on every conflict. Each conflict
adds one to ``CONFLICTS``. Both paths of a pair issue their first beat
requests in the same cycle, each path one request a cycle alternating
between its two columns, and a pair's requests follow the previous pair's
as soon as lockstep allows. The outcome of a conflict changes only timing,
never data.

Beats and tile writes on one tile
---------------------------------

In this section a beat is one slice read, ``LANES/8`` rows of one tile
column. The two tile columns of one pixel beat are read separately and may
see different write states. A beat and a tile write that meet on one tile
are ordered by the slice: a beat sees every command the slice took before it
and none after. Which of the
two the slice takes first is not specified, so the writer must not change a
tile while beats may read it, except by the replacement order above. Each
row of a beat reads one tile under the tag entry that its lookup found.

A beat reads its tag entry exactly two cycles before it reads the banks. A
sector-pair write reaches the banks exactly two cycles after the slice's tag
stage, so the gap is equal for beats and writes, and every beat sees a
clear, the sector writes behind it and the new tag in the order the slice
took them. The hub therefore holds no sector write after a clear, and commands to
one slice may follow each other in consecutive cycles. Under the replacement
order a row that the slice takes before the clear returns the old tile, one
taken between the clear and the new tag misses, and one taken after the new
tag returns the new tile. A sector write outside that order, to a tile that
is present, is seen by every beat taken after it and decoded with that
tile's tag.

The older-slot bit is sampled once for each pair, when its backward vector
reaches the tile finder. Every beat of a pair uses one value. A pair whose
backward vector is accepted after the ``reg_ack`` of the write that changed
the bit uses the new value. For a pair in flight at the write, either value
may be used.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x0
     - ``ID``
     - 31:0
     - read
     - ``0x46480000 + LANES``
     - block identity and lanes
   * - 0x1
     - ``CONTROL``
     - 0
     - read, write
     - 0
     - ``older_slot``, the slot of the older frame
   * - 0x2
     - ``FRAME_SIZE``
     - 9:0, 25:16
     - read, write
     - 240, 135
     - ``width`` and ``height`` in tiles, 1 to 1023 each
   * - 0x3
     - ``STATUS``
     - 0
     - read, cleared by the read
     - 0
     - ``miss``, sticky: a beat met an absent tile
   * -
     -
     - 2:1
     - read
     - 0
     - reserved (``spare_out`` of gather)
   * -
     -
     - 3
     - read
     - 0
     - ``ready``: the tag arrays are cleared and the ports are open
   * - 0x4
     - ``CONFLICTS``
     - 31:0
     - read; a write clears
     - 0
     - slice conflicts between the two references, wrapping
   * - 0x5
     - ``CLAMPS``
     - 31:0
     - read; a write clears
     - 0
     - references moved by the clamp, wrapping

Other addresses read 0 and ignore writes. Writes to ``ID`` and ``STATUS``
are ignored. Unused bits read 0. A miss in the same cycle as the read of
``STATUS`` that clears it sets the bit again. Likewise, events in the same
cycle as the write that clears ``CONFLICTS`` or ``CLAMPS`` are counted after
the clear.

Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, waits for ``reg_ack``, takes ``reg_rdata``, lowers ``reg_req`` and
waits for ``reg_ack`` to fall. The register file is in the core domain, so
an access takes a few ``reg_clk`` cycles. With no reset, a master that lowers
``reg_req`` in the cycle after it sees ``reg_ack`` sees ``reg_ack`` fall at
most 10 ``reg_clk`` cycles after it raised ``reg_req``.

Resets
------

Both resets are synchronous to their own clock after a two-flop synchronizer,
so each must be held low for at least three cycles of its clock.

A core reset (``rst_n`` low):

* Returns every core register to its reset value, empties every queue and
  buffer, and drops vectors, pairs and tile writes in flight.
* Clears every tag entry afterwards. This takes 256 cycles. ``tw_ready`` and
  ``vec_ready`` are low and ``STATUS.ready`` is 0 until it is done. The
  sector pool keeps its contents, but no tag points at them.
* From the fifth rising edge of ``clk`` after ``rst_n`` falls, ``tw_ready``,
  ``vec_ready``, ``px0_valid`` and ``px1_valid`` are low. The pixel valids
  stay low for the rest of the reset.
* Leaves the register port's state alone. The core shows the port a level
  that is high during the reset and for 24 core cycles after it. From the
  fourth ``reg_clk`` edge after ``rst_n`` falls until the port has seen that
  level fall, the port holds ``reg_ack`` low and sends no request to the
  core. An access whose ``reg_ack`` rises before the fourth ``reg_clk`` edge
  after ``rst_n`` falls was performed before the reset, which undoes a
  write, and is not repeated. If ``reg_req`` is still high, ``reg_ack``
  returns once the core is out of reset. Any other access is performed after
  the reset exactly once, with the outcome and read data of an access made
  after the reset. It may also have been performed just before the reset,
  which undoes it.
* After the reset the core acts on a request only once it has seen the
  request low after the 24-cycle hold. The hold covers a ``reg_clk`` period of
  up to about 6 ns.
* Read data taken at ``reg_ack`` belongs to the access even when ``rst_n``
  falls while the acknowledge crosses.

A register-port reset (``reg_rst_n`` low):

* Drops ``reg_ack`` and the request to the core, and leaves the core's state
  alone.
* After it, the port raises no request until it sees the core's acknowledge
  low. If the core had already taken the interrupted access, it finishes it,
  so a write takes effect and a read of ``STATUS`` clears it. If the core had
  not seen the request, the access has no effect. The master must treat an
  access cut by ``reg_rst_n`` as one that may or may not have happened.
* The master must hold ``reg_req`` low while ``reg_rst_n`` is low.
* The 10-cycle bound holds from the first access after ``reg_rst_n`` rises.

Both resets together behave as the two rules at once.
