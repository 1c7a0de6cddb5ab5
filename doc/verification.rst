Verification
============

The top-level bench (``tb/fhs_tb.sv``) is written from the interface
specification and checks every pixel beat, register read and handshake rule
against the reference model (``tb/fhs_model.sv``). The partitions are tested
where they stand, by the same bench.

The model's stimulus writes tiles as a writer would. It draws pixels whose
deltas need given widths, stores them at the smallest count that holds those
widths unless a run forces a wider width or a larger count, and fills the
ignored bits of each row at random. Sectors are taken from each slice's pool
in turn, modulo 1,024, and every tile that holds sectors about to be reused is
cleared first. A run can leave a few free groups of four sectors after each
tile, so that a tile does not always start where the one before it ends. The
model then decodes each row from the sectors under the tag entry that a beat
finds, so an expected pixel never comes from the encoder. A tag over the fit rule is written absent.

Runs
----

Sign-off accepts twelve runs at most. The tile format therefore takes three
runs: ``formats`` also covers the straddles between counts, and ``widths``
also covers the fit rule, and random vectors and bursts share ``vectors``,
with one seed. Each run takes under 1.5 s in
the two-state simulator, except ``backpressure`` at about 2 s and
``core_reset`` at about 3 s. All twelve also passed in the four-state one
before the refund trials were added, and have not been run there since.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - sustained pairs with vectors offered faster than the pair rate, in
       batch order and alternating, the (0,0)/(-5,0) row pattern, over tiles
       of mixed counts (mostly 8 and 12 sectors); prints cycles a pair, lanes
       and the largest latency, and fails above 8 cycles a pair or 20 cycles
       of latency
   * - ``conflicts``
     - both references on one slice; A0 gives the slice to the forward one
   * - ``vectors``
     - batches of 1 to 256 in random bursts of forward and backward vectors,
       forward vectors alone within 3 cycles each, random vectors and frame
       sizes over tiles with up to two free sector groups after each, clamping
       and ``CLAMPS``
   * - ``backpressure``
     - random stalls on both pixel ports; ``CONFLICTS`` stays 0 for pairs in
       different slices while one port stops; then stalls of 19 to 26 cycles
       on either port and on both, four of each, while pairs stream in, and
       refund trials in which one port stops before a run of forward
       vectors and is ready again just before the backward vector behind
       it is taken; every pair whose ports were ready from its acceptance
       must meet the 20-cycle latency (``+test=pacing`` runs this part
       alone)
   * - ``writes``
     - tile writes under full read load against the minimum write rate
   * - ``cache``
     - every pool filled with mixed counts and taken round past its end,
       misses on aliases and evicted tiles, replacements in order while pairs
       read the same tiles, ``STATUS.miss``
   * - ``advance``
     - a frame advance by ``CONTROL.older_slot``
   * - ``core_reset``
     - core resets of 3, 4 and 10 cycles in mid-traffic and in each handshake
       phase, an access on every port in the first cycle after, tiles never
       written miss after the tag clear. Then, at ``reg_clk`` periods of 5.0,
       6.0 and 5.3 ns, an access whose ``reg_ack`` crosses the start of a
       core reset, with ``reg_req`` held 0 to 9 cycles after ``reg_ack``,
       and a second access raised as soon as ``reg_ack`` is low, which may
       fall in the core's hold (also run alone as ``+test=hold_access``)
   * - ``reg_reset``
     - register-port resets in each handshake phase, an access in the first
       cycle after
   * - ``formats``
     - every count at every starting row of a beat (blocks at every row
       offset), all 16 straddles of an upper and a lower count, tiles across
       the end of the pool, on both paths and both slots. The lower tile of
       a straddle is written first in slot 0 and after one to three free
       sector groups in slot 1.
   * - ``widths``
     - width 0 and width 8 on each channel alone, width sums at the limit of
       each count (4, 13, 22, 32), tiles stored wider or in more sectors than
       they need; tags one above the limit of their count over present tiles,
       which must then miss and set ``STATUS.miss``, and the same entries
       written legally again
   * - ``race``
     - a clear, sector writes and a new tag offered in consecutive cycles
       while beats stream over one tile, at eight phases, with counts that
       change from tile to tile, and sector writes to the present tile outside
       the replacement order

