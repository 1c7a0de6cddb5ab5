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

The RTL on main mends three faults of release v1.0 (tag `v1.0`, commit
`dc8c6fa`): the register port could repeat the previous access in place of
one raised during a core reset's hold, and could acknowledge for one cycle a
master that had lowered its request; gather's pacing let a backward vector
miss the 20-cycle latency just after a pixel-port stall; and the hand-off SDC
sourced the sign-off command's helper. Every level was laid out anew from
that RTL (`runs/mended_rtl.rst`). The top's routing keeps its metal to the
partitions' pin ends: a blockage on each pin's track past its inner end
holds the router's via enclosures off the partition's own metal beyond
it, which the kit's M4.S.2 spaces 40 nm (`runs/line_ends.rst`). Every level
of A0 and A1 is signed off on these layouts. The A1 top reroutes 14 nets
against the goal of 20: its ECO script counts the neighbouring nets that a
route moves and takes another spare group when the count passes the goal
(`eco/README.rst`).

Sign-off, each level in its default folder, with the specification's lock
compared:

| configuration | run | verdict | setup at SS | hold at FF | notes |
|---|---|---|---|---|---|
| A0 `fhs_slice` | slice-so12 at `eadbade` | SIGNOFF PASS, 27 checks | +26.1 ps | +3.7 ps | 68.7 mW, drop 0.23% (estimates); the slice is the same in A1 |
| A0 `fhs_gather` | gather-so10 at `eee35c9` | SIGNOFF PASS, 27 checks | +21.1 ps | +4.6 ps | 30.6 mW, drop 0.18% (estimates) |
| A0 `fhs_top` | top-so12 at `45388ef` | SIGNOFF PASS, 29 checks | +32.0 ps | +10.9 ps | 319.3 mW, drop 1.93% (estimates); levels reads slice-so12 and gather-so10 |
| A1 `fhs_gather_a1` | gather-a1-so7 at `7b65646` | SIGNOFF PASS, 29 checks | +21.3 ps | +4.6 ps | 19 nets rerouted (goal 20), none added, moved or resized |
| A1 `fhs_top_a1` | top-a1-so6 at `a5f724e` | SIGNOFF PASS, 30 checks | +31.3 ps | +10.9 ps | 14 nets rerouted (goal 20), none added, moved or resized; 319.3 mW, drop 1.93% (estimates); levels reads slice-so12 and gather-a1-so7 |

The machine had been replaced, so every level was built again from
committed files. The partitions' layouts are those of `runs/mended_rtl.rst`
(slice-so12 and gather-so10 repeat slice-so11's and gather-so9's figures to
the last digit). The top's is top-m12 (`runs/line_ends.rst`): top-m10's
placement and clock tree, routed from global route with a blockage on each
partition pin's track past the pin's inner end, which keeps the top's
metal to the pin end, and with the timing ECO's slew round free to size
registers; DEF MD5 `09c5b588`, and `362d9c2b` for its A1. The rebuild of
`d0da646` first gave top-m10's DEF again (`c1d1d38c`). Every whole sign-off run
above ran the bench as it is on main (the A1 runs with the A1 bench patch).

