Whole sign-off runs
===================

Whole runs of ``signoff run signoff/lora_delta.toml`` were made on the routed
layouts R2 (commit d1b9828), R3 (commit 2408665), R4 (commit f53f4c5), R5
(commit 77eae7b) and R6 (commit a78775e). The runs on R4 and later reached
every check. The runs on R4 and R6 were started with ``--record``, which wrote
``runs/signoff.csv``; the runs on R5 and R6 applied the release bars. Release
1.2, the ECO on R6 (R7, commit 654a026), has its own configuration,
``signoff/lora_delta_eco.toml``, whose rows in ``runs/signoff.csv`` are named
``lora_delta_eco``. Release 1.3 (R8, commit 0a30a71) has
``signoff/lora_delta_close.toml``, with rows named ``lora_delta_close``.
Release 1.4 (R10, commit db37a1f) has ``signoff/lora_delta_spare.toml``,
with rows named ``lora_delta_spare``, and releases 1.5 (R11) and 1.6 (R12)
sign off with the same configuration, whose rows now hold R12's figures.

Run R12, release 1.6
--------------------

Run R12 is the layout of release 1.6: release 1.5's flow on the RTL with the
open-tile mend, with the port registers of ``act``, ``delta`` and ``thru``
started at their pins (``runs/runs.rst``, section Release 1.6). The
configuration is ``signoff/lora_delta_spare.toml`` with the same locked
limits. Its ``[frozen]`` table now holds ports, pins, pin order and outline
to release 1.3's routed layout of the same RTL before its closing stage,
whose closing stage leaves router violations on this RTL, and the placed
cells stay bounded at 93,236.

The whole run was made with ``make signoff SIGNOFF_FLAGS=--record RUN=R12``
in a clean clone of commit 69aca41 (R12's hand-off views and pending rows),
placed beside the project folder where the lock is found, with an empty
``HOME``. The clone's clean CI run at commit 1652cfc had built synthesis,
R6, the restitched placement and R12 there, and the clone was then brought
to 69aca41. ``make signoff`` found release 1.3's routed layout of this RTL
already built in the clone, ran the extraction and the closing stage again
for the changed configuration (the final layout came out byte for byte the
same), measured R12's power, ran the toggle check and rebuilt the hand-off
views (the committed ones equal them, ``rebuilt`` 6 of 6), and ran
the sign-off and the own checks. Sign-off took 5,701 s and wrote 23
figures::

    SIGNOFF PASS lora_delta_spare: 30 passed; not applicable: antenna, levels, faults, record

Its report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 8 s
    PASS  size         2 of 2 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 83 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 291 s
    PASS  frozen       4 of 4 items passed, 322 s
    PASS  rtl          6 of 6 items passed, 342 s
    PASS  crossings    7 of 7 items passed, 346 s
    PASS  grid         7 of 7 items passed, 390 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  macros       11 of 11 items passed, 475 s
    PASS  electrical   13 of 13 items passed, 525 s
    PASS  parasitics   3 of 3 items passed, 527 s
    PASS  corners      11 of 11 items passed, 533 s
    PASS  slack        36 of 36 items passed, 533 s
    PASS  power        4 of 4 items passed, 646 s
    PASS  drc          3 of 3 items passed, 772 s
    PASS  routing      6 of 6 items passed, 831 s
    PASS  ir           2 of 2 items passed, 832 s
    PASS  exceptions   3 of 3 items passed, 5696 s
    PASS  clocks       16 of 16 items passed, 5697 s
    PASS  constrained  19 of 19 items passed, 5698 s
    PASS  sdc          21 of 21 items passed, 5701 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared

From its items:

.. csv-table::
   :header: "item", "figure"
   :widths: 30, 70

   "setup/func/SS", "+4.6 ps, ``feed_tdata[427]`` to its feeder input register"
   "output_setup/func/SS", "+76.7 ps, a through-bus stage 1 register to ``scan_out[12]``"
   "hold/func/FF", "+4.2 ps, between two scan neighbours of a feeder holding register"
   "output_hold/func/FF", "+35.3 ps, ``delta_tdata[131]``"
   "port_skew/func/SS/clk", "34.7 ps (at most 41.7), the through-bus stage 1 register of slice 14, bit 48, 0 of 3,429 over"
   "port_skew/func/TT/clk", "29.1 ps (at most 41.7), the same register"
   "port_skew/func/FF/clk", "26.5 ps (at most 41.7), the same register"
   "frozen", "0 changes of ports, pins, pin order and outline against release 1.3's routed layout of this RTL"
   "goals", "90,064 placed cells (at most 93,236), and the locked goals"
   "ir", "1.03% VDD (7.23 mV), 1.01% VSS (7.05 mV) (at most 3%)"
   "electrical", "0 pins over, worst slew 303.6 ps of 320 ps"
   "mutants", "29 of 30 (96.7%), 19 of 20 in control logic (95%)"
   "coverage", "100% of lines, 99.4% of branches"

The port-register figure at SS passes sign-off's 41.7 ps but is over the
specification's 30 ps, and it stands in ``signoff/pending`` with its cause,
as do partial-load power (40.7%), the feeder's registers away from their
pins and the two setup misses on the flow's own extraction. The own checks
after it passed: the floorplan check on R12's placement with spares (16
chains, 148 spare flops tied low and on no chain), the cell check (90,064
cells with the spares, 5,995 delay cells), the four-state reset run, the scan
shift (16 of 16 chains), the proof of the final netlist and ``make
spare-check`` (worst distance 66.5 um, against 89 um). The power check
reported partial load open at 40.7%, the pending row's figure. ``make
spare-port-registers`` was not part of the sequence; on the same parasitics
it fails at every corner, as the pending row gives. No run with the release
bars was made on R12; this run wrote the record, so its figures are the ones
a later run is held to.

