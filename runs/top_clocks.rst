Top clock margins: skew across the levels and the grant reserve
===============================================================

``scripts/clock_report.tcl`` measured 116.4 ps of skew across the levels at
the slow corner on the top-4 layout rebuilt at this commit (run top-0),
against the specification's 120 ps, and the top's hold slack in sign-off
was +2.9 ps (top-so1). The arbiter's grant must also keep 60 ps of setup
slack at the slow corner for the A1 spare flop.

Skew
----

The window of every level, from ``clock_report.tcl`` at the slow corner::

    top-0     fhs_top 396.5 to 426.5   slices 385.4 to 501.8   gather 434.5 to 483.2   skew 116.4 ps
    top-ir2   fhs_top 402.7 to 434.3   slices 404.1 to 488.6   gather 429.9 to 475.3   skew  85.9 ps
    top-ir4   fhs_top 391.1 to 419.9   slices 399.4 to 484.8   gather 425.4 to 470.8   skew  93.7 ps

The skew is the slice's own. Its earliest and latest sinks are both its
bank clock pins (banks 2 and 3 early, banks 0 and 1 late), and its timing
view gives the same spread: 180.2 to 304.6 ps of clock tree path in the
build of top-0, 205.2 to 298.1 ps in the build of top-ir2 and top-ir4,
where only the spare groups of the slice changed. The top's registers and
gather lie inside the slice's window in top-0 and top-ir2; in top-ir4 the
top's west ring spares come 8.3 ps ahead of it. The top cannot narrow a
window that one slice spans alone, so the 20 ps margin after the slice
grows rests on the slice's own tree (its bank clock pins hang on the
nearest register leaf, which leaves them up to 116 ps apart).

Grant reserve
-------------

In top-0 the worst path through the grant, ``u_hub.u_arbiter.finished1``
to ``u_write_port.tw_ready``, had 61.0 ps at the slow corner (flow's final
extraction): the hub's clock came 62 ps after that of the write port's
register at the west edge. Nothing held the margin. The top's tree script
now finds the gates that the priority tie drives, through its inverter, and
gives the paths through them a max delay of the period less
``FHS_GRANT_RESERVE`` (60 ps) for the repair after the tree. Setup repair
then aims past the reserve, and hold repair does not spend it. The sign-off
constraints keep the plain period.

.. list-table::
   :header-rows: 1

   * - run
     - worst grant path, slow corner (flow's extraction)
     - skew across levels, slow
     - flat setup / hold (``flat_timing.tcl``)
   * - top-0
     - 61.0 ps, to ``u_write_port.tw_ready``
     - 116.4 ps
     - -10.3 / +5.6 ps
   * - top-ir4
     - 62.7 ps, to the head clock gate of slice 0's write queue
     - 93.7 ps
     - -21.4 / +5.1 ps

Open
----

Sign-off's ``--only slack,electrical`` on the top-ir4 layout (run
so-slack4) fails::

    fail setup/func/SS: -0.026589 ns (at least 0), u_gather/px1_valid to u_pixel_port1.u_queue.u_gate_head.u_cell/ENA
    fail hold/func/FF: -0.008783 ns (at least 0), px1_ready to u_pixel_port1.gather_credit$_DFF_P_/D

against +13.8 ps and +2.9 ps in top-so1. The capture side of the setup
path shows one delay buffer ahead of the tree's root where top-0 had
three::

    FLW-0072 clock arrival before balancing: top registers 427.4 ps, partition registers 456.9 ps   (top-ir4)
    FLW-0072 clock arrival before balancing: top registers 378.9 ps, partition registers 457.7 ps   (top-0)


The tree came out 48 ps later before balancing in the placement estimate,
so one delay buffer was added, while routed the top's registers stand about
as early as in top-0 (391 to 420 ps against 396 to 427 ps). Flat timing
(``flat_timing.tcl``) shows the same two ends: ``tw_addr[23]`` to
``u_write_port.port_slice[2]`` at -21.4 ps and gather's ``px_valid`` to
the pixel queue's clock gate at -13.8 ps. The capture side of the gate's
path was not broken down further in this round. The balancing compares the
top's mean register arrival with the partitions' mean taken as pin arrival
plus the middle of each view's clock tree window, one partition one vote;
the centres of the routed windows (slices 442 ps, gather 448 ps, top
405 ps) would put the top's registers about 40 ps later. That change was
not tried.