The own checks across the levels on the same layouts: clocks pass (SS
398.2 to 477.6 ps, skew 79.5 ps; FF 231.9 to 274.9 ps, skew 43.0 ps); flat
timing across the levels passes (+20.9 ps setup at SS on `tw_valid`, +6.8
ps hold at FF), where v1.0 missed by 0.4 ps on `scan_in[0]`; scan shift
passes at every level (`make check-clocks`, `make check-flat`, `make
check-scan`, run at `45388ef` on top-m12); the floorplan, SLVT and spare
checks of the placed layouts pass but for the two rows below (`make
ci-checks`, run at `eee35c9`; top-m12 keeps top-m10's placement), and the
line-end check passes on every level (by hand at `45388ef`). The line-end check (`scripts/check_line_ends.py`,
`make check-line-ends`) holds the gaps at line ends of M2 to M7 to the
kit's rules over the whole die, where the sign-off DRC reads a fifth of the
top's windows and the deck's M2 and M3 rules pass some gaps at short edges:
it passes on every level of A0 and A1, and fails on top-m10 with the one
gap of 38 nm. The sign-off DRC with `--seed 2`, the draw whose windows
cover the reported place, passes on top-m12 (top-drc-s2-m12, 186 windows)
and on its A1 (top-a1-drc-s2b, 186 windows).

Listed in `signoff/pending`, each with its figure and cause:

- the top's spare reach beside gather, 20.7 um against 20;
- the slice's start at 63.0% by the project's floorplan check (62% within
  1.0).

A1: gather's status change and the top's arbitration change each route
metal-only with every other wire held, the top's in the hub's spare group
and with both status repeaters in `spare_spine_lower_0` on top-m12
(`eco/README.rst`). Both A1 scripts add, move and resize no cell; the GDS
XOR below V1 shows no difference at any level, equivalence proves both A1
netlists, the bench passes the respin run on the A1 netlists, and the
clock (SS 398.2 to 477.7 ps, skew 79.5 ps; FF 231.9 to 274.9 ps, skew 42.9
ps), flat timing (+23.3 ps setup at SS on `tw_valid`, +6.8 ps hold at FF),
scan and line-end checks pass on the A1 layouts (`make eco-equiv eco-xor
eco-xor-cases eco-bench eco-checks`, run at `9281fa2` on top-m12). Gather's
A1 DEF from that script is the one gather-a1-so7 signed off. `make handoff REV=A0` and `REV=A1` collect
each revision's GDS, LEF, Liberty per corner, netlist and SPEF, and write
each level's SDC for each mode with the budgets' reference written out as a
register clock pin, so that it loads without the sign-off command's helper
(`doc/integration.rst`, Timing budgets at the ports). On top-m10's
layouts, at `c821648`, each of the twelve hand-off SDCs (three levels, two
modes, A0 and A1) loaded alone and gave the flow SDC's slack at every port
(HANDOFF SDC PASS, 841, 1,471 and 2,229 ports), and the generator's bad
inputs failed as they must (`make handoff-sdc-cases`, on A0's slice). On
this build only the slice's functional SDC was checked again (HANDOFF SDC
PASS, 841 ports); the top's hand-off SDCs were not checked on top-m12.

RTL freeze: commit `c945bc1` (the variable-rate tile format of the slice and
the tile-write port's input register), lifted from `6e34351` for that
review finding alone. From then on an RTL change needs a reason from a
report, a review or a failing test; the three mends above each came with a
failing test (`+test=core_reset` with its `hold_access` cases, the stall
sweep of `+test=backpressure` and `+test=pacing`).

Open items of the requirements that the design does not meet:

- LANES 24 is accepted by the requirements but stops elaboration. Each path
  takes one 512-bit slice return a cycle, so a pair needs at least 8 cycles
  whatever the beat width, and a 24-lane beat of three rows (768 bits) does
  not fit the return. 16 is the largest value that meets the rate; 8 is
  built and tested too (`doc/plan.rst`, Names).
- The design synthesizes to about 95,400 cells against the 305,000 planned.
  Nothing was added to reach the count and nothing was cut.

Weaknesses found and not mended:

- The top's middle channel is full beside the M7 straps' via stacks in its
  west arm: in top-m11 the first global route leaves 37 gcell edges short
  and the route after the hold repair 31 (at most 50 are let through to the
  detailed router), and a route of a few nets there can come back long.
  The timing ECO therefore holds every wire but those beside the cells it
  changes (`flow/common/timing_eco.tcl`).
- The latency bound after a pixel-port stall is exact: backlog plus waiting
  beats of 19 gives 20 cycles, so a register added on that path breaks it.
  Its derivation is in `rtl/fhs_gather_pacer.v` and is checked by the
  bench's sweep, not proved.
- Mutants that survive the bench are listed with their reasoning in
  `doc/verification.rst`; some of that reasoning rests on runs only, and
  the top's survivor in a slice's bank claim (`u_slice3.u_banks.row_owned`,
  drawn in v1.0's release run and again in top-so9) has no argument and no
  test that kills it.
- A1's two status repeaters stand side by side in `spare_spine_lower_0`,
  the second 23.4 um from the point two thirds of the way to the load,
  since the group beside that point left a short that only moving
  neighbouring wires cleared. The wire is therefore split in two, not
  three: 186 ps of slew out of the second repeater (limit 320 ps; the
  electrical check passes in top-a1-so6) and +36.3 ps of setup at SS on
  the status path, timed by hand in the flow's final-timing session on
  top-m12's A1.
- The line-end check counts and does not judge the gaps of 19 to 21 nm
  between the 34 nm sides of the supply grid's M3 via landings and the wire
  on the next track (3,247 in the slice, 6,772 in gather, 22,784 at the
  top): the rule text of M3.S.2 asks 25 nm where one edge is over 36 nm, the
  deck's implementation passes them and the technology LEF gives the router
  no such rule.
- The sign-off DRC reads a drawn fifth of each level's 10 um windows; the
  line-end check stands in over the whole die for line ends only, not for
  the deck's other rules.
- The bench's `hold_access` cases hold `reg_req` 3 to 9 cycles after
  `reg_ack` for the write only, at every fourth delay, and do not check that
  `reg_ack` returns after the reset while `reg_req` stays high.
- A writer that mixes slices can see gaps of up to 11 cycles between two of
  its writes to one slice (found by a cycle model of the write port); the
  specification bounds single gaps at 9 only while every write goes to that
  slice.
- The hand-off SDC takes one reference pin for both corners, the one nearest
  the mean at both together; sign-off picks its pin a corner at a time.
- The protocol model run `beat_hub_a1` (`make model`) took 238 to 254 s of its
  300 s limit on a loaded machine.

## Targets and results

Figures are from the sign-off runs and own checks of `runs/line_ends.rst`
(the run column names each; `runs/README.rst` gives each run's commit).
SRAM power and timing rest on the kit's typical-only SRAM models, so
figures that include them are estimates.

| target | specification | A0 | A1 | run |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 740.7 ps | slice +26.1 ps, gather +21.1 ps, top +32.0 ps; flat across the levels +20.9 ps on `tw_valid` | gather +21.3 ps, top +31.3 ps; flat +23.3 ps | slice-so12, gather-so10, top-so12; gather-a1-so7, top-a1-so6; `make check-flat`, `make eco-checks` |
| hold at SS and FF | met | slice +3.7 ps, gather +4.6 ps, top +10.9 ps; flat +6.8 ps | gather +4.6 ps, top +10.9 ps; flat +6.8 ps | as above |
| register-port clock | 200 MHz, asynchronous | crossings synchronized or qualified and bounded by one core period | as A0 | crossings check of each sign-off run |
| scan shift | 100 MHz, 8 chains a partition, 9 at the top | every chain shifts with the right length and inversion at every level | as A0, with the spare flops on their chains | `make check-scan`, `make eco-checks` |
| insertion delay and skew | at most 640 ps, skew within 120 ps | 398.2 to 477.6 ps, skew 79.5 ps (SS); 231.9 to 274.9 ps, skew 43.0 ps (FF) | 398.3 to 477.7 ps, skew 79.4 ps (SS); 232.0 to 274.9 ps, skew 42.9 ps (FF) | `make check-clocks`, `make eco-checks` |
| rate | one pair every 8 cycles at 16 lanes | 8.000 cycles a pair (16.000 at 8 lanes) | 8.000 cycles a pair (the bench with the A1 patch) | sign-off bench figures; bench at 8 lanes in CI |
| latency, vector to first pixels | at most 20 cycles | 19 cycles in the workload; at most 19 after pixel-port stalls of 19 to 26 cycles and in the refund trials | 19 cycles | sign-off bench figures; `+test=backpressure`, `+test=pacing` |
| SLVT share | at most 25% of cells | slice 9.2%, gather 11.2%, top 1.7% (placed layouts) | as A0 | `make ci-checks` |
| utilization at start | 62% | slice 63.0% (listed), gather and top pass | unchanged | `make ci-checks` |
| channels between partitions | at most 12 um | 11.97 um | unchanged | `make ci-checks` |
| routing layers | M6 in partitions, M7 at the top, M8 and M9 power | as specified | only routing above M1 changed | `make ci-checks`; GDS XOR |
| DRC, LVS, the router's check | no marker | slice, gather and top pass all three, the top's DRC also in the draw of `--seed 2`; no gap at a line end under the kit's rules over the whole die | gather and top pass all three, the top's DRC also in the draw of `--seed 2`; no gap at a line end under the kit's rules | sign-off runs; `make check-line-ends`, `make eco-checks` |
| static IR drop | 0.5% in each partition, 2.0% at the top | slice 0.23%, gather 0.18%; top 1.93% (estimates) | gather 0.18%, top 1.93% (estimates) | sign-off ir check |
| spare cells | 2 to 3% of cell area, every point within 20 um | slice 2.73%, gather 2.54%, every point within 17.2 and 8.7 um; top 2.53%, one point 20.7 um from a group (listed) | spares used: one flop, gates and two inverters at the top, gather's as in `eco/README.rst` | `make ci-checks` |
| cells | about 305,000 planned | about 95,400 synthesized (4 x 11,519 + 26,327 + 22,976) at LANES 16 | no cell added | synthesis |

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
floorplan, scan, SLVT and spare checks on the placed layouts and line-end
check on the final GDS of each level. A failure passes only where
`signoff/pending` lists it. `make check-cases` shows each own check failing
on its bad input in `tests/cases/`. `make signoff` rebuilds every level,
runs the whole sign-off command at each, the project's own checks across the
levels, and then the A1 respin (`make eco`) and its sign-off.
