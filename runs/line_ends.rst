Line ends at the partitions' pins
=================================

The top's GDS of ``d0da646``, A0 and A1, broke M4.S.2 of the kit's deck
(horizontal spacing of M4, 40 nm) at (154.249, 212.652) um. The sign-off
DRC, which reads the deck in a drawn fifth of a large die's windows, had
passed both layouts in top-so9 and top-a1-so4.

Found
-----

The machine had been replaced, so every level was built again from
``d0da646`` (slice and gather through their views, the top from synthesis).
The top's DEF came out with the MD5 of top-m10 (``c1d1d38c``). The deck's
M4.S.2 line alone, run over the whole die of that GDS in KLayout, marked one
pair of edges, 38 nm apart on the track at y = 212.640 to 212.664 um:

.. list-table::
   :header-rows: 1

   * - shape
     - x (um)
     - from
   * - slice pin ``bt_data[208]`` of ``u_slice1`` (mirrored) with the slice's
       own wire
     - 154.114 to 154.198
     - ``fhs_slice``
   * - the top's VIA45 onto that pin, its M4 enclosure
     - 154.165 to 154.211
     - ``fhs_top``
   * - the slice's VIA34 of another net on the same track, its M4 enclosure
     - 154.249 to 154.289
     - ``fhs_slice``

The top's router had put the via on the pin's inner end, so its enclosure
overran the pin by 13 nm. The slice's abstract leaves a cutout of twice the
layer's spacing (48 nm) round each pin and blocks everything beyond it; the
router spaces its wires 24 nm from that long edge, and the end-to-end 40 nm
of the technology LEF applies only between two line ends. The slice's own
metal, 51 nm past its pin, was legal in the slice, and became 38 nm from
the top's.

Measured
--------

``scripts/check_line_ends.py`` merges each routing layer of a GDS and holds
every pair of facing edges to the kit's rule for their lengths, over the
whole die: 40 nm across the track on M4 to M7, and 31, 27 or 25 nm from a
line end of M2 or M3 (the deck's M2 and M3 rules keep only gaps that touch
no edge over 36 nm, so it passes some of those). On the layouts of
``d0da646``:

.. list-table::
   :header-rows: 1

   * - layout
     - result
   * - ``fhs_slice``, ``fhs_gather``
     - LINE ENDS PASS
   * - ``fhs_top`` (DEF ``c1d1d38c``)
     - LINE ENDS FAIL, one M4.S.2 gap of 38.0 nm at (154.230, 212.652) um
       (the gap's centre)

Gaps of 19 to 21 nm between M3's 34 nm sides of the supply grid's via
landings (90 nm wide in the partitions, up to 270 nm at the top) and the
wire on the next track are counted at every level and not judged: 3,247 in
the slice, 6,772 in gather, 22,785 at the top. The deck passes them, and
the technology LEF gives the router no such rule.

Mended
------

Measured on the top's GDS against the partitions' pins (a KLayout script
that was not kept: top-level metal within 40 nm past a pin's inner end on
its track), top-m10 overran 121 M4 pins by 13 nm and 22 M6 pins by 3 nm;
only the one above had the partition's metal near enough to break the
rule.

``eadbade`` added to each partition's abstract, on each pin's track, a
stub blockage of the pin's width from the LEF's end-to-end spacing past
the pin's inner end (40 nm on M4 to M6, 31 nm on M3) to the cutout's edge,
841 in the slice and 2,229 in gather. The router sees a stub's end as a
line end and kept the top's metal on those tracks to the pin ends: the
top routed again from its global route on the same placement overran no
pin, and the line-end check passed. But the top's sign-off run top-so10,
stopped once it had failed, failed its routing check with 6,978 end-of-line
keep-out markers between the partitions' pins and the stubs (4,682 on M4,
1,136 on M5, 1,160 on M6), which lie inside the pins' keep-out (48 nm
forward on M4 to M6): sign-off reads the abstracts as drawn metal.

``b9446b9``: the stubs stand for no metal, so they leave the
abstracts, which are again byte for byte those of ``d0da646``, and go into
the list of the partition's metal in the cutouts that the top adds to the
masters before global routing, marked ``stub``, in the same order as
before. The top's global route names those lists among its inputs. The
top routed again from its global route (top-m11) gave the DEF of the run
with the stubs in the abstracts, MD5 ``618bfade``, and overran no pin.