Run R11, release 1.5
--------------------

Run R11 is release 1.4's flow on the RTL of release 1.5, from synthesis to
the closing stage (``runs/runs.rst``, section Release 1.5). The configuration
is release 1.4's, ``signoff/lora_delta_spare.toml``: the same locked limits,
ports, pins, pin order and outline held to R8's final DEF of the same RTL by
the ``[frozen]`` table, and the placed cells bounded at 93,236.

The whole run was made with ``make signoff SIGNOFF_FLAGS=--record RUN=R11``
in a clean clone of commit ebc5be2 (R11's hand-off views, the pending rows
and the design review rows), placed beside the project folder where the lock
is found, with an empty ``HOME``. The clone's clean CI run had built
synthesis, R6, the restitched placement and R11 there
(``runs/ci.rst``, section Clean run of release 1.5); ``make signoff`` then
built R8, measured R11's power, ran the toggle check and rebuilt the hand-off
views (the committed ones equal them, ``rebuilt`` 6 of 6), and ran the
sign-off and the own checks. Nothing else of weight ran on the machine.
Sign-off took 6,773 s and wrote 23 figures::

    SIGNOFF PASS lora_delta_spare: 30 passed; not applicable: antenna, levels, faults, record

Its report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 16 s
    PASS  size         2 of 2 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 94 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 385 s
    PASS  grid         7 of 7 items passed, 401 s
    PASS  placement    4 of 4 items passed, 444 s
    PASS  frozen       4 of 4 items passed, 468 s
    PASS  macros       11 of 11 items passed, 481 s
    PASS  crossings    7 of 7 items passed, 501 s
    PASS  rtl          6 of 6 items passed, 532 s
    PASS  lvs          7 of 7 items passed, 667 s
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  electrical   13 of 13 items passed, 757 s
    PASS  parasitics   3 of 3 items passed, 760 s
    PASS  corners      11 of 11 items passed, 765 s
    PASS  slack        36 of 36 items passed, 770 s
    PASS  power        4 of 4 items passed, 961 s
    PASS  routing      6 of 6 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1086 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  exceptions   3 of 3 items passed, 6769 s
    PASS  clocks       16 of 16 items passed, 6770 s
    PASS  constrained  19 of 19 items passed, 6770 s
    PASS  sdc          21 of 21 items passed, 6773 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared

From its items:

.. csv-table::
   :header: "item", "figure"
   :widths: 30, 70

   "setup/func/SS", "+28.5 ps, lane 1's adder to its rounding register"
   "output_setup/func/SS", "+51.1 ps, a through-bus stage 2 register to ``thru_out_data[435]``"
   "hold/func/FF", "+3.8 ps, the status snapshot to the scan input of a lane 6 register"
   "output_hold/func/FF", "+43.6 ps, ``thru_out_data[26]``"
   "port_skew/func/SS/clk", "37.3 ps (at most 41.7), the through-bus stage 1 register of slice 1, bit 47, 0 of 3,433 over"
   "port_skew/func/FF/clk", "24.0 ps (at most 41.7), the same register"
   "frozen", "0 changes of ports, pins, pin order and outline against R8's final DEF"
   "goals", "88,495 placed cells (at most 93,236), and the locked goals"
   "ir", "0.77% VDD (5.36 mV), 0.67% VSS (4.69 mV) (at most 3%)"
   "electrical", "0 pins over, worst slew 285.8 ps of 320 ps"
   "mutants", "29 of 30 (96.7%), 19 of 20 in control logic (95%)"
   "coverage", "100% of lines, 99.4% of branches"

