Top sign-off run top-so5
========================

Whole sign-off of ``fhs_top`` on the top-17 layout (commit ``0ec8532``),
``signoff run signoff/fhs_top.toml -j 8 --record``, after slice-so7 and
gather-so6 on the partitions' layouts, whose powers it loads. Verdicts as
printed, times left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       11 of 11 items passed
    PASS  sdc          21 of 21 items passed
    PASS  power        4 of 4 items passed
    FAIL  routing      4 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fhs_top (not signed off): 28 passed; failed: routing

The routing failure (excerpt)::

    fail rules/Lef58EolKeepOut/M4: 758 ... _09580_ and inst:u_gather at 277.098 2.064 um ...
    fail rules/Lef58EolKeepOut/M6: 1475 ... _09578_ and inst:u_gather at 277.103 22.080 um ...

Its cause is in ``top_lvs.rst``. Figures: setup +3.3 ps, hold +6.6 ps,
static drop 1.88% on VDD and 1.93% on VSS (estimates, typical-only SRAM
models), power 319.2 mW (estimate), in ``signoff.csv``.
