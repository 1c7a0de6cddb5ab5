Lemongrass-FHS plan
===================

Lemongrass-FHS is the frame-generation history store of the optical-flow
interpolation path. It caches two prior frames as compressed 8x8 tiles and,
for each 8x8 output block, returns two reference blocks: one from the older
frame displaced by the forward flow, and one from the newer frame displaced
by the backward flow. It is built in ASAP7 for 1.35 GHz as three levels: four
copies of ``fhs_slice`` (``u_slice0`` to ``u_slice3``), one ``fhs_gather``
(``u_gather``) and ``fhs_top``, which holds them and the logic between them.

What is seen at the ports and registers is specified in the interface
specification. The partitions' ports and the hub's rules are in the partition
specification. This note gives the structure, the budgets and the floorplan,
and derives the main sizes. Figures marked as first estimates come from cell
counts at 0.11 um2 a cell and from the abstract SRAM models. They are updated
from synthesis.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - names
   * - levels
     - ``fhs_top``, ``fhs_slice``, ``fhs_gather``
   * - clocks
     - ``clk``, core, 0.7407 ns; ``reg_clk``, register port, 5.0 ns,
       asynchronous to ``clk``
   * - resets
     - ``rst_n`` (core), ``reg_rst_n`` (register port), both active low
   * - modes
     - ``func``; ``shift`` (``scan_en`` = 1, ``test_mode`` = 1, both clocks
       at 10 ns)
   * - sizing parameter
     - ``LANES``, pixels a beat: 16 planned, 8 supported
   * - revisions
     - A0, taped out with spares; A1, a metal-only respin of A0

LANES is built at 16 and also builds and passes the testbench at 8. The
requirements accept 8 to 24, but no value above 16 can raise the rate. Each
path takes one slice return of 512 bits a cycle through the crossbar, and a
block that spans two tile columns needs 16 row pieces of 256 bits on each
path, 4,096 bits, so a pair takes at least 8 cycles however wide the beats
are. A 24-lane beat would also be three rows, 768 bits, which the 512-bit
return cannot carry. LANES 24 therefore stops elaboration with that reason
in the name of the missing module, and it stands as an open item against
the requirements. 16 is the largest value that meets the rate in proportion,
so it is the one built.

Slices, frames and tiles
------------------------

The store holds two frame slots. ``CONTROL.older_slot`` names the slot of
the older frame. Path 0 (forward) reads that slot and path 1 (backward) the
other, and the writer puts each new frame into the slot of the frame that it
retires, so a frame advance rewrites one frame.

Tile (tx, ty) of slot s lives in slice (tx + 2s) mod 4. A slice therefore
caches every fourth tile column of both slots, and slot 1 is rotated by two
slices so that the two references of a block with small flows fall in
different slices.

Each slice has two 256x34 tag arrays, one for even and one for odd tile rows,
so a beat that runs from row 7 of one tile into row 0 of the tile below reads
both tags in one cycle. Tags are direct-mapped on the low tile coordinates
and hold a present bit, the high coordinates, the sector pointer, the
sector count and the four channels' delta widths. The four 256x128 SRAMs are
the banks of a pool of 1,024 sectors of 16 bytes. The pool holds far fewer
tiles than the tags index, so the store is a cache that the writer fills and
manages. A beat on an absent tile returns zero pixels and sets
``STATUS.miss``.

Tiles are delta-compressed at a rate the writer picks for each tile. A tile
takes 4, 8, 12 or 16 sectors from a pointer in 4-sector units, so every tile
starts in bank 0. Its eight rows lie at a stride of count x 16 bits, and each
row holds a base pixel and seven deltas a channel at widths of 0 to 6 or 8
bits that the tag gives for the whole tile. The tag packs them into 33 bits:
present (1), high coordinates (10), pointer (8), count (2) and four 3-bit
width codes (12). A row must fit its stride, 32 + 7 x (sum of widths) <= 16 x
count, and the slice writes a tag that breaks this rule as absent. Deltas
are taken from the row's base, so a row decodes without its neighbours. The
exact layout is in the interface specification.

Two rows of one tile span at most 384 bits from a 64-bit boundary, or 512
bits from a sector boundary at 16 sectors, so they lie in at most four
consecutive sectors, one in each bank. Row 7 of any tile lies in its last one
or two sectors (banks 2 and 3) and row 0 in its first one or two (banks 0
and 1), so a beat that straddles two tiles also reads each bank once.

