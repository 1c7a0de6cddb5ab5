# Lemongrass-FHS

Lemongrass-FHS is the frame-generation history store of the optical-flow
interpolation path. It caches two prior frames as delta-compressed 8x8 tiles
and, for each 8x8 output block, returns two reference blocks: one from the
older frame displaced by the forward flow and one from the newer frame
displaced by the backward flow. It is built in ASAP7 at 1.35 GHz as four
copies of the slice partition (four 256x128 sector banks, two 256x34 tag
arrays and the variable-rate decoder each), one gather partition (two 256x64
vector stores, the beat sequencers and the aligners) and the top, which
holds the write queues, the arbiter, the spine crossbar, the pixel ports and
the register port on its own 200 MHz clock. The specification is in `doc/`
(`interface.rst` for the ports, registers and tile format, `plan.rst` for
the floorplan, clocks, power and scan, `integration.rst` for chip
integration).

![routed top, slices and gather as hardened partitions](runs/layout.png)

## Status

Release v1.0 is commit `dc8c6fa` (tag `v1.0`). One `make signoff` of that
commit from start to end, run rel-2 in a clean clone with an empty build
folder (`runs/release_signoff.rst`), gives SIGNOFF PASS at every level of
both revisions, with the specification's lock compared at each:

| configuration | checks passed | setup at SS | hold at FF | notes |
|---|---|---|---|---|
| A0 `fhs_slice` | 28 | +22.0 ps | +8.9 ps | the slice is the same in A1 |
| A0 `fhs_gather` | 28 | +19.3 ps | +6.2 ps | |
| A0 `fhs_top` | 30 | +8.9 ps | +5.3 ps | 319.2 mW, drop 1.93% (estimates) |
| A1 `fhs_gather_a1` | 30 | +19.8 ps | +6.2 ps | 19 nets rerouted, one unconnected tie counted removed |
| A1 `fhs_top_a1` | 31 | +5.4 ps | +5.3 ps | 15 nets rerouted (goal 20), none added, moved or resized, two unconnected ties counted removed; 319.2 mW, drop 1.93% (estimates) |

The design is signed off by the sign-off command at every level of A0 and
A1. It does not meet every target of the project's own checks: three misses
are listed in `signoff/pending`, each with its figure and cause, and make's
exit status in rel-2 came from them:

- flat timing across the levels at the slow corner, -0.4 ps in A0 and -1.7
  ps in A1, on `scan_in[0]` into slice 0's first scan flop, which lies 102 um
  from its pin (the top alone meets; `runs/scan_loops.rst`,
  `runs/a1_timing.rst`);
- the top's spare reach beside gather, 21.1 um against 20;
- the slice's start at 63.0% by the project's floorplan check (62% within
  1.0).

A1: the top's route holds every other wire and takes the spine spare group
above the hub, whose pins have room, and two spare inverters repeat
gather's new status output on the top's wire (`eco/README.rst`). Both A1
scripts add, move and resize no cell; the GDS XOR below V1 shows no
difference at any level, equivalence proves both A1 netlists, the bench
passes the respin run on the A1 netlists, and clocks and scan chains hold
(`make eco`, in rel-2). `make handoff REV=A0` and `REV=A1` collect each
revision's GDS, LEF, Liberty per corner, netlist, SPEF and SDC.

RTL freeze: commit `c945bc1` (the variable-rate tile format of the slice and
the tile-write port's input register), lifted from `6e34351` for that
review finding alone. From then on an RTL change needs a reason from a
report, a review or a failing test.

Open items of the requirements that the design does not meet:

- LANES 24 is accepted by the requirements but stops elaboration. Each path
  takes one 512-bit slice return a cycle, so a pair needs at least 8 cycles
  whatever the beat width, and a 24-lane beat of three rows (768 bits) does
  not fit the return. 16 is the largest value that meets the rate; 8 is
  built and tested too (`doc/plan.rst`, Names).
- The design synthesizes to about 95,400 cells against the 305,000 planned.
  Nothing was added to reach the count and nothing was cut.

Weaknesses found and not mended in A0:

- The top's flow needs the resizer to leave the arbiter's priority tie and
  the inverter behind it in place. It did in every landed run; in other
  placements the tie repair of the repair after the tree, and then that of
  the hold repair at global route, removed both (`runs/scan_loops.rst`,
  `runs/candidate_signoff.rst`).
- The landed top routes in its own placement alone. Placed again with two
  other seeds, its hold repair at global route took 1,661 and 1,716 ends
  against 699 and overfilled the centre (runs draw-0 to draw-2,
  `runs/top_hold_draws.rst`), as the five changes tried since top-9 did.
  The cause is the crossbar's merge registers: they take the slices'
  returns through one gate, their clock came from deep in the main tree,
  and on the global routes it came 30 to 90 ps later than the tree had
  balanced it against the slices.

The cure is built and measured on branch `cand`, not in main: the merge
clock gates hang on the partitions' branch at the hub, the slice chains run
as loops from their scan pins, and the tie is held until the timing ECO
(`runs/candidate_signoff.rst`). The top then routes in all four placements
tried, and the slice and gather give SIGNOFF PASS (slice-so9, gather-so8,
in the folders that the top's levels check reads). From run cand-3 on, the
clock balance and the hold repair at global route read the tree's
double-spaced nets at their extracted capacitance (the estimate had put
the main tree 48 ps late and added a delay ahead of the partitions): the
skew across the levels is 90.1 ps, 29.9 ps inside the 120 ps (1.7 ps in
cand-2), flat timing passes (+18.6 ps setup, +6.8 ps hold in cand-6), and the A1 top routes metal-only
on its first try. The top's sign-off of cand-6 (cand-6-so) passed every check it had finished at this commit, slack among them (+28.0 ps setup at SS, +4.4 ps hold at FF, the figures of the flow's own final report), with its DRC and last checks still running. A1 still misses in
two places, which keep the candidate off main: the top's A1 setup by
4.9 ps on gather's new status bit, through the two spare INVx1 that A1
puts on the top's wire (the A0 timing ECO times that path without them,
and upsized the buffer they drive), and gather's A1 route, which moves 21
nets against the goal of 20 (gather-a1-so3). The next steps are to time
the A1 repeaters in the A0 timing ECO and to hold the other wires in
gather's A1 route as the top's route does; one whole `make signoff` of the
candidate has not been run.

