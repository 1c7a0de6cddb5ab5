Top closure after the full-function slice
=========================================

This round took the top from top-9 (LVS shorts, drop on VDD at gather,
flat timing -20.6 ps, spare reach 21.1 um) to the layout of the next whole
sign-off run. The LVS and drop causes are in ``top_lvs.rst`` and
``top_ir.rst``.

Hold buffers and the placement
------------------------------

The first rebuild with the new abstracts, bump sources, spare sites beside
gather and a tighter input budget for every repair (top-11) took 9,668 hold
buffers against top-9's 4,487. Freeing the kit's delay cells for that
repair (top-12) gave 4,134 cells but left 85,364 router violations after
four passes, so it was stopped too. The repair at global route alone added 5,662,
the incremental global route left an overflow of 29,488, and detailed
routing still had 610 violations after 12 passes, so the run was stopped.
Runs to global route, one change each, showed that every change to what the
placer reads moved the tree, and with it the hold of the slices' return
data into the crossbar's registers::

    run            change from top-9                     hold buffers at the tree / at global route
    top-9 again    none (same commit)                    3,046 / 1,440 (equal to top-9)
    exp-margin     all but the tighter budget             3,498 / 8,143
    exp-oldlef     all but the new abstracts              3,322 / 6,194
    exp-oldspare   all but the spare sites                3,430 / 3,890
    top-13         abstracts and sources only             3,796 / 3,374, 1,098 ends left (rows full)

At global route the crossbar's registers took their clock 44 ps later at the
fast corner than in top-9 (its gated subtree 78 ps against 59 ps, one delay
buffer less ahead of the root), while the slices' pins came 13.5 ps earlier;
the return data reach those registers through one gate, so about 900 ends
fell short of hold in a corner of the die whose rows were full. The router's
report named the cause: less skew between those ends and their sources.

Since the placement of top-9 holds, the top now places from partition views
without the metal of the pin cutouts (``*_place.lef``), which are the
abstracts of top-9 byte for byte, and adds that metal to the masters before
global routing (``flow/fhs_top/partition_metal.tcl``). The spare sites beside
gather were taken out again, and the tighter input budget applies to the
hold repair at global route alone. top-14 then reproduced top-9's tree
(3,046 hold buffers after it) and its global-route repair took 1,293
buffers. A balance of the tree that holds the crossbar's ends at the fast
corner, the robust cure, was not built in this round.

Flat timing and the west inputs
-------------------------------

Port budgets count from the mean clock arrival at the registers. Flat, the
partitions' registers join that mean, which moves it about 12 ps later at
the slow corner; the west inputs' registers sit early in the top's tree
(358 ps against a mean of 442 ps flat) and late at the fast corner (260 ps
against 229 ps), so their inputs need hold delay at the fast corner and lose
it at the slow one. In top-9 the hold repair at global route had added two
more buffers on ``tw_data[253]`` until setup in the top alone was spent.
That repair now reads the core clock's input budgets 40 ps tighter
(``FHS_GRT_PORT_MARGIN``); the stages before it keep the specification's
budgets, and sign-off and the final report always do.

Timing ECO
----------

top-14 routed clean and missed setup by 1.9 ps at the slow corner on
``scan_in[0]`` into slice 0, a path that no repair after global route
touches. The flow now mends such misses on the routed database
(``flow/common/timing_eco.tcl``, run by make between detailed routing and
fill): extraction as the final report does it, in a session of the slow
corner alone, cell sizing and threshold swaps on the paths under the
margin, the other cells locked while the changed ones are legalized, and
the nets of the changed cells routed again. In the router's session, with
both corners loaded, the step read -3.8 ps on other ends, mended them and
left the scan input, which it read as met; alone at the slow corner it read that input at
+10.0 ps, where the final report, which extracts the final DEF, reads
-1.7 ps. That difference is not traced, so the step aims above zero.

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - top, setup / hold (final report)
     - flat, setup / hold
   * - top-14
     - none
     - -1.9 / +6.8 ps
     - not run
   * - top-16
     - 17 cells, 41 nets, margin 20 ps
     - +3.3 / +6.7 ps
     - -3.2 ps (``scan_in[0]``), -2.2 ps (``tw_valid``) / +20.7 ps
   * - top-17
     - 21 cells, 51 nets, margin 30 ps
     - +3.3 / +6.6 ps
     - -3.5 ps (``scan_in[0]``), +2.6 ps (``tw_valid``) / +20.7 ps

At the margin of 30 ps the repair reached +15.1 ps before fill, less than
at 20 ps (+16.0 ps): sizing alone cannot shorten the scan input's wire to
slice 0, whose four buffers take 130 ps of its 148 ps window. Flat timing
misses there by 3.5 ps and is listed.