The port-register figure at SS passes sign-off's 41.7 ps but is over the
specification's 30 ps, and it stands in ``signoff/pending`` with its cause.
The own checks after it passed: the floorplan check on R11's placement with
spares (16 chains, 144 spare flops tied low and on no chain), the cell check
(88,495 cells with the spares, 2,843 delay cells), the four-state reset run,
the scan shift (16 of 16 chains), the proof of the final netlist and ``make
spare-check`` (worst distance 72.5 um, against 89 um). The power check
reported partial load open at 42.0%, the pending row's figure. No run with
the release bars was made on R11; this run wrote the record, so its figures
are the ones a later run is held to.

Run R10, release 1.4
--------------------

Run R10 adds 1,236 spare cells in 78 groups to R8's restitched placement
before the clock tree, builds the tree, routing and repair anew, and closes
hold and the through bus's cells on sign-off's parasitics, with strings of
buffers between close buffers taken out first (``runs/runs.rst``, section
Release 1.4). The configuration includes the same locked limits, holds
ports, pins, pin order and outline to R8's final DEF with a ``[frozen]``
table, and bounds the placed cells at 93,236, release 1.3's 92,000 with the
1,236 planned spares on top, a goal set from the plan before any sign-off
run. R9, the same placement without the closing stage's buffer rule, passed
a sign-off subset of eight checks and was not taken further (its SS timing
model gave ``clk`` a minimum period over the clock period).

The whole run with ``--record`` was made in the project folder on the layout
of commit db37a1f with ``make signoff SIGNOFF_FLAGS=--record RUN=R10``
(power, toggle check and hand-off views first, then ``signoff run
signoff/lora_delta_spare.toml --record``, then the own checks), while a
clean CI run went on beside it for its first 22 minutes. Sign-off took
7,621 s and wrote 23 figures::

    SIGNOFF PASS lora_delta_spare: 30 passed; not applicable: antenna, levels, faults, record

Its report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 9 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 71 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 108 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  crossings    7 of 7 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 361 s
    PASS  frozen       4 of 4 items passed, 445 s
    PASS  rtl          6 of 6 items passed, 445 s
    PASS  grid         7 of 7 items passed, 448 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  macros       11 of 11 items passed, 599 s
    PASS  lvs          7 of 7 items passed, 604 s
    PASS  parasitics   3 of 3 items passed, 696 s
    PASS  electrical   13 of 13 items passed, 697 s
    PASS  corners      11 of 11 items passed, 703 s
    PASS  slack        36 of 36 items passed, 704 s
    PASS  power        4 of 4 items passed, 839 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1177 s
    PASS  routing      6 of 6 items passed, 1189 s
    PASS  exceptions   3 of 3 items passed, 7615 s
    PASS  constrained  19 of 19 items passed, 7616 s
    PASS  clocks       16 of 16 items passed, 7616 s
    PASS  sdc          21 of 21 items passed, 7621 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared

From its items:

.. csv-table::
   :header: "item", "figure"
   :widths: 30, 70

   "setup/func/SS", "+31.3 ps, a through-bus stage 1 register to its stage 2 register (slice 4, bit 25, RVT cells)"
   "output_setup/func/SS", "+65.1 ps, a through-bus stage 2 register to ``thru_out_data[145]``"
   "hold/func/FF", "+4.6 ps, a lane 4 accumulator register to the scan input of the next on its chain"
   "output_hold/func/FF", "+40.2 ps, ``thru_out_data[880]``"
   "port_skew/func/SS/clk", "26.6 ps (at most 41.7), a through-bus stage 1 register, 0 of 3,431 over"
   "port_skew/func/FF/clk", "18.7 ps (at most 41.7), the same register"
   "frozen", "0 changes of ports, pins, pin order and outline against R8's final DEF"
   "goals", "88,955 placed cells (at most 93,236), and the locked goals"
   "ir", "0.65% VDD, 0.70% VSS (at most 3%)"
   "electrical", "0 pins over, worst slew 302.1 ps of 320 ps"
   "mutants", "29 of 30 (96.7%), 19 of 20 in control logic (95%)"
   "coverage", "100% of lines, 99.4% of branches"