## Targets and results

Figures are from run rel-2, the whole sign-off run of `dc8c6fa`, unless the
run column names another (`runs/README.rst` gives each run's commit). SRAM
power and timing rest on the kit's typical-only SRAM models, so figures
that include them are estimates.

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 740.7 ps | slice +22.0 ps, gather +19.3 ps, top +8.9 ps; flat across the levels -0.4 ps on `scan_in[0]` (listed) | gather +19.8 ps, top +5.4 ps; flat -1.7 ps on the same path (listed) | rel-2: sign-off slack check, `make check-flat`, `make eco-checks` |
| hold at SS and FF | met | slice +8.9 ps, gather +6.2 ps, top +5.3 ps; flat +4.7 ps | gather +6.2 ps, top +5.3 ps; flat +4.7 ps | rel-2 |
| register-port clock | 200 MHz, asynchronous | crossings synchronized or qualified and bounded by one core period | as A0 | rel-2 (crossings) |
| scan shift | 100 MHz, 8 chains a partition, 9 at the top | every chain shifts with the right length and inversion at every level | as A0, with the spare flops on their chains | rel-2, `make check-scan`, `make eco-checks` |
| insertion delay and skew | at most 640 ps, skew within 120 ps | 379.2 to 470.6 ps, skew 91.5 ps (SS); 216.1 to 267.1 ps, skew 51.0 ps (FF) | 379.2 to 470.7 ps, skew 91.5 ps (SS) | rel-2, `make check-clocks`, `make eco-checks` |
| rate | one pair every 8 cycles at 16 lanes | 8.000 cycles a pair (16.000 at 8 lanes) | 8.000 cycles a pair (the bench with the A1 patch) | rel-2 (sign-off goals); bench workload at 8 lanes in CI |
| latency, vector to first pixels | at most 20 cycles | 19 cycles | 19 cycles (the bench with the A1 patch) | rel-2 (sign-off goals) |
| SLVT share | at most 25% of cells | final layouts: slice 7.5%, gather 14.4%, top 5.8% | top 5.8% | `scripts/check_vt.py` on rel-2's final DEFs |
| utilization at start | 62% | slice 63.0% (listed), gather 62.0% | unchanged | rel-2, `make ci-checks` |
| channels between partitions | at most 12 um | 11.97 um | unchanged | rel-2, `make ci-checks` |
| routing layers | M6 in partitions, M7 at the top, M8 and M9 power | as specified | only routing above M1 changed | rel-2, `make ci-checks`; GDS XOR |
| DRC, LVS, the router's check | no marker | every level passes all three | A1 gather and top pass | rel-2 |
| A1 grant reserve | 60 ps of setup at SS on the priority's paths | met on every load of the priority with 17.0 ps over the reserve at the ECO's extraction of top-19 | the A1 layout meets setup by +5.4 ps overall | timing ECO log of top-19; rel-2 |
| static IR drop | 0.5% in each partition, 2.0% at the top | slice 0.18%, gather 0.21%; top 1.93% (estimates) | gather 0.21%, top 1.93% (estimates) | rel-2 |
| spare cells | 2 to 3% of cell area, every point within 20 um | slice 2.74%, gather 2.53%, every point within 17.2 and 8.3 um; top 2.49%, one point 21.1 um from a group (listed) | spares used: one flop, gates and two inverters at the top, gather's as in `eco/README.rst` | rel-2, `make ci-checks` |
| cells | about 305,000 planned | 95,400 synthesized (4 x 11,525 + 26,334 + 23,021) at LANES 16 | no cell added | synthesis |

The design is much smaller than the plan's estimate. Nothing was added to
reach the planned count, and nothing was cut; `doc/plan.rst` gives the
as-built sizes.

## Tools

The sign-off command `signoff` is required; it judges every level from the
configurations in `signoff/`. Synthesis, place and route, simulation and
equivalence checking use the tools listed with their versions and steps in
`tools/README.rst`. OpenROAD and OpenROAD-flow-scripts, Verilator, KLayout,
ImageMagick, make and Python 3 complete the set, and rumur runs the protocol
models (`make model`, outside CI).

## Tests

    make ci

runs the sign-off command's lock, design, bench, coverage and mutant groups at
every level, the bench at 8 lanes and the check that 24 lanes stop
elaboration, the flow at full size through detailed routing at every level
with its reports held to no negative slack, no unrouted net and no router
violation, an equivalence proof of each level's last netlist against its
RTL, the early sign-off run on each placed level, and the project's own
floorplan, scan, SLVT and spare checks. A failure passes only where
`signoff/pending` lists it. `make check-cases` shows each own check failing
on its bad input in `tests/cases/`. `make signoff` rebuilds every level,
runs the whole sign-off command at each, the project's own checks across the
levels, and then the A1 respin (`make eco`) and its sign-off.
