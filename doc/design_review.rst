Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the case that fails, its severity, the fix now in the plan
and the specification, and the test or run that shows the fix. Rows S1 to S4
come from a second reading of the fixed plan.

Rows R13 to R16 come from the first layouts, whose slice did far less than
the requirements ask. Its tag held a raw or delta format bit in place of the
sector count, its delta format was fixed at 2:1 with 3-bit deltas, and LANES
24 had been made an elaboration error without being listed as a miss. The
RTL freeze was lifted for this finding alone, and the plan now defines a
variable-rate tile format. The change was read again by a reviewer who had
no part in it and who got only the requirements and the changed
specification, since the specification fixes the write ordering by a delay
inside the slice rather than by a hold at the hub. Its result is in the rows
after R16.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slice's pool of 1,024 sectors holds only 128 tiles at 2:1
       compression against 512 tag entries. A beat on a tile whose sectors
       were reused returns another tile's pixels and nothing flags it.
     - high
     - The store is a cache that the writer fills. A tag entry has a present
       bit and the high coordinates, the writer clears a tag before reusing
       its sectors, and a beat on an absent tile returns zero pixels and sets
       ``STATUS.miss``.
     - bench run with more tiles than the pool holds, reading present, absent
       and replaced tiles; miss bit set, and cleared by the read
   * - R2
     - With forward vector (0,0) and backward (-5,0) along a row, path 0
       (4 beats a pair) runs into pair n+1 and takes path 1's slice for
       4 cycles, so a pair takes 12 cycles with the references in different
       slices.
     - high
     - Pair lockstep: a path starts pair n+1 only when every beat of pair n
       on the other path is granted. A conflict costs 1 cycle against an
       alternating winner and up to 64/LANES against a single-column one.
     - workload run with this vector pattern against the cycles-per-pair
       goal; beat-hub model without lockstep fails
   * - R3
     - With fixed frame roles every frame advance rewrites both stored frames
       (2,048 tile writes instead of 1,024), and the references are mixed
       while it runs.
     - medium
     - Two frame slots and ``CONTROL.older_slot``. Slice is
       (tx + 2 x slot) mod 4, and the writer reuses the retired slot.
     - bench run across a frame advance, checking both references before and
       after the bit changes
   * - R4
     - The forward-vector double buffer's reader and writer meet on one
       single-port store when an even number of entries wait, so a vector is
       lost or a pair takes 9 cycles.
     - medium
     - A batch's forward vectors go to that batch's store and the stores
       alternate by batch, so a read and a write never meet on one store.
     - bench run with bursts of forward vectors interleaved with backward
       ones, even and odd counts
   * - R5
     - At LANES = 24 a beat is 3 rows: 6 cycles a pair (limit figure 9
       against 8), 6 sectors a beat against 4 banks, and 768-bit returns
       against 512-bit ports.
     - medium
     - LANES is 8 or 16. Any other value stops elaboration.
     - elaboration at 8, 16 and 24 (24 must fail); trial synthesis at 16
   * - R6
     - The A1 arbitration has nothing to attach to in A0. Path 0 never loses,
       so synthesis removes its hold and stall, and A1 would need a 14-bit
       hold, a new 175 um stall net on a spare inverter (399 ps slew against
       320 ps) and over 50 gates.
     - high
     - A symmetric A0 arbiter whose priority input is tied at the hub behind
       a kept boundary, a live conflict signal (``CONFLICTS``), a spare group
       in the arbiter cluster and 60 ps of reserve on the grant path. A1
       moves the priority to a spare flop whose next state is its own value
       XOR the conflict.
     - conflict bench run; A1 script tried on the routed A0 at the slow
       corner; equivalence of A1 with the changed RTL; beat-hub model with A1
       priority
   * - R7
     - A core reset alone in mid-handshake lets an acknowledge sampled before
       it show while the core is in reset. After it the core repeats the
       access and gives a runt acknowledge, so the master latches stale read
       data and stays one phase out of step. Ignoring a request that is
       already high deadlocks instead.
     - high
     - A synchronized core-in-reset level is a third crossing. The port holds
       ``reg_ack`` and its request low while it sees the core in reset and
       raises the request again afterwards. The core acts only on a rising
       request, and after a register-domain reset the port waits for the
       acknowledge to be low.
     - bench: core reset alone in each handshake phase, register reset alone
       in each phase, an access in the first cycle after each reset;
       register-port model
   * - R8
     - A vector that waits in the store misses the 20-cycle latency. The
       second of two back-to-back vectors gets its first pixels after
       26 cycles, and each further one 8 cycles later.
     - high
     - Latency counts from the backward vector that starts a pair.
       ``vec_ready`` paces backward vectors so that each pair starts within
       the budget, and forward vectors are buffered.
     - workload run offering vectors faster than the pair rate, largest
       latency over all pairs against the latency goal
   * - R9
     - With aligned blocks down one column two slices see a beat every cycle
       for 128 cycles, and one blocked write at the head of a single write
       stream stops writes to every slice.
     - medium
     - One write queue a slice at the hub. A head write that has waited
       7 cycles gets the next cycle, because beat grants to its slice are
       withheld for one cycle. The minimum write rate is specified.
     - bench run of tile writes under full read load against the minimum
       rate; beat-hub model without the forced slot fails
   * - R10
     - The hub cannot carry the crossbar. 2,048 returns in and 1,024 out
       through four 12 um arms need over 3,600 tracks against about 3,036,
       and the crossbar's 731 um2 of cells do not fit a 144 um2 hub.
     - high
     - The crossbar is spread along the spine. Slices 0 and 1 meet at equal
       heights, their result runs down to slices 2 and 3, and the outputs
       continue to gather. Return pins lie along each slice's spine edge, and
       the hub keeps only requests, arbiter and write queues.
     - top global route with no overflow, congestion map kept; flat timing of
       the return path
   * - R11
     - The top cannot meet a 1.25% IR share. The SRAMs alone draw
       2.1 W/mm2 over a slice, and scaling the kit's measured case gives
       1.7% to 3.5% at the top, against about 0.2% inside a block.
     - high
     - 0.5% inside each partition and 2.0% in the top. The top's sources are
       the bump footprints at a pitch derived from the workload's power, with
       M7 straps widened over the SRAM rows.
     - IR sign-off at every level with the real sources, each level against
       its share
   * - R12
     - The slice's SRAMs do not fit along two outer edges with pins inwards.
       A 256x128 macro is 16.72 x 84 um with every pin on one long side, so
       only two banks and one tag array fit, with no pin channel.
     - medium
     - Banks as two facing pairs across a pin channel along the outer edge,
       tag arrays beside them, the decoder between banks and spine edge, and
       room for hold buffers at the SRAM inputs. The slice is sized from this
       arrangement.
     - slice floorplan with legal macros, checked by the floorplan check;
       slice placement without congestion at the pin channels
   * - S1
     - The tag arrays are SRAMs with no reset. After a core reset a tile that
       was never written can match a stale entry and return garbage as a
       hit.
     - high
     - Every core reset clears all 512 tag entries of each slice in
       256 cycles, with ``tw_ready`` and ``vec_ready`` low and
       ``STATUS.ready`` 0 until it is done.
     - bench: reads straight after reset and after a reset in mid-traffic
       miss until written; ``STATUS.ready`` timing
   * - S2
     - The spine cannot carry 1,024 return wires on M3, M5 and M7 in a 12 um
       channel (about 770 tracks at full use), and M7 over the slices cannot
       be reached without a horizontal layer, which the slices use up to M6.
     - high
     - A strip along each slice's spine edge keeps the slice's signals off
       M6, so the top can jog on M6 from the spine to M7 over the strip.
     - top global route with no overflow; floorplan check of the strip
   * - S3
     - A short core reset (4 cycles) is over before the port can see the
       in-reset level through its synchronizer, so the port either hangs with
       its request high or raises it again and the access takes effect twice.
     - high
     - The in-reset level is held 24 core cycles after the reset, and the
       core accepts a request only after it has seen the request low once the
       hold has ended.
     - bench cases with 4- and 10-cycle core resets; register-port model
       (17 cycles is the least hold that passes)
   * - S4
     - The top's IR check had no load for the partitions, so it measured the
       top's own cells against the 2.0% share.
     - medium
     - The top's IR configuration gives each partition its power: its SRAMs
       plus its logic from the workload run.
     - IR sign-off at the top
   * - R13
     - The tag holds the pointer and a format bit, not the count, so only
       tiles of 8 and 16 sectors exist. A row with any channel step over 3
       is stored raw, and the slice synthesizes to 6,540 cells against the
       55,000 planned.
     - high
     - Tiles of 4, 8, 12 or 16 sectors at 4-sector alignment, rows at a
       stride of count x 16 bits, a base pixel and seven deltas a channel at
       widths for the whole tile that the tag gives.
     - bench runs ``formats`` (every count at every starting row, all 16
       pairs of counts across a straddle) and ``widths`` (0 and 8 on each
       channel, sums at each count's limit); synthesis of every level
   * - R14
     - The tag fields in plain form need 1 + 10 + 8 + 2 + 4 x 4 = 37 bits
       against 34.
     - medium
     - Width codes of 3 bits (0 to 6, or 8), 33 bits in all. A tag whose
       width sum breaks the fit rule is written absent.
     - bench run ``widths``, a tag one above each count's limit
   * - R15
     - The earlier argument against LANES 24 rested on the banks, but at
       5.33 cycles a pair a slice needs only 384 bits a cycle on average.
       The binding limit is the 512-bit slice return: a two-column block
       needs 4,096 bits a path, 8 cycles whatever LANES is. The exclusion
       was also not listed as a miss.
     - medium
     - LANES 24 stays an elaboration error, derived from the return width in
       the plan, whose reason is in the name of the missing module. It is
       listed as an open item in the README.
     - elaboration at 24 fails; bench at 8 and 16 lanes
   * - R16
     - A replacement is safe only while a sector write reaches the banks no
       sooner after the tag stage than a beat's bank read. If sector writes
       went to the banks in the cycle the slice takes them, a clear taken
       one cycle and a sector write taken two cycles after a beat would both
       pass the beat, which would return the new tile decoded with the old
       widths and no miss.
     - high
     - A sector write reaches the banks exactly two cycles after the tag
       stage, the same gap as a beat's, so the hub needs no hold after a
       clear.
     - slice pipeline model (passes at the gap of 2, fails at 0 with this
       case); bench run ``race``
   * - R17
     - The LANES derivation took the 8-cycle floor from each slice's 512-bit
       return. Two slices serve a path's two tile columns, so that figure
       gives 4 cycles. The floor is each path's one 512-bit return a cycle
       through the crossbar.
     - low
     - The plan derives the floor from the per-path return.
     - plan, LANES paragraph; bench workload at 16 and 8 lanes
   * - R18
     - The plan's hazard example put the unsafe sector write at the tag
       stage, where it meets the beat's bank read in the same cycle rather
       than passing it. A test built from that sentence would look for the
       wrong race.
     - low
     - The example names a write that reaches the banks in the cycle the
       slice takes it, the case the pipeline model fails at a delay of 0.
     - slice pipeline model, faulty delay 0; bench run ``race``
   * - R19
     - The interface used "beat" both for a slice read of one tile column
       and for a pixel-port transfer of two columns, so the ordering rule
       could be read as one ordering point a port beat.
     - low
     - The ordering section defines a beat as one slice read, whose two
       columns may see different write states.
     - bench run ``race``, which checks each row on its own
