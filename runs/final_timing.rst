Final timing against sign-off
=============================

The flow's final report and sign-off disagreed on the same layouts. On the
rebuilt gather of commit ``588171b`` (run gather-3) the report read -3.4 ps
of setup where sign-off's slack check read +32.3 ps (gather-so3), and on the
rebuilt top (top-5) it read -2.2 ps of hold at FF where sign-off read
+2.9 ps (top-so2). Sessions of our own on the same layouts took the
differences apart.

Diagnosis
---------

* The report read the stage SDC that ``write_sdc`` froze after the clock
  tree, not the level's SDC. Its port budgets kept the register that stood
  at the mean clock arrival with placement parasitics, and at the top its
  driving cell named the slow library at both corners. Read again on the
  routed layout, the top's hold at FF went from -2.2 ps to +5.5 ps.
* The router's own timer takes the early arrival of an output delay's
  reference pin for setup, and OpenROAD, which sign-off runs, takes the late
  one. The register at the mean arrival of gather's clock is reached
  between 305.7 and 358.4 ps, so with the level's SDC and sign-off's own
  parasitics the report still read -6.0 ps on ``px0_data[171]`` where
  OpenROAD read +36.6 ps on that path (+32.3 ps worst)::

      305.5 1046.2   clock network delay (propagated)            router's timer
      358.4 1099.1   clock network delay (propagated)            OpenROAD

* The flow's extraction is the router's, with the platform's rules. Against
  OpenRCX with the same rules and the kit's via resistances, which sign-off
  runs, it gives 8% more capacitance and 2% less resistance on gather's
  nets. Gather's hold at FF read +6.2 ps on it and +4.5 ps on OpenRCX's; the
  top's clock arrivals at FF moved by up to 4 ps.
* With both corners in one session, the SDC picks one register for the
  mean arrival of both, and sign-off picks one a corner. On the top's
  layout, with sign-off's parasitics, that alone moved setup from +13.8 ps
  to +17.6 ps and hold from +2.9 ps to +3.6 ps.
* In shift mode the clock gates' test enable is held at 1, and OpenROAD
  then passes no rising edge through the kit's gate, so the gated
  registers went untimed and the mean arrival moved: gather's shift setup
  read 5,587.7 ps against sign-off's 5,578.6 ps.

Fix
---

``flow/common/report.tcl`` now times the final layout in OpenROAD. One
session extracts the final DEF with OpenRCX (``6_final_rcx.spef``), then one
session a mode and corner reads its corner's libraries, that SPEF by
``read_spef -corner`` and the level's SDC after the tree, with the clock
gates' arcs read from copies without their condition. The report gives each
corner's figures and the worst of them. Earlier stages keep the router's
timer. ``flow/common/views.tcl`` refuses more than one corner, reads the
parasitics before the SDC and names its corner to ``read_spef`` and
``write_timing_model``.

.. list-table::
   :header-rows: 1

   * - layout
     - figure
     - report before
     - report after
     - sign-off slack check
   * - gather-3 (58.8% outline)
     - setup SS, hold FF
     - -3.4, +6.2
     - not run
     - +32.3, +4.5 (gather-so3)
   * - top-5
     - setup SS, hold FF
     - +10.3, -2.2
     - +13.8, +2.9
     - +13.8, +2.9 (top-so2)
   * - top-5
     - shift hold FF
     - +5.5
     - +2.8 (before the gate copies)
     - +2.9 (top-so2)
   * - slice-3
     - setup SS, hold FF
     - +50.8, +5.7
     - +57.6, +3.5
     - +57.6, +3.5 (slice-so3)
   * - gather-4 (62.0% outline)
     - setup SS, hold FF
     - -8.2, +7.2
     - +19.3, +6.2
     - +19.3, +6.2 (gather-so4)
   * - gather-4
     - shift setup SS, shift hold FF
     - 5,573.8, +6.4
     - 5,578.6, +6.2
     - 5,578.6, +6.2 (gather-so4)
   * - top-6 (with gather-4)
     - setup SS, hold FF, TNS
     - not run
     - +21.7, -4.4, -21.1
     - +21.7, -4.4, -21.1 (top-so3)

Open
----

The top of run top-6 misses hold at FF by 4.4 ps on 18 tile-write inputs
(``tw_data[234]`` to ``u_write_port.port_command[234]``), and at TT by
0.6 ps on ``px1_ready``; the report and sign-off agree on it. The top's hold
is repaired after the tree with the router's timer and placement
parasitics, and routing moves these port paths by more than the 20 ps
margin. A trial with ``HOLD_SLACK_MARGIN = 30`` (top-hm30) still missed by
3.9 ps and lost setup to +2.9 ps, with 7,500 more cells, so a margin is not
the cure. The views are still written from the router's extraction.
