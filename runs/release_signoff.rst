Whole sign-off runs
===================

rel-2: the release run of v1.0
------------------------------

One ``make signoff`` of commit ``dc8c6fa`` from its start to its end, in a
clean clone with an empty HOME and an empty build folder, on a machine with
no earlier build: started at 21:57 and ended at 03:37 (5 h 40 min). No commit was pulled
into the clone while it ran. The clone stood beside the specification's
lock folder, so the lock check compared the project's copies at every level
(PASS). The tag ``v1.0`` is on ``dc8c6fa``; later commits change only
records, documents and the text of ``signoff/pending`` rows, none of which
the build or the sign-off command's checks read but ``signoff/pending``,
whose keys are unchanged.

Sign-off command, as printed::

    SIGNOFF PASS fhs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fhs_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fhs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fhs_gather_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fhs_top_a1: 31 passed; not applicable: antenna, rebuilt, faults

Figures from the run's reports (power and drop rest on the typical-only SRAM
models and are estimates):

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (SS)
     - hold (FF)
     - power
     - static drop
     - other
   * - ``fhs_slice``
     - +22.0 ps
     - +8.9 ps
     - 68.7 mW
     - 0.18%
     - mutants 30 of 30 and 18 of 20
   * - ``fhs_gather``
     - +19.3 ps
     - +6.2 ps
     - 30.6 mW
     - 0.21%
     - mutants 28 of 30 and 20 of 20
   * - ``fhs_top``
     - +8.9 ps
     - +5.3 ps
     - 319.2 mW
     - 1.93%
     - 8.0 cycles a pair at 16 lanes; mutants 30 of 30 and 18 of 20
   * - ``fhs_gather_a1``
     - +19.8 ps
     - +6.2 ps
     - 30.6 mW
     - 0.21%
     - frozen: 19 nets rerouted, one unconnected tie counted removed
   * - ``fhs_top_a1``
     - +5.4 ps
     - +5.3 ps
     - 319.2 mW
     - 1.93%
     - frozen: 15 nets rerouted (goal 20), two unconnected ties counted
       removed, none added, moved or resized; 8.0 cycles a pair, 19 cycles
       of latency

The A0 figures equal rel-1's to the last digit. MD5 of ``final.def``: slice
``d3e0f410``, gather ``c0fcb41d``, top ``65caf14f``; A1 gather
``c3339ec0``, A1 top ``0b04b3ac``.

The project's own checks, in the same run:

- ``make check-clocks``: CLOCKS PASS, insertion 379.2 to 470.6 ps and skew
  91.5 ps at SS, 216.1 to 267.1 ps and 51.0 ps at FF.
- ``make check-flat``: FLAT TIMING FAIL, -0.4 ps at SS in func on
  ``scan_in[0]`` into ``u_slice0/u_banks.pair_data[23]`` (listed,
  ``flat-fhs_top``); the next ends are ``scan_in[3]`` at +24.7 ps and
  ``scan_in[1]`` at +37.6 ps.
- ``make check-scan``: SCAN PASS at the slice, gather and the top (nine
  chains).
- ``make ci-checks``: floorplan, SLVT and spare checks pass but for the two
  listed rows: the slice's start at 63.0% (``floorplan-fhs_slice``) and one
  point of the top 21.1 um from a spare group (``spares-fhs_top``). On the
  placed layouts the SLVT shares are 8.6%, 10.6% and 3.2%; on the final
  layouts, read afterwards in the clone with ``scripts/check_vt.py``, 7.5%
  (slice), 14.4% (gather) and 5.8% (top, A0 and A1).
- ``make eco``: the top's ECO took two tries, as in rel-1 (the hub group
  left violations with the other wires held; ``spare_spine_upper_0``, 17.1
  um from the tie, routed clean). EQUIV PASS for A1 gather and top; GDS XOR
  below V1 passes at every level (19 layers in the partitions, 21 at the
  top) and fails on the moved-cell and missing-file cases as it must; the
  respin bench passes on the A1 netlists; CLOCKS PASS on A1 (insertion
  379.2 to 470.7 ps, skew 91.5 ps at SS); flat timing passes on gather's A1
  and fails on the top's by 1.7 ps on the same ``scan_in[0]`` path (listed,
  ``flat-fhs_top-a1``); SCAN PASS.