The own checks after it passed: the floorplan check (16 chains, 144 spare
flops tied low and on no chain), the cell check (88,955 cells with the
spares, 3,356 delay cells, SLVT 12.7% without the spares, 99.3% of flops
behind clock gates with them), the four-state reset run, the scan shift
(16 of 16 chains), the proof of the final netlist and ``make spare-check``
(worst distance 67.8 um to a core spare flop, 60.6 um to a gate kind, 38.4
um to a ring flop, against 89 um).

The whole run with the release bars was made with ``make signoff
SIGNOFF_FLAGS=--release RUN=R10`` in a clean clone of commit 0d8c321 (the
record above and these documents up to this section), placed beside the
project folder where the lock is found, on a machine with nothing else
running. The clone started with an empty ``build/``, and its clean CI run
(``runs/ci.rst``, section Clean run of the release clone of R10) built
synthesis, R6, R7, release 1.3's restitched placement and R10 there; ``make
signoff`` then ran with a new empty ``HOME``. It built R8's routed layout
(the start of the ``[frozen]`` table), found the other layout stages'
inputs unchanged, measured power (partial load 40.5%, open as before), ran
the toggle check, built and read back the hand-off views, and ran the
sign-off and the own checks. The hand-off views that the clone built are
byte for byte the committed ones in ``handoff/`` (LEF, the three Liberty
models and both SDC files). Sign-off took 7,298 s::

    SIGNOFF PASS lora_delta_spare: 31 passed; not applicable: antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 11 s
    PASS  size         2 of 2 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 94 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 339 s
    PASS  frozen       4 of 4 items passed, 421 s
    PASS  grid         7 of 7 items passed, 439 s
    PASS  crossings    7 of 7 items passed, 452 s
    PASS  rtl          6 of 6 items passed, 452 s
    PASS  macros       11 of 11 items passed, 533 s
    PASS  gatesim      24 of 24 items passed, 534 s
    PASS  lvs          7 of 7 items passed, 611 s
    PASS  parasitics   3 of 3 items passed, 714 s
    PASS  electrical   13 of 13 items passed, 714 s
    PASS  corners      11 of 11 items passed, 716 s
    PASS  slack        36 of 36 items passed, 720 s
    PASS  power        4 of 4 items passed, 817 s
    PASS  drc          3 of 3 items passed, 963 s
    PASS  routing      6 of 6 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1052 s
    PASS  exceptions   3 of 3 items passed, 7293 s
    PASS  clocks       16 of 16 items passed, 7294 s
    PASS  constrained  19 of 19 items passed, 7294 s
    PASS  sdc          21 of 21 items passed, 7298 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s

The lock check compared the locked testbench and the locked limits (2 of 2),
and the record check compared the run's figures with the record run's
(25 of 25 within their tolerance). Setup at SS was +31.3 ps and hold at FF
+4.6 ps (``setup_slack_ns=0.031327``, ``hold_slack_ns=0.004585``), the
record run's figures. The own checks after it passed: the floorplan check
(16 chains, 144 spare flops tied low and on no chain), the cell check, the
four-state reset run, the scan shift (16 of 16 chains), the proof of the
final netlist and ``make spare-check`` (worst distance 67.8 um to a core
spare flop). ``make`` ended with status 0 at 2 h 25 min from its start.

Run R8, release 1.3
-------------------

Run R8 restitches the scan chains by clock gate on R6's placement, builds the
clock tree, routing and repair anew, and closes hold and the through bus's
cells on sign-off's parasitics (``runs/power.rst``, section Release 1.3). The
configuration includes the same locked limits, holds ports, pins, pin order
and outline to R7's final DEF with a ``[frozen]`` table, and bounds the placed
cells at 92,000, a goal set from R7's delay cells by cause before the first
layout run. Sign-off runs of slack, electrical, clocks, routing, frozen,
placement and goals alone (``--only``) found a slew miss on each of two
earlier tries (L3, L4 in ``runs/runs.rst``); R8, which repairs that, went to
the whole run directly.