After every core reset each slice clears its 512 tag entries, both arrays in
parallel, in 256 cycles. The tile-write and vector ports stay closed until it
is done, so a never-written tile cannot hit a stale entry.

.. list-table:: Slice storage
   :header-rows: 1

   * - item
     - count
     - figure
   * - tag entries a slice
     - 2 x 256
     - index ``{slot, ty[3:1], tx[5:2]}``, one array a row parity
   * - sectors a slice
     - 4 banks x 256
     - 16 bytes each, 16 KB a slice
   * - sectors a tile
     - 4, 8, 12 or 16
     - so a full pool holds 64 to 256 tiles
   * - rows a cycle
     - 2 at 16 lanes
     - 4 sectors at most, one from each bank

Beats and paths
---------------

A clamped block at pixel (x, y) covers tile column x/8 and, unless x is a
multiple of 8, the next one. A beat is LANES pixels, LANES/8 rows of one tile
column, and may straddle two tiles of a column. A column takes 64/LANES
beats, a block one or two columns.

Each path issues at most one beat request a cycle, alternating between the
left and right column. The paths issue in pair lockstep: a path's request of
pair n is granted only when the other path has had the last beats of every
earlier pair granted, so a path that finishes early never collides with the
other path's older pair. The hub compares pair numbers modulo 4, which is
enough because the paths are never more than one pair apart.

The arbiter compares the two paths' slices in the cycle the requests arrive.
Different slices are both granted. On one slice the path named by the
priority wins and the other holds its request. The loser waits one cycle
against a winner that alternates between two slices, and up to 64/LANES
cycles against one that reads a single column. A registered grant would
double either cost. Every slice has the same fixed latency, so returns to
each path stay in request order and the top steers them with a delay line of
grants.

Tile writes queue at the hub, 2 commands for each slice. A write uses a
slice only in a cycle in which no beat is granted to it. A head write that
has waited 7 cycles gets the next cycle, because beat grants to its slice are
withheld for that cycle, so every waiting write is sent within 8 cycles.

.. list-table:: Rate
   :header-rows: 1

   * - case
     - cycles a pair
   * - references in different slices
     - 128/LANES (8 at 16 lanes)
   * - conflict, alternating winner
     - plus 1
   * - conflict, single-column winner
     - plus up to 64/LANES (4 at 16 lanes)
   * - forced write slot
     - plus 1 in each 8 cycles of one slice at most

Latency budget
--------------

The budget runs from the acceptance of the backward vector that starts a
pair to the first valid beat on a pixel port, with no conflict and both
pixel ports ready. The limit is 20 cycles. ``vec_ready`` paces backward
vectors so that each pair can start within it.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - cycles
   * - vector port register
     - top
     - 1
   * - input register, forward-vector read, clamp, tile finder, request to
       gather's north edge
     - gather
     - 4
   * - request register at the hub, grant in the same cycle
     - top
     - 1
   * - tag read, sector address, bank read, decode, return register
     - slice
     - 6
   * - crossbar registers along the spine, transfer to gather
     - top
     - 2
   * - aligner, transfer to gather's east edge
     - gather
     - 3
   * - pixel port register
     - top
     - 1
   * - second half of the first row group
     -
     - 1
   * - total
     -
     - 19