make's exit status was 2, from the listed own checks. make -k ran every
own check and A1 step past those failures.

After the run, ``make handoff REV=A0`` and ``make handoff REV=A1`` in the
clone each collected 37 files: GDS, LEF, Liberty at three corners, netlist,
SPEF and SDC of every level, with the sign-off configurations; A1's slice
is A0's.

rel-1
-----

One ``make signoff`` in a clean clone, with an empty HOME and build folder,
started on commit ``b5c6bc7`` at 15:31 and ended at 21:08 (5 h 37 min; make's exit status 2 from the listed own checks). It rebuilt every
level from synthesis, ran the sign-off command at each A0 level, the
project's own checks across the levels, the A1 respin (``make eco``) and the
A1 sign-offs. Two later commits were pulled into the clone while its A0
sign-offs ran, before its A1 step began: ``d809ff9`` (the top's A1 script
holds the other wires and repeats the status output; the A1 top's
configuration, pending rows, docs) and ``21fe1d1`` (the flat check in
``make eco-checks``, a pending row, docs). Neither changes an input of A0:
``git diff b5c6bc7 21fe1d1`` lists only ``flow/eco``, ``tools/eco.mk``,
``signoff/fhs_top_a1.toml``, ``signoff/pending``, ``README.md``, ``doc`` and
``runs`` files. So the A0 results stand for ``b5c6bc7`` and for
``21fe1d1`` alike, and the A1 results for ``21fe1d1``; it is not a run of a
single commit from its start. The clone lies outside the workspace, where no
lock folder is found, so the lock check reads N/A there; the level runs in
the workspace compared it (lock PASS in top-so6).

The A0 layouts and the A1 layouts it built are byte for byte those of the
workspace's build (same MD5 of ``final.def`` at each level and revision).

Verdicts
--------

Sign-off command, as printed::

    SIGNOFF PASS fhs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fhs_gather: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fhs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS fhs_gather_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS fhs_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's own checks: ``make check-clocks`` CLOCKS PASS; ``make
check-flat`` FLAT TIMING FAIL on the top, -0.4 ps on ``scan_in[0]`` into
slice 0 (listed, ``flat-fhs_top``). make stopped its list of own checks at
that failure, so ``check-scan`` and ``ci-checks`` were run afterwards in the
same clone: SCAN PASS at every level; floorplan, SLVT and spare checks pass
but for the two listed rows (slice start 63.0%, ``floorplan-fhs_slice``;
top spare reach 21.1 um, ``spares-fhs_top``). ``make signoff`` now keeps
going past a failing own check (``49be186``).

A1 (``make eco``): equivalence EQUIV PASS for gather and the top; GDS XOR
below V1 passes at every level and fails on the moved-cell case as it must;
the respin bench passes on the A1 netlists; CLOCKS PASS; flat timing passes
on gather's A1 and fails on the top's by 1.7 ps (listed,
``flat-fhs_top-a1``); SCAN PASS. The top's ECO took two tries: the hub group
left violations with the other wires held, the spine group routed.

The A1 top's verdicts, times and notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  power        4 of 4 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed
    SIGNOFF PASS fhs_top_a1: 30 passed; not applicable: lock, antenna, rebuilt, faults


Figures from the reports of this run (power and drop rest on the typical-only
SRAM models and are estimates): slice +22.0 ps setup, +8.9 ps hold, drop
0.18%; gather +19.3 ps, +6.2 ps, 0.21%; top +8.9 ps, +5.3 ps, 319.2 mW,
drop 1.93%; gather A1 +19.8 ps, +6.2 ps, 19 nets rerouted, one cell counted
removed (the unconnected tie); top A1 +5.4 ps, +5.3 ps, 319.2 mW, drop
1.93%, 15 nets rerouted, two cells counted removed (the unconnected ties),
none added, moved or resized. The run did not use ``--record``;
``signoff.csv`` keeps the figures of the level runs.