The whole run with ``--record`` was made in the project folder on the layout
of commit 0a30a71 with ``signoff run signoff/lora_delta_close.toml --record``,
while a clean CI run went on beside it for its first 17 minutes. It took
7,108 s and wrote 23 figures::

    SIGNOFF PASS lora_delta_close: 30 passed; not applicable: antenna, levels, faults, record

Its report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 12 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 97 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  structure    7 of 7 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  grid         7 of 7 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  crossings    7 of 7 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 341 s
    PASS  macros       11 of 11 items passed, 366 s
    PASS  frozen       4 of 4 items passed, 421 s
    PASS  rtl          6 of 6 items passed, 479 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 584 s
    PASS  parasitics   3 of 3 items passed, 627 s
    PASS  electrical   13 of 13 items passed, 628 s
    PASS  corners      11 of 11 items passed, 632 s
    PASS  slack        36 of 36 items passed, 634 s
    PASS  power        4 of 4 items passed, 791 s
    PASS  drc          3 of 3 items passed, 921 s
    PASS  routing      6 of 6 items passed, 1003 s
    PASS  ir           2 of 2 items passed, 1037 s
    PASS  exceptions   3 of 3 items passed, 7104 s
    PASS  clocks       16 of 16 items passed, 7104 s
    PASS  constrained  19 of 19 items passed, 7105 s
    PASS  sdc          21 of 21 items passed, 7108 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared

From its items:

.. csv-table::
   :header: "item", "figure"
   :widths: 30, 70

   "setup/func/SS", "+31.5 ps, a lane adder's distance register to its sum register"
   "output_setup/func/SS", "+67.1 ps, a through-bus stage 2 register to ``thru_out_data[364]``"
   "hold/func/FF", "+2.6 ps, ``feed_tdata[240]`` to its port register"
   "output_hold/func/FF", "+44.8 ps, ``delta_tdata[83]``"
   "port_skew/func/SS/clk", "24.6 ps (at most 41.7), a through-bus stage 1 register, 0 of 3,431 over"
   "port_skew/func/FF/clk", "22.2 ps (at most 41.7), a feeder input register"
   "frozen", "0 changes of ports, pins, pin order and outline against R7's final DEF"
   "goals", "87,904 placed cells (at most 92,000), and the locked goals"
   "ir", "0.63% VDD, 0.71% VSS (at most 3%)"
   "electrical", "0 pins over, worst slew 305.8 ps of 320 ps"
   "mutants", "29 of 30 (96.7%), 19 of 20 in control logic (95%)"
   "coverage", "100% of lines, 99.4% of branches"

The whole run with the release bars was made with ``make signoff
SIGNOFF_FLAGS=--release RUN=R8`` in a clone of commit 41dae77 (the record
above included). The clone was made from commit 4d97572 with an empty
``build/`` and an empty ``HOME``, and its clean CI run (``runs/ci.rst``) built
synthesis, R6, R7 and R8 there, byte for byte the layouts of the record run;
the later commits, which change records, documents and report scripts, were
then pulled into it, and ``make signoff`` ran with a new empty ``HOME``. It
found every layout stage's inputs unchanged, measured power, built and read
back the hand-off views, and ran the sign-off and the own checks. Sign-off
took 6317 s::

    SIGNOFF PASS lora_delta_close: 30 passed; not applicable: lock, antenna, levels, faults

    N/A   lock         there is no [...]/lock, so nothing was compared
    PASS  rebuilt      6 of 6 items passed, 12 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 63 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  bench        16 of 16 items passed, 111 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         7 of 7 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 316 s
    PASS  frozen       4 of 4 items passed, 390 s
    PASS  macros       11 of 11 items passed, 405 s
    PASS  crossings    7 of 7 items passed, 416 s
    PASS  rtl          6 of 6 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 506 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  electrical   13 of 13 items passed, 599 s
    PASS  parasitics   3 of 3 items passed, 601 s
    PASS  slack        36 of 36 items passed, 605 s
    PASS  corners      11 of 11 items passed, 605 s
    PASS  power        4 of 4 items passed, 750 s
    PASS  drc          3 of 3 items passed, 845 s
    PASS  routing      6 of 6 items passed, 911 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  exceptions   3 of 3 items passed, 6312 s
    PASS  constrained  19 of 19 items passed, 6313 s
    PASS  clocks       16 of 16 items passed, 6313 s
    PASS  sdc          21 of 21 items passed, 6317 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s

