Top sign-off run top-so6
========================

Whole sign-off of ``fhs_top`` on the top-19 layout (commit ``9233fba``),
``signoff run signoff/fhs_top.toml -j 8 --record``, after slice-so7 and
gather-so6 on the partitions' layouts, whose powers it loads; 78 minutes.
Verdicts as printed, times and notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    9 of 9 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fhs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Notes of the run that bound what was judged: the deck ran on 186 of the
die's 928 windows, and 269,192 markers in 17 rules that the kit's stock
blocks break too are not judged; LVS traces the GDS's metal and vias to the
cells' pins (the kit has no LVS deck) and does not look inside the
partitions.

Figures (``signoff.csv``): setup +8.9 ps, hold +5.3 ps, power 319.2 mW,
static drop 1.88% on VDD (13.2 mV) and 1.93% on VSS (13.5 mV) at gather.
Power and drop rest on the typical-only SRAM models and are estimates.
