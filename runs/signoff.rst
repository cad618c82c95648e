Whole sign-off runs
===================

Three whole runs of ``signoff run signoff/lora_delta.toml`` were made, on the
routed layouts R2 (commit d1b9828), R3 (commit 2408665) and R4 (commit
f53f4c5). Only the run on R4 reached every check. It was started with
``--record``, which wrote ``runs/signoff.csv``.

Run R4
------

The layout is that of commit f53f4c5. The later commits change the flow only
by the outline guard, and CI on commit 57d6f32 rebuilt a final DEF identical
byte for byte. The run took 105 minutes with ``-j 10``, most of it in the timing audits
behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions``, which run one
session a mode on one thread. Its verdict::

    SIGNOFF PASS lora_delta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

These lines are from its report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 62 s
    PASS  bench        16 of 16 items passed, 75 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  crossings    7 of 7 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  grid         7 of 7 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  parasitics   3 of 3 items passed, 606 s
    PASS  electrical   13 of 13 items passed, 606 s
    PASS  macros       11 of 11 items passed, 607 s
    PASS  slack        36 of 36 items passed, 608 s
    PASS  corners      11 of 11 items passed, 608 s
    PASS  power        4 of 4 items passed, 650 s
    PASS  gatesim      24 of 24 items passed, 670 s
    PASS  ir           2 of 2 items passed, 872 s
    PASS  drc          3 of 3 items passed, 991 s
    PASS  routing      6 of 6 items passed, 1022 s
    PASS  mutants      2 of 2 items passed, 1068 s
    PASS  exceptions   3 of 3 items passed, 6310 s
    PASS  clocks       16 of 16 items passed, 6311 s
    PASS  constrained  19 of 19 items passed, 6311 s
    PASS  sdc          21 of 21 items passed, 6314 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared

From its items:

.. csv-table::
   :header: "item", "figure"
   :widths: 30, 70

   "setup/func/SS", "+54.2 ps, feed_tvalid to feed.port_gate.icg/ENA"
   "hold/func/FF", "+2.2 ps, arbiter.settle_bank[8].address_q[1] to a wait counter's scan input"
   "output_hold/func/FF", "+38.8 ps, a through-bus stage 2 flop to thru_out_data[535]"
   "setup/shift/SS", "+660.9 ps"
   "port_skew/func/SS/clk", "16.7 ps (at most 41.7), 0 of 3,416 port registers over"
   "slew/func/TT", "31.1 ps (at most 60) at the clock pins"
   "drop/VDD, drop/VSS", "0.99% and 1.19% (at most 3%)"
   "coverage", "99.88% of lines, 99.07% of branches"
   "mutants", "28 of 30 (93.3%), control 19 of 20 (95%)"

The three surviving mutants are the same as on R3, and ``runs/mutants.rst``
gives the reason that none of them can be seen at the ports. The bench
figures of this run (``mac_util_pct`` 95.2, ``tile_cycles`` 8,377) come from
sign-off's own Verilator build of the testbench. The sign-off verdict does
not cover the project's own measurements: partial-load power misses its
target (``runs/power.rst``) and stands in ``signoff/pending``.

Run R3
------

These lines are from its report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  design       14 of 14 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 47 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  crossings    7 of 7 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  rtl          6 of 6 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  grid         7 of 7 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 459 s
    PASS  gatesim      24 of 24 items passed, 621 s
    PASS  macros       11 of 11 items passed, 666 s
    PASS  electrical   13 of 13 items passed, 700 s
    PASS  parasitics   3 of 3 items passed, 702 s
    PASS  corners      11 of 11 items passed, 705 s
    PASS  slack        36 of 36 items passed, 707 s
    PASS  power        4 of 4 items passed, 872 s
    PASS  drc          3 of 3 items passed, 872 s
    PASS  routing      6 of 6 items passed, 964 s
    PASS  ir           2 of 2 items passed, 1057 s

From its timing reports: setup slack at SS in ``func`` is +36.3 ps (a lane
operand register into the multiplier), hold slack at FF is +2.2 ps. The
static drop is 1.21% on VDD and 1.18% on VSS, against 3%.

The timing audits behind ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` run one openroad session a mode and corner on one thread,
and had not ended after about 55 minutes, when the run was stopped, so
those four checks and ``goals`` and ``record`` have no verdict on R3 yet,
and ``runs/signoff.csv`` was not written. A later run of those four checks alone on the same
layout (``--only clocks,sdc,constrained,exceptions``) passed all of them after
97 minutes. The early run of CI
(``make early``) passes ``sdc``, ``constrained`` and ``exceptions`` on the
placed database of the same flow, with ideal clocks and no parasitics.

Run R2
------

Run R2 passed every check that R3 passed except three. ``runs/routing.rst``
gives the failing lines, their cause and the fixes that R3 carries. Its
timing audits were stopped after 28 minutes.