Note that this run gave ``N/A`` for the lock check (nothing was compared),
as the excerpt shows. The clone stood outside the folder where the lock is
found, so the release verdict of 1.3 compared neither the locked testbench
nor the locked limits. The record run above compared both (lock, 2 of 2).
The same holds for the release run of 1.2 below. A release run of a later
release is made from a clone placed where the lock is found.



Run R7, release 1.2
-------------------

Run R7 is R6's final layout with 9,963 cells of the through bus swapped to
RVT in place (``runs/power.rst``, section Release 1.2). The configuration
includes the same locked limits, holds the layout to R6's final DEF with a
``[frozen]`` table (ports, pins, pin order, outline, placement, clock tree
and logic), and bounds the ECO's size with goals set from the swap list
before the run: at most 10,022 cells resized, and none added, removed,
moved or routed again. A slack, electrical and frozen check alone
(``--only``) passed first, with setup +22.7 ps and hold +2.1 ps.

The whole run with ``--record`` was made in the project folder on the layout
of commit 654a026 with ``signoff run signoff/lora_delta_eco.toml --record``.
It took 6,670 s and wrote 23 figures::

    SIGNOFF PASS lora_delta_eco: 30 passed; not applicable: antenna, levels, faults, record

Its report, in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 8 s
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 96 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  crossings    7 of 7 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 337 s
    PASS  grid         7 of 7 items passed, 414 s
    PASS  frozen       7 of 7 items passed, 462 s
    PASS  rtl          6 of 6 items passed, 463 s
    PASS  macros       11 of 11 items passed, 470 s
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  lvs          7 of 7 items passed, 604 s
    PASS  electrical   13 of 13 items passed, 653 s
    PASS  parasitics   3 of 3 items passed, 659 s
    PASS  slack        36 of 36 items passed, 668 s
    PASS  corners      11 of 11 items passed, 668 s
    PASS  power        4 of 4 items passed, 793 s
    PASS  drc          3 of 3 items passed, 965 s
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  routing      6 of 6 items passed, 1033 s
    PASS  exceptions   3 of 3 items passed, 6666 s
    PASS  clocks       16 of 16 items passed, 6666 s
    PASS  constrained  19 of 19 items passed, 6667 s
    PASS  sdc          21 of 21 items passed, 6670 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared

From its items:

.. csv-table::
   :header: "item", "figure"
   :widths: 30, 70

   "setup/func/SS", "+22.7 ps, a lane adder's distance register to its sum register, as in R6"
   "output_setup/func/SS", "+71.6 ps, a through-bus stage 2 register to ``thru_out_data[364]``"
   "hold/func/FF", "+2.1 ps, ``act_tdata[215]`` to its port register, as in R6"
   "output_hold/func/FF", "+44.6 ps, ``delta_tdata[83]``"
   "port_skew/func/SS/clk", "25.4 ps (at most 41.7), a through-bus stage 1 register, 0 of 3,419 over"
   "port_skew/func/FF/clk", "18.2 ps (at most 41.7)"
   "frozen", "0 changes of ports, pins, pin order, outline, placement, clock tree and logic"
   "goals", "9,963 cells resized, 0 added, 0 removed, 0 moved, 0 nets routed again"
   "ir", "0.67% VDD, 0.73% VSS (at most 3%)"
   "electrical", "0 pins over, worst slew 316.3 ps of 320 ps"
   "mutants", "29 of 30 (96.7%), 19 of 20 in control logic (95%)"
   "coverage", "100% of lines, 99.4% of branches"

The whole run with the release bars was made with ``make signoff
SIGNOFF_FLAGS=--release RUN=R7`` in a clean clone of commit b5e506d (the
record above included) with an empty ``build/`` and an empty ``HOME``. It
built R6 from synthesis, applied the ECO, measured power, built and read back
the hand-off views, and ran the sign-off and the own checks. Its R6 and ECO
layouts were byte for byte those of the record run. Sign-off took 6,412 s::

    SIGNOFF PASS lora_delta_eco: 30 passed; not applicable: lock, antenna, levels, faults

    N/A   lock         there is no [...]/lock, so nothing was compared
    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  size         2 of 2 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 76 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  macros       11 of 11 items passed, 317 s
    PASS  frozen       7 of 7 items passed, 360 s
    PASS  rtl          6 of 6 items passed, 361 s
    PASS  crossings    7 of 7 items passed, 366 s
    PASS  gatesim      24 of 24 items passed, 428 s
    PASS  lvs          7 of 7 items passed, 472 s
    PASS  electrical   13 of 13 items passed, 526 s
    PASS  parasitics   3 of 3 items passed, 528 s
    PASS  corners      11 of 11 items passed, 530 s
    PASS  slack        36 of 36 items passed, 531 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  drc          3 of 3 items passed, 802 s
    PASS  routing      6 of 6 items passed, 869 s
    PASS  ir           2 of 2 items passed, 874 s
    PASS  exceptions   3 of 3 items passed, 6409 s
    PASS  clocks       16 of 16 items passed, 6409 s
    PASS  constrained  19 of 19 items passed, 6409 s
    PASS  sdc          21 of 21 items passed, 6412 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s