The ``formats`` run checks its own coverage. It fails unless beats started
at every row of every count and, at 16 lanes, ran from every count into every
count below. It also fails if a tile starts right after the end of the tile
above it, because a beat across the two would then not show a bank word read
at the upper tile's address.

While tile writes race the beats (``cache`` and ``race``), the bench keeps
every state that the store passes through: one a command in ``race``, and
before, after the clears and after everything in ``cache``, where every
replacement keeps the order. The rows of one tile in one slice read must
match one of these states, and a tile never shows an earlier state than it
showed before on the same port. A row that matches only absent states must
set ``STATUS.miss``. The two tile columns of a port beat are judged apart, as
the specification allows.

LANES
-----

``fhs_tb`` passes its ``LANES`` parameter to ``fhs_top``. ``make
sim-bench-lanes8`` builds the bench at 8 lanes in its own folder and runs
``workload``, ``formats``, ``widths``, ``race``, ``cache`` and ``pacing``.
``make sim-lanes24-fails`` elaborates the bench at 16 lanes, which must succeed, and
at 24, which must stop with an error at the LANES check. CI runs both ahead of
the sign-off groups, as own checks held to ``signoff/pending`` under the keys
``bench-lanes8`` and ``lanes24-fails``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - the twelve runs, two states, 16 lanes
     - pass
     - ``workload``: 8.000 cycles a pair, 19 cycles of latency; ``writes``:
       8.000 and 2.000 cycles a write; ``cache``: pools of 98 to 105 tiles;
       ``race``: 51 rows absent or part written, 30 clears followed at once
       by a sector write; ``backpressure``: 827 pairs after stalls and 1,629
       after refunds, at most 19 cycles of latency
   * - the twelve runs, four states, before the refund trials
     - pass
     - ``workload``: 8.000 cycles a pair, 16 cycles of latency
   * - the bench in sign-off
     - pass
     - 16 of 16 items
   * - ``sim-bench-lanes8``
     - pass
     - six runs on copies of the RTL whose LANES default is 8: 16.000
       cycles a pair, 19 cycles of latency; ``pacing``: 447 pairs after
       stalls and 1,783 after refunds, at most 19 cycles of latency
   * - ``sim-lanes24-fails``
     - pass
     - the error names ``fhs_unsupported_lanes``; the same target with 16 in
       place of 24 fails, as it must

We also ran the bench against two slices that must fail it. The slice from
before the tile-format change fails all twelve runs at the first beat. A
slice whose sector writes reach the banks in the cycle the slice takes them
fails ``race``, ``cache`` and ``writes``, at a beat that read banks in the
cycle of a write.

Coverage and mutants
--------------------