Sign-off of top-m11 (top-so11, stopped once it had failed) then failed its
electrical check: two SDFHx1 of the write queues drove their functional
load and the next scan input over wires that the route had brought back
long, 458 and 445 ps of slew at the loads against 320 ps (6 pins at SS).
The timing ECO's slew round sized no register. ``45388ef`` lets it size
registers up too, since the fast corner's hold session follows it; the
larger SDFHx2 then shorted two held M2 wires of nets whose cells stood
more than 2 um away, so a try of the ECO's route now also frees the nets
that the router's report names. top-m12 is top-m11 routed again from its
global route with that ECO: the slew round's second pass finds no pin over
its limit, and the ECO's second route leaves no violation.

.. list-table:: top-m11 and top-m12, from the flow's logs
   :header-rows: 1

   * - stage
     - figures
   * - global route
     - 37 edges short after the first route (34 in top-m10); hold repair
       571 ends, 1,812 buffers; 31 short after its route (28)
   * - detailed route
     - 21,411 violations in the first pass, none in the eighth
   * - timing ECO
     - setup -67.8 ps before it, +35.2 ps after three rounds; hold at the
       slow corner +35.8 ps
   * - final report, top-m11
     - setup +32.0 ps at SS, hold +13.5 ps at FF, no unrouted net, no
       router violation; DEF MD5 ``618bfade``; LINE ENDS PASS on M2 to M7
   * - A1 on top-m11 (``make eco``)
     - 14 nets rerouted at the top and 19 in gather, none added, moved or
       resized; equivalence, GDS XOR below V1, clocks, flat timing and scan
       pass; flow report setup +0.7 ps at SS on gather's status bit, hold
       +13.5 ps
   * - timing ECO, top-m12
     - as top-m11, then slew round 0: 12 pins over, two registers and six
       buffers sized up, setup +31.0 ps after; slew round 1: none; hold at
       the fast corner +11.3 ps, no buffer
   * - final report, top-m12
     - setup +32.0 ps at SS, hold +10.9 ps at FF, no unrouted net, no
       router violation; DEF MD5 ``09c5b588``

Checks on top-m12
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - line ends, whole die (``scripts/check_line_ends.py``)
     - LINE ENDS PASS on M2 to M7 of the top and of its A1, and on M2 to
       M6 of the slice, gather and gather's A1; 22,784 via-landing gaps of
       19 to 21 nm counted at the top, not judged
   * - top metal past a partition pin's inner end (script not kept)
     - none on top-m11, top-m12 and top-m12's A1 (2,570 M4, 568 M5, 580
       M6 and 1,875 M3 pin ends)
   * - clocks (``make check-clocks``)
     - SS 398.2 to 477.6 ps, skew 79.5 ps; FF 231.9 to 274.9 ps, skew
       43.0 ps; CLOCKS PASS
   * - flat timing (``make check-flat``)
     - setup +20.9 ps at SS on ``tw_valid``, hold +6.8 ps at FF; FLAT
       TIMING PASS
   * - scan (``make check-scan``)
     - SCAN PASS at every level
   * - A1 on top-m12 as first built (``make eco``)
     - the script routed 14 nets, the arbitration in the hub's spare group
       and the second status repeater in ``spare_spine_lower_1``; with the
       wires beside a short there freed, nine neighbours moved, 24 nets
       rerouted by sign-off's count; equivalence, GDS XOR below V1 and the
       bench's respin run pass; clocks SS 398.3 to 477.7 ps, skew 79.4 ps;
       FF 232.0 to 274.9 ps, skew 42.9 ps; flat timing +22.7 ps setup at
       SS, +6.8 ps hold at FF; scan passes; flow report setup +6.6 ps at
       SS, hold +10.9 ps at FF; DEF MD5 ``e92f731e``
   * - A1 on top-m12 built again (``make eco-level``, ``make eco-equiv
       eco-xor eco-xor-cases eco-bench eco-checks`` at ``9281fa2``)
     - 14 nets rerouted at the top, none moved beside them: the hub's
       spare group for the arbitration, both status repeaters in
       ``spare_spine_lower_0``; equivalence, GDS XOR below V1 and the
       bench's respin run pass; clocks SS 398.2 to 477.7 ps, skew 79.5
       ps; FF 231.9 to 274.9 ps, skew 42.9 ps; flat timing +23.3 ps setup
       at SS on ``tw_valid``, +6.8 ps hold at FF; scan passes; LINE ENDS
       PASS on gather's A1 and the top's A1 (22,793 via-landing gaps of 19
       to 21 nm counted at the top, not judged); flow report setup +31.3
       ps at SS, hold +10.9 ps at FF; DEF MD5 ``362d9c2b``; gather's A1
       DEF as before (``d5228159``)