All 25 recorded figures were within 2% of the record. The lock check has
nothing to compare in a clone outside the project folder; it passes in the
project folder (``signoff lock``, LOCK PASS). The own checks that followed
passed: the floorplan check, the cell check (SLVT 12.2%), the four-state
reset run, the scan shift of all 16 chains and the equivalence of the ECO's
final netlist with the RTL. Before the sign-off the power check reported
partial load open at 40.9% (listed as pending), and the toggle check passed.


Run R6, release 1.1
-------------------

Run R6 is the layout of release 1.1 (``runs/power.rst``, section Release 1.1).
A first whole run with ``--record`` on its earlier state (F3 there, hold
padded to 5 ps on the routed layout) was stopped after its slack check
failed::

    FAIL  slack        34 of 36 items passed, 477 s
            fail hold/func/FF: -0.000696 ns (at least 0), act_tdata[209] to activation.port_data[209]$_DFF_P_/D; 2 of 49069 endpoints miss, by 0.000699 ns in all

Sign-off's extraction gives the wires less capacitance than the router's, so
the delay cell on that input is faster there. The repair on the routed
layout now pads hold to 10 ps (commit f48735f), and the slack check alone
(``--only slack``) then passed with setup +22.7 ps and hold +2.1 ps.

The whole run with ``--record`` was made in the project folder on commit
a78775e with ``signoff run signoff/lora_delta.toml --record -j 12``. It took
6,663 s and wrote 23 figures::

    SIGNOFF PASS lora_delta: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its report, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  size         2 of 2 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 43 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  placement    4 of 4 items passed, 66 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  grid         7 of 7 items passed, 116 s
    PASS  crossings    7 of 7 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 317 s
    PASS  rtl          6 of 6 items passed, 370 s
    PASS  macros       11 of 11 items passed, 450 s
    PASS  gatesim      24 of 24 items passed, 514 s
    PASS  parasitics   3 of 3 items passed, 552 s
    PASS  electrical   13 of 13 items passed, 553 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  corners      11 of 11 items passed, 554 s
    PASS  power        4 of 4 items passed, 582 s
    PASS  drc          3 of 3 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 759 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  routing      6 of 6 items passed, 778 s
    PASS  exceptions   3 of 3 items passed, 6646 s
    PASS  clocks       16 of 16 items passed, 6647 s
    PASS  constrained  19 of 19 items passed, 6647 s
    PASS  sdc          21 of 21 items passed, 6650 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared

From its items:

.. csv-table::
   :header: "item", "figure"
   :widths: 30, 70

   "setup/func/SS", "+22.7 ps, a lane adder's distance register to its sum register"
   "hold/func/FF", "+2.1 ps, ``act_tdata[215]`` to its port register"
   "output_hold/func/FF", "+40.1 ps, a through-bus stage 2 flop to ``thru_out_data[847]``"
   "setup/shift/SS", "+674.7 ps"
   "port_skew/func/SS/clk", "25.2 ps (at most 41.7), a through-bus stage 1 register, 0 of 3,419 over"
   "port_skew/func/FF/clk", "18.0 ps (at most 41.7)"
   "slew/func/TT", "34.3 ps (at most 60) at the clock pins"
   "drop/VDD, drop/VSS", "0.67% and 0.73% (at most 3%)"
   "coverage", "100% of lines, 99.4% of branches"
   "mutants", "29 of 30 (96.7%), control 19 of 20 (95%), the survivors of R5"
   "rebuilt", "the committed abstract, three timing models and two constraint files equal the ones just built"

