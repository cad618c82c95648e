Whole sign-off runs
===================

Two whole runs of ``signoff run signoff/lora_delta.toml`` were made, on
the routed layouts R2 (commit d1b9828) and R3 (commit 2408665). Both were
made with ``signoff/pending`` holding only what was expected to fail, so
that a check that passes shows as such. Run R3 was started with
``--record``.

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
and ``runs/signoff.csv`` was not written. The early run of CI
(``make early``) passes ``sdc``, ``constrained`` and ``exceptions`` on the
placed database of the same flow, with ideal clocks and no parasitics.

Run R2
------

Run R2 passed every check that R3 passed except three. ``runs/routing.rst``
gives the failing lines, their cause and the fixes that R3 carries. Its
timing audits were stopped after 28 minutes.