The A1 top's rerouted nets
--------------------------

Its first whole sign-off run on top-m12 (top-a1-so5) failed the goal of at
most 20 rerouted nets with 24; the groups run top-a1-g1 had left the goals
out. The held route of the change left one M3 short at (147.71, 106.86) um,
beside the status repeater taken from ``spare_spine_lower_1`` among the
crossbar's merge registers, and the script then freed the wires of every
cell within 2 um, 243 nets with clock trunks among them:
nine moved, three of them clock nets. Its retry left out only the
arbitration flop's group, so every other group would have met the same
short.

The route now goes on once more with the wires held, frees only the signal
nets of standard cells, counts the freed nets whose wire path changed, and
fails a try whose rerouted nets pass 20; the next try leaves out the group
of the used spare nearest the first violation (``eco/README.rst``). On
top-m12 the first try still moved 12 neighbours (27 nets) and stopped; the
second took both repeaters from ``spare_spine_lower_0`` and routed 13 nets
and the removed tie net with no violation. The frozen check's exceptions
follow that route: the status output takes a new V1 at the first
repeater's input, and the hub flop's scan net keeps its vias.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
   * - slice-so12, gather-so10
     - the partitions as built again
     - SIGNOFF PASS, 27 checks each, with slice-so11's and gather-so9's
       figures
   * - gather-a1-so6
     - gather's A1
     - SIGNOFF PASS, 29 checks, gather-a1-so5's figures
   * - top-so10
     - top-m11, stubs in the abstracts
     - stopped: routing, 6,978 end-of-line keep-out markers at the stubs
   * - top-so11
     - top-m11
     - stopped: electrical, 6 pins over 320 ps of slew
   * - top-so12
     - top-m12
     - SIGNOFF PASS, 29 checks: setup +32.0 ps at SS, hold +10.9 ps at FF,
       319.3 mW and 1.93% of drop (estimates); DRC on 186 of the die's 928
       windows (the default draw), LVS and the router's check pass
   * - top-a1-g1
     - top-m12's A1
     - groups only (levels, frozen, routing, electrical, slack, corners,
       parasitics, LVS, equivalence): 8 pass; levels fails, since ``make eco`` had written gather's A1 GDS again after gather-a1-so6 judged it, and passes in top-a1-g2 (levels alone) after gather-a1-so7 (SIGNOFF PASS, 29 checks) judged that GDS
   * - top-drc-s2-m12
     - top-m12
     - DRC alone with ``--seed 2``: passes on 186 of the die's 928 windows
   * - top-a1-so5
     - top-m12's A1 as first built
     - SIGNOFF FAIL: goals, 24 nets rerouted (at most 20); the other 29
       checks pass, setup +6.6 ps at SS
   * - top-a1-so6
     - top-m12's A1 built again
     - SIGNOFF PASS, 30 checks: 14 nets rerouted, setup +31.3 ps at SS,
       hold +10.9 ps at FF, 319.3 mW and 1.93% of drop (estimates); DRC on
       186 windows (the default draw), LVS and the router's check pass
   * - top-a1-drc-s2b
     - top-m12's A1 built again
     - DRC alone with ``--seed 2``: passes on 186 of the die's 928 windows

Excerpts of the sign-off output (top-a1-so6, then top-drc-s2-m12 and
top-a1-drc-s2b)::

    PASS  electrical   13 of 13 items passed, 246 s
    PASS  slack        36 of 36 items passed, 271 s
    PASS  frozen       8 of 8 items passed, 405 s
    PASS  drc          3 of 3 items passed, 4108 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS fhs_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

    PASS  drc          3 of 3 items passed, 7778 s
            note: the deck ran on 186 of the die's 928 windows; --seed draws others

    PASS  drc          3 of 3 items passed, 2870 s
            note: the deck ran on 186 of the die's 928 windows; --seed draws others