The whole run with the release bars was then made on the same layout in the
clean clone described below, after the record was committed (commit
feab722), with ``signoff run signoff/lora_delta.toml --release -j 12`` and an
empty ``HOME``. It took 7,314 s and compared all 25 recorded figures within
2%::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS lora_delta: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every other check ended as in the run above. The lock check was not
applicable there because the clone has no lock folder beside it; the run in
the project folder passed it.

The rest of ``make signoff`` passed on R6: ``make check``, ``measure-cells``
(SLVT 12.4%, 99.9% of flops gated), ``xcheck``, ``scan-shift`` (16 of 16
chains) and ``equiv-final``. A clean clone of commit a78775e with an empty
``HOME`` rebuilt synthesis, the layout, the power measurement and the hand-off
views in 585 s; its final DEF was byte for byte that of the project folder,
and its built views equal the committed ones.

The sign-off verdict does not cover the project's own measurements: the
partial-load power target is missed at 41.2% (``runs/power.rst``) and stands
in ``signoff/pending``, so the design is not signed off although the command
passes.

Run R5, release 1.0
-------------------

The run was made in a clean clone of commit 77eae7b with an empty ``build/``
and an empty ``HOME``. ``make signoff RUN=R5 SIGNOFF_FLAGS="--release --record
-j 10"`` built synthesis, the layout, the power measurement and the hand-off
views, which read back with a pass, and then stopped at the sign-off command::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares the main figures with ``runs/signoff.csv`` within 2%, and
the R4 record no longer held for R5 (setup slack +54.2 against +28.6 ps). So
the record was renewed first, in the same clone, by ``signoff run
signoff/lora_delta.toml --only slack,power,routing,placement,size --record -j
10`` (873 s, 9 figures written), and then the whole run was made by hand with
``signoff run signoff/lora_delta.toml --release -j 10``, followed by the rest of
``make signoff`` (``make check measure-cells xcheck scan-shift equiv-final``),
which all passed. A whole run with ``--record`` was not made on R5; the record
holds R5's figures for the checks named above and R4's for the others, and the
release run compared all 25 with R5 within 2%. The final DEF of the clone was
byte for byte that of the R5 build in the project folder and of the clean CI
run. The run took 5,580 s. Its verdict::

    SIGNOFF PASS lora_delta: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable there because the clone has no lock folder
beside it; ``signoff lock`` in the project folder gives ``LOCK PASS`` on the same
files. The lines of the report, in the order the checks ended::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 10 s
    PASS  size         2 of 2 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 70 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  crossings    7 of 7 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  rtl          6 of 6 items passed, 375 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  macros       11 of 11 items passed, 524 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  parasitics   3 of 3 items passed, 625 s
    PASS  electrical   13 of 13 items passed, 625 s
    PASS  slack        36 of 36 items passed, 628 s
    PASS  corners      11 of 11 items passed, 628 s
    PASS  power        4 of 4 items passed, 647 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  mutants      2 of 2 items passed, 1032 s
    PASS  routing      6 of 6 items passed, 1196 s
    PASS  exceptions   3 of 3 items passed, 5562 s
    PASS  clocks       16 of 16 items passed, 5563 s
    PASS  constrained  19 of 19 items passed, 5563 s
    PASS  sdc          21 of 21 items passed, 5566 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s

From its items:

.. csv-table::
   :header: "item", "figure"
   :widths: 30, 70

   "setup/func/SS", "+28.6 ps, a lane adder's sum to an accumulator register"
   "hold/func/FF", "+7.3 ps, a through-bus stage 2 flop to its neighbour's scan input"
   "output_hold/func/FF", "+40.9 ps, a through-bus stage 2 flop to thru_out_data[695]"
   "setup/shift/SS", "+675.3 ps"
   "port_skew/func/SS/clk", "26.9 ps (at most 41.7), 0 of 3,419 port registers over"
   "slew/func/TT", "35.6 ps (at most 60) at the clock pins"
   "drop/VDD, drop/VSS", "1.08% and 1.09% (at most 3%)"
   "coverage", "100% of lines, 99.4% of branches"
   "mutants", "29 of 30 (96.7%), control 19 of 20 (95%)"
   "rebuilt", "the committed abstract, three timing models and two constraint files equal the ones just built"

The sign-off verdict does not cover the project's own measurements: the
partial-load power target is missed at 42.1% (``runs/power.rst``) and stands in
``signoff/pending``, so the design is not signed off although the command
passes.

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