Sign-off's function groups pass at every level: 100% of lines and branches,
and the mutant bars (85% of 30 over all modules, 70% of 20 in control
logic). The figures are from the last sign-off run of each level on the
current RTL: slice-so11, gather-so9, top-so9 and gather-a1-so5
(``runs/mended_rtl.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
   * - ``fhs_top``
     - 30 of 30 (two more drawn are equivalent)
     - 18 of 20 (one more drawn is equivalent)
   * - ``fhs_slice``
     - 30 of 30
     - 18 of 20 (one more drawn is equivalent)
   * - ``fhs_gather``, A0 and A1
     - 27 of 30 (one more drawn is equivalent)
     - 19 of 20 (one more drawn is equivalent)

The survivors cannot be seen at ``fhs_top``'s ports under any legal input.
This rests on reasoning from the RTL and on every run, not on a proof.

* gather, the pacer's refund term stuck off: the pacer becomes more
  conservative after a forward vector that arrives over its start limit.
  Every bound the specification states still holds. The exact ``vec_ready``
  schedule is left free.
* gather, the refund term stuck off in the pacer's kept, unallowed backlog
  (``u_pacer.refund`` in ``~refund & ~fits``): on a refund that lets no
  vector in, the next backlog is the returned count ORed with the kept one,
  and on a refund that lets one in past the full check, the allowed count
  ORed with the kept one. Either value is at least the true one, so the
  backlog stays an upper bound of the
  cycles before a new pair can start and the pacer only becomes more
  conservative. ``workload`` still gives 8.000 cycles a pair at 16 lanes and
  16.000 at 8, with 19 cycles of latency.
* gather, bit 2 of path 0's waiting beats stuck at 1 in the pacer's sum
  (``ahead0``): the sum can only grow, by 4, so the pacer only becomes more
  conservative. The pair rate is the one bound it could break, and the
  mutant only holds back a vector while path 0 has 8 to 11 beats waiting.
  At 8 lanes path 0 reaches 11 in ``workload``, which then fails at 16.983
  cycles a pair. At 16 lanes it reaches 9, where the mutant lets a vector
  in at a backlog of 6 in place of 8, and every run passes with 8.000
  cycles a pair, as does a trial workload with every forward block on one
  tile column. That no
  16-lane stream brings path 0 to 10 or 11 waiting beats with both ports
  ready rests on these runs only.
* gather, the waiting-beat check of either path stuck true in the pacer's
  refund (``ahead0`` or ``ahead1`` against ``WAIT_LIMIT + PAIR_CYCLES``):
  the pacer lets more vectors in after a refund, but not into a pair that
  can miss the bound. Take w as a path's waiting beats and u as the cycles
  of beats not yet issued ahead of a new pair. An issued beat lowers u by 1
  and raises w by at most 1, and a beat sent lowers w, so w + u never grows
  until a backward vector is let in. A refund comes only from a forward
  vector or an empty slot, and a slot let in by a refund gives the next
  refund only if it is one of these too. A row of refunds therefore starts
  at a slot that the full check let in, at w + u of at most 19 on both
  paths, and lets in no backward vector until its last. That one is let
  in at a w + u that is still at most 19, and the bound holds as after a
  full check. The start limit in the refund stays. The refund trials of
  ``backpressure`` and ``pacing`` let backward vectors in by a refund with
  the stopped path's return buffer full. With either check or both stuck
  true, every run passes at 16 and 8 lanes with at most 20 cycles of
  latency (19 on the RTL), and 400 random trials of the same kind gave no
  more. The same trials fail on a pacer that counts no waiting beats, at
  22 cycles.
* gather, a reset value of a request field: the field is read only with
  ``rqP_valid``, which loads with it.
* top, one return-buffer entry of gather loading while it holds unsent data:
  its own beats rewrite every column before it is sent.
* slice, the upper row's claim of bank 1, 2 or 3 for a second sector stuck
  on (``u_banks.rows[0].two_sectors``): it changes only tiles of 4 and 8
  sectors, where the upper row's second sector is in bank 1, 2 or 3 only
  for tile rows 0 to 6. The lower row is then the next row of the same
  tile, so the extra read is of the word the lower row reads anyway, or of
  a bank that no row selects. At 8 lanes a beat has one row and no extra
  read is used. Each of the three was planted and passes all twelve runs.
  The same claim of bank 0 fires on a straddle from tile row 7, and 11 of
  the 12 runs catch it, ``formats`` among them because it places the lower
  tile away from the tile above.
* top, the second-sector term of one bank's claim stuck at 1 in
  ``u_slice3.u_banks.row_owned`` (survivor 104 of rel-2 and of top-so9):
  the row then claims that bank on every hit, whatever its sector count.
  Which bank and row it hits was not read from the mutated netlist, and no
  reasoning here shows that the extra claim is never seen at the ports; it
  is listed as a survivor without an argument.
* slice and top, a clock gate's test enable stuck at 0: ``scan_en`` and
  ``test_mode`` are 0 in normal operation, so the gate's test pin is 0 either
  way. Scan shift through the gates is covered by the scan-shift check.