The table is the plan. As built, the hub takes 2 cycles (the queue head
with its grant, then the beat-request register at the slice's corner),
gather 5 on the way in, since the clamped position is registered before the
tile finder, the crossbar 1, and the aligner 2. The workload run measures a
largest latency of 19 cycles, which includes the cycles that ``vec_ready``'s
pacing lets a backward vector wait for the pair before it. One cycle is left.
A register added for wire length must be paid for inside its own level.

Slice pipeline
--------------

The slice's six cycles of the budget are its input register and five
stages. The decode needs about 20 levels of logic, too many for one cycle at
740.7 ps, so it is split. The row's place in the banks and the decoder's
field offsets follow from the tag alone, so they are formed while the banks
are read, and only the data path waits for the SRAMs.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 1
     - input register
     - beat request or tile command, one a cycle
   * - 2
     - tag read
     - both tag arrays read (or written by a tag command)
   * - 3
     - compare
     - hit, count, pointer and widths of each row into the sector register
   * - 4
     - bank read
     - bank words from pointer and row unit; in parallel, the one-hot unit
       selects of each row and the decoder's width and offset selects
   * - 5
     - row placement
     - each row taken out of the four bank words in 64-bit units
   * - 6
     - decode
     - channel segments cut out by offset, deltas by width, sign-extended
       and added to the base, into the return register

A row of a tile of ``n + 1`` sector groups is ``n + 1`` units of 64 bits and
starts at unit ``(n + 1) r`` of the tile. It lies in one sector, or two at 12
and 16 sectors, and each bank is read at ``pointer + sector / 4``. Unit
``k`` of the row is unit ``(first unit + k) mod 8`` of the four bank words,
a one-hot choice of 8 for each 64 bits. The decoder then takes each
channel's seven deltas from a segment that starts at ``32 + 7P(c)``, a
one-hot choice of up to 25 offsets, and each delta bit by a one-hot choice
of the width code that also sign-extends it.

A beat reads its tags two cycles before its banks. A sector-pair write goes
through two registers behind the input register and writes the banks in
cycle 4, the same cycle a beat taken with it would read them, and a tag
write acts in cycle 2 like a beat's tag read. Beats and commands therefore
act in the order the slice takes them, and a clear, the sector writes behind
it and the new tag need no hold at the hub. A sector write that went to the
banks from the input register, in the cycle the slice takes it, would be
the hazard: a clear taken one cycle and a sector write taken two cycles
after a beat would both pass that beat, which would then decode the new
sectors with the old widths and no miss. A write at the tag stage would
meet the beat's bank read in the same cycle of the single-port banks. The
pipeline model in the protocol models covers this order.

Clocks and resets
-----------------

``clk`` enters on the west edge at the middle channel and runs to the hub,
the centre of the tree. The tree reaches each slice's clock pin at its hub
corner, gather's at the middle of its north edge, and the top's own registers
in the channels. The partitions' pins hang on a branch of their own from the
hub, and so do the crossbar's merge registers, which take the slices'
returns: their mean arrival is held 15 ps ahead of the slices' registers,
and they move with them whenever the branch is balanced against the main
tree. ``reg_clk`` enters on the north edge and clocks only the
register port's interface registers.

.. list-table:: Clock budget (first estimates)
   :header-rows: 1

   * - figure
     - target
     - plan
     - margin
   * - insertion delay, ``clk`` port to any register or SRAM clock pin
     - 640 ps
     - 300 ps in the top + 280 ps in a partition = 580 ps
     - 60 ps
   * - skew across all levels
     - 120 ps
     - 40 ps between partition pins + 60 ps inside a partition = 100 ps
     - 20 ps
   * - setup uncertainty
     - 22 ps
     - 718.7 ps of the 740.7 ps period left for logic
     -
   * - hold uncertainty
     - 8 ps
     - SS and FF corners
     -

The SRAM clock pins take most of the insertion, so the partitions balance
them first and the top matches the partitions' pin latencies.

The register file is in the core domain. The register port is a four-phase
handshake (``reg_req`` in, ``reg_ack`` out) with three crossings, each
through ``fhs_sync``: the request into the core, the acknowledge out of it,
and a level that shows the core in reset or in the 24 cycles after it. The
address, write data and read data are held stable by the handshake and cross
qualified. Every crossing path is bounded by one core period.

Both resets are synchronized in the top and act synchronously, because
ASAP7's scan flops have no asynchronous reset. The partitions take the core
reset as a registered input and register it again before their own fan-out.
A reset of one domain leaves the other domain's state alone, and no port
accepts a transfer while the logic behind it is in reset. The register-port
rules across each reset are in the interface specification, and the protocol
models note shows how they were checked.

Floorplan
---------

::

                  north edge: reg_* (register port)
  +----+---------------------+----+---------------------+----+
  |    |  u_slice0 (R0)      |    |  u_slice1 (MY)      |    |
  |    |  SRAMs outer side   | s  |                     |    |
  | W  |---- middle channel ---- hub ---- middle channel|  E |
  |    |  u_slice2 (MX)      | p  |  u_slice3 (R180)    |    |
  |    |                     | i  |                     |    |
  |    |---------------- channel above gather ----------|    |
  |    |  u_gather: vectors in ... aligners ... pixels out |    |
  +----+-------------------------------------------------+----+
  west edge: clk, rst_n, tw_*, vec_*, scan_*      east edge: px0_*, px1_*

.. list-table:: Macros (abstract SRAM models)
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - pins
   * - 256x128 bank
     - 16.72 x 84
     - 1,404.5
     - one long side
   * - 256x34 tag array
     - 8.93 x 42
     - 375.1
     - one long side
   * - 256x64 vector store
     - 16.72 x 42
     - 702.2
     - one long side

.. list-table:: Partition sizes (first estimates)
   :header-rows: 1

   * - region
     - cells
     - cell area (um2)
     - SRAM area (um2)
     - at 62% (um2)
     - size (um)
   * - slice
     - 55,000
     - 6,050
     - 4 x 1,404.5 + 2 x 375.1 = 6,368
     - 20,029
     - 135 x 150 = 20,250
   * - gather
     - 60,000
     - 6,600
     - 2 x 702.2 = 1,404
     - 12,910
     - 282 x 46 = 12,972
   * - top
     - 25,000
     - 2,750
     -
     - in the channels
     - 12 um channels

.. list-table:: Die (first estimate)
   :header-rows: 1

   * - direction
     - sum
     - um
   * - width
     - west ring 12 + slice 135 + spine 12 + slice 135 + east ring 12
     - 306
   * - height
     - north ring 12 + slice 150 + middle channel 12 + slice 150 + channel 12
       + gather 46
     - 382
   * - area
     -
     - 116,892

Gather's width is the two slice columns and the spine, 135 + 12 + 135 =
282 um. Each partition is resized from its first synthesis so that it starts
at 62% utilization. The channels together are about 22,600 um2, so the top's
2,750 um2 of cells sit at about 12% over them on average. They are dense
only at the hub and along the spine.

.. list-table:: As built, from the synthesis of the full-function RTL
   :header-rows: 1

   * - region
     - synthesized cells
     - cell area (um2)
     - SRAM area (um2)
     - size (um)
   * - slice
     - 11,525
     - 1,738 at synthesis, 2,410 routed
     - 6,235
     - 130.16 x 102.60
   * - gather
     - 26,334
     - 5,253 at synthesis, 7,194 routed
     - 1,404
     - 258.17 x 44.28
   * - top
     - 23,021
     - about 5,550 routed
     -
     - die from the partitions' abstracts

The levels synthesize to about 95,400 cells in all (4 x 11,525 + 26,334 +
23,021), far below the planned 305,000. The slice's variable-rate decoder
roughly doubled its logic, but the decoder is a few thousand gates of
one-hot selects and adders a row, not the 20,000 cells a slice that a hand
estimate gave. LANES is at 16, the largest value that meets the rate, so the
design is not resized to the plan's count, and nothing was added to reach
it. The slice is SRAM-bound: its width is set by the bank pairs and its
height by the 62% start, (1,738 + 6,235) / 0.62 = 12,859 um2 of core over
128.0 um, or 372 rows of 0.27 um.

Gather's outline follows its own content. Its cells and the two vector
stores take 6,657 um2 at synthesis, so a start at 62% needs a core of about
10,740 um2. The stores are 42.0 um tall and stand upright, so the core is
156 rows, 42.12 um high, and its width follows as about 256 um. With the
1.08 um margin on every side the outline is 258.17 x 44.28 um. The flow
computes these sizes from the netlist before the floorplan, so a resized
slice does not resize gather. The two slice columns and the spine are wider
than gather, so gather stands centred under them with a few um of the top's
rows on either side, which join the west and east rings. The channel above
gather stays 12 um, so every channel between partitions is at most 12 um.
The east ring is 30 um wide, not 12, because it holds the two pixel queues
(4,096 flops) beside the pixel ports. It is a ring, not a channel between
partitions, so the 12 um limit does not bind it.

The top's logic lives only in the 12 um channels: a ring on the west, north
and east edges, the spine between the slice columns, the middle channel
between the slice rows, and the channel above gather. The hub, where the
spine crosses the middle channel, holds the request registers, the arbiter,
the grant delay lines, the beat-request steering and the write queues, with a
spare group inside the arbiter's cluster.

The slice is one hardened block placed as R0, MY, MX and R180. Its
beat-request, tile-write and clock pins lie on its middle-channel edge near
the hub corner, and its return pins along its whole spine edge, so mirroring
puts every copy's pins on the same channels. Inside the slice the four banks
stand upright along the outer edge as two pairs whose pin sides face each
other across a pin channel, with the tag arrays beside them and the decoder
between the banks and the spine edge.

.. list-table:: Slice arrangement (first estimates)
   :header-rows: 1

   * - item
     - um
   * - two facing bank pairs, 4 x 16.72 + 2 pin channels of 10 + 2 halo
     - 89 wide, 84 tall
   * - tag arrays, one below each pair, pins to its pin channel
     - 8.93 x 42 each
   * - decoder and return registers, banks to spine edge
     - 46 wide
   * - M6 strip along the spine edge
     - 24 wide
   * - pin band on the middle-channel edge
     - 24 tall

Each SRAM input has room for a few hold buffers beside its pins, because the
SRAM clock pins carry most of the insertion delay and the inputs see hold
at the fast corner.

Crossbar on the spine
---------------------

The crossbar brings four slices' 512-bit returns to both paths. It is spread
along the spine, not placed at the hub. Slices 0 and 1 present bit b at the
same height on either side of the spine, so their 2:1 stage needs no
horizontal run. This stage is a plain mux. Its result runs down the spine
within the cycle to the mirrored height of slices 2 and 3, where the 3:1
final stage and its register sit, and the 2 x 512 outputs continue down to
gather's north edge at the spine. At any height the spine carries at most
1,024 return wires. Only the final stage holds registers (1,024 flops), since
two registered stages filled the lower spine to about 90% and left no room
for hold and clock buffers.

.. list-table:: Vertical tracks for 1,024 return wires
   :header-rows: 1

   * - where
     - layer and pitch
     - tracks
   * - spine, 12 um
     - M3, 36 nm
     - 333
   * - spine, 12 um
     - M5, 48 nm
     - 250
   * - spine, 12 um
     - M7, 64 nm
     - 187
   * - spine at 70% use
     -
     - about 540
   * - still to place
     -
     - about 484
   * - M7 over the slices at 70% use, 24 um strip on each side
     - M7, 64 nm
     - about 2 x 262
   * - M5 over the slices at 70% use, 24 um strip on each side
     - M5, 48 nm
     - about 2 x 350

The wires that the spine cannot carry run on M5 and M7 over a strip along
each slice's spine edge. A wire reaches its track over the strip by a jog on
M6. The slice keeps its own signals off M5 and M6 in that 24 um strip, and
its abstract shows its supply straps there. M7 alone over the strips left
15,809 of global-route overflow in the top's fourth placement, most of it in
the spine and the strips. An unbuffered M7 run over a
slice (about 160 um, 2 kohm and 24 fF) takes about 75 ps with its driver,
well inside a cycle.

Pins and metal
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``clk``, ``rst_n``, ``tw_*``, ``vec_*``, ``scan_*``
   * - east
     - ``px0_*``, ``px1_*``
   * - north
     - ``reg_*``

Tile writes run from the west ring along the middle channel to the hub.
Vectors enter gather from the west ring. Pixels leave gather's east edge into
the output registers in the east ring.

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - supply
   * - partitions
     - M1 to M6, M6 kept free in the slice's spine strip
     - pins on M6
   * - top
     - M2 to M7, M7 also over the partitions
     - M7 straps onto the partitions' M6 pins, mesh on M8 and M9

Spare cells
-----------

Spare groups of flops, NAND2, NOR2, inverters and AO22 take 2 to 3% of the
cell area of each partition and of the top, on a grid on which every point
lies within 20 um of a group. A grid of 28 um squares keeps every point
within 20 um of a group at its centre (half the diagonal is 19.8 um). Spare
flops join clock leaves and scan chains in A0.

Power
-----

.. list-table:: SRAM power
   :header-rows: 1

   * - macro
     - mW each
     - a slice
     - gather
   * - 256x128
     - 9
     - 36
     -
   * - 256x34
     - 3
     - 6
     -
   * - 256x64
     - 4
     -
     - 8
   * - total
     -
     - 42 (2.1 W/mm2 over the slice)
     - 8

All SRAMs together draw 176 mW. As a first estimate we take the logic at the
same figure, which gives about 350 mW, or 0.56 A at 0.63 V. The workload run
gives the real activity.

The static IR limit of 2.5% a rail is shared between the levels, since their
drops add.

.. list-table:: IR drop shares
   :header-rows: 1

   * - level
     - share
     - at 0.63 V
     - measured from
   * - each partition
     - 0.5%
     - 3.2 mV
     - its M6 supply pins
   * - top
     - 2.0%
     - 12.6 mV
     - the bump footprints to the partition pins

A block's own drop is small next to the top's, so the top gets most of the
share.

We size the top's grid for each partition's current at the workload. A
slice draws 67.9 mW in its own sign-off run: 42 mW of SRAM power by the
specification, 22.8 mW that the SRAM models add, and 3.1 mW of logic. With
its logic at 2.5 times that we take 72.6 mW, or 104 mA at 0.7 V, which is
6.1 mA on each of its 17 supply pins of a net. Gather draws 31.5 mW (45 mA
over 8 pins) and the top's own cells 13.5 mW (19 mA), about 480 mA a net in
all. The drop is checked with each pin's current entering at the pin's
centre, so the worst path from a pin runs:

* along the 0.288 um M6 pin (1.32 ohm/um) for 0.37 um to a 0.544 um M7
  strap beside the partition's centre line, 0.49 ohm
* through 28 V6 cuts, 0.29 ohm
* up at most 0.57 um of M7 (0.74 ohm/um) to an M8 strap of the same net,
  0.42 ohm shared by two M8 straps
* through 42 V7 cuts, 0.20 ohm, and 72 V8 cuts into the M9 mesh, 0.09 ohm

That local stack costs 6 to 7 mV. M8 at 0.49 um every 1.62 um a net and M9
at 2.0 um every 6 um a net spread the current to the bumps, which adds 4 to
5 mV. The bumps alternate VDD and VSS in one square array, so the two nets
see the same paths. Its columns stand half a pitch off the centre lines of
the slice columns and of gather. Gather spans one bump row, and a column on
its centre line would put one net's bump over its pins and the other net's
a whole pitch away (2.11% on VDD). Half a pitch off, each net has a bump
17.8 um either side, and both nets stay within the top's 2.0%
(``runs/top_ir.rst``). The M7 straps over the partitions stand 6 um apart a
net under the M9 straps of their net, and 12 um apart over the slices'
spine strips, which the return wires need. The channels keep 0.288 um M7
straps every 8.64 um a net for the top's own rails. The integration notes
give the bump array, its pitch and the measured drop.

Scan
----

Scan flops replace the flops after the floorplan, and chains are stitched by
location after the first global placement. ASAP7's scan flop has only an
inverted output, so the chains invert.

.. list-table::
   :header-rows: 1

   * - chain
     - path
     - clock
   * - 0 to 7
     - ``scan_in[k]``, top's chain k, slices 0 to 3 chain k, gather's chain
       k, ``scan_out[k]``
     - ``clk``
   * - 8
     - ``scan_in[8]``, the ``reg_clk`` registers, ``scan_out[8]``
     - ``reg_clk``

Every partition has 8 chains. Each is a stretch of a serpentine over the
placement and starts at its flop nearest its ``scan_in`` pin, so that the
scan inputs' paths inside a partition are short. Scan ports are declared in
the RTL of every level with their outputs tied low and are listed as
inserted. Shift runs at
100 MHz with every port held to 40% of the period.

A0 and A1
---------

A0 tapes out with the spares and is built for both changes. A1 is a
metal-only change of the routed A0: no cell is added, moved or resized, and
nothing through M1 changes. Each change fits in 30 gates, is a script on the
routed A0 database, is proved equivalent to the changed RTL and is signed off
by its own configuration.

.. list-table::
   :header-rows: 1

   * - change
     - A0
     - A1
   * - arbitration
     - symmetric arbiter, priority tied to path 0 by a tie cell in
       ``fhs_arb_priority`` behind a kept boundary; the conflict signal feeds
       ``CONFLICTS``
     - the priority comes from a spare flop at the hub with next state
       prio XOR conflict, so the path that lost the last conflict wins the
       next one
   * - clamp status
     - gather has ``spare_in[1:0]`` and ``spare_out[1:0]`` beside its clamp
       logic; the top drives ``spare_in[0]`` with the core-domain strobe of
       a ``STATUS`` read and reads ``spare_out[0]`` as a reserved bit; gather
       ties ``spare_out`` low
     - a spare flop in gather is set by the clamp flag and cleared by
       ``spare_in[0]``, and drives ``spare_out[0]``: a sticky bit read in
       ``STATUS`` and cleared by the read

The grant path keeps at least 60 ps of setup slack at the slow corner for
the spare flop's next-state logic, and the A1 script is tried on the routed
A0 at the slow corner before A0 is released. A cycle in which a slice's beat
grants are withheld for a write is not a conflict, so it leaves the priority
alone.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - cells planned
     - limit ceiling
     - SRAMs
   * - ``fhs_slice`` (4 copies)
     - 55,000
     - 110,000
     - 4 x 256x128, 2 x 256x34
   * - ``fhs_gather``
     - 60,000
     - 120,000
     - 2 x 256x64
   * - ``fhs_top``
     - 25,000
     - 50,000
     - none

The workload run prints the cycles a pair, the lanes and the largest
latency. The top's limits hold cycles a pair x LANES / 16 to at most 8 and
the latency to at most 20.
