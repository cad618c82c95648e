Continuous integration
======================

CI is ``.ci/run``. It checks that every tool and kit folder is installed and
then calls ``make ci``, which must pass within 170 minutes. Since the RTL
freeze the sign-off step of CI also judges coverage, so it now runs
``signoff run signoff/lora_delta.toml --only lock,design,bench,coverage,mutants``.
The other steps are those of the serial CI before it, and the reference
model's own check joins them.

How ``make ci`` runs
--------------------

Every step is a make target with explicit prerequisites, and ``make ci`` runs
them with ``make -k -j``, so that a step starts as soon as what it reads
exists. Each step runs through ``scripts/ci_step.sh``, which writes the step's
output to ``build/ci/STEP.log`` and adds a line with its start, end, duration
and result to ``build/ci/times.txt``. When a step passes, its log is printed.
When it fails, the last 40 lines of its log are printed. Make goes on with
every step that does not need the failed one, the steps that need it are
listed as not run, and CI fails. At the end ``make ci`` prints
``build/ci/times.txt``, from which you can copy the times into this record.
``make -n ci`` prints the commands of every step and writes no record.

.. csv-table::
   :header: "step", "what it runs", "starts after", "threads"
   :widths: 14, 50, 14, 10

   "signoff", "sign-off of the sources (lock, design, bench, coverage and mutants) into ``build/ci/signoff``", "at once", "4"
   "bench-internal", "the testbench with the checks inside the unit", "at once", "2"
   "xcheck", "the four-state reset run", "at once", "1"
   "transfer-pick", "the table-transfer bench on the RTL with 8 and 4 lanes", "at once", "2"
   "open-tile", "the open-tile bench on the RTL with 8 and 4 lanes", "at once", "2"
   "slack-gate-bad", "the slack gate on made-up reports and pending rows", "at once", "1"
   "power-check-bad", "the power check on made-up reports and pending rows", "at once", "1"
   "model-check", "the reference model's directed check", "at once", "1"
   "synth", "synthesis", "at once", "4"
   "place", "floorplan, scan replacement and placement", "synth", "8"
   "finish", "clock trees, routing, repair, the slack gate, final database and GDS", "place", "8"
   "early", "``signoff run --early`` on the placed DEF, into ``build/ci/early``", "place", "2"
   "check", "floorplan and scan targets of the placed design", "place", "1"
   "measure-cells", "SLVT share and clock gating of the final layout", "finish", "1"
   "scan-shift", "shift through all 16 chains of the final netlist", "finish", "2"
   "equiv-final", "equivalence of the final netlist with the RTL", "finish", "4"
   "close", "release 1.3's chains restitched on R6's placement", "place", "8"
   "close-check", "chain rules on release 1.3's restitched placement", "close", "1"
   "spare", "the release layout: spare stage, tree, routing, repair, sign-off's parasitics (``--only parasitics``, ``-j 4``), the closing stage, the flavour swaps and the slack gate", "close", "8, then 4"
   "spare-check", "the spares of the release layout against the plan", "spare", "8"
   "spare-scan-shift", "shift through all 16 chains of the release layout's final netlist", "spare, scan-shift", "2"
   "spare-equiv", "equivalence of the release layout's final netlist with the RTL", "spare, equiv-final", "4"
   "transfer-pick-netlist", "the table-transfer bench on the release layout's final netlist", "spare", "4"
   "open-tile-netlist", "the open-tile bench on the release layout's final netlist", "spare", "4"
   "port-window", "every port register of ``clk`` within 30 ps of the mean at SS, TT and FF on the release layout's own extraction", "spare", "2"
   "measure-power", "idle, partial and full-load power of the release layout, held to its pending row", "spare", "3"
   "toggle-check", "multiplier input toggles of the idle lanes in the partial run", "measure-power", "1"

The close step builds only the restitched placement that the release
layout starts from. Since release 1.5 power is measured on the release
layout, whose figure the pending row gives, and no longer on R6, and release
1.2's ECO and its proof are left out: its swap list names the cells of R6 as
commit 212679e synthesizes them, so it runs at that commit.

The flow runs as one chain (synth, place, finish), so no stage runs twice or
beside itself. A step that reads a database of the flow calls make with
``-o`` on that database, so it never starts a stage again. The thread counts
are fixed in the Makefile (``CI_SIGNOFF_THREADS``, ``CI_EARLY_THREADS``,
``CI_BENCH_THREADS``) beside those of the flow and the scripts, so that CI
takes about 15 threads at any time. Note that measure-power computes its
power reports through the router at the flow's 8 threads, for about the last
15 seconds of the step.

Cost of each step
-----------------

The figures come from three sources:

* The serial column is the last CI run of the serial structure, on commit
  01910c1, which took 20 min 6 s in all. Its log gives the flow stages and
  the sign-off times, and the times of the files in its build folder give
  the other steps.
* The whole column is the whole sign-off run on R4 at ``-j 10`` (the record
  of the whole sign-off runs, section Run R4).
* The measured column holds runs made for this structure on the working tree
  after commit 01910c1, each with its own output folder. The sign-off step
  ran at ``-j 4``, and for its last 200 seconds a flow run at 8 threads went
  on beside it. That flow run, in a copy of the project, gives the flow
  figures. The other steps ran alone, on the layout of that flow run.

Sign-off gives for each check the time at which it ended, counted from the
start of its run, because its checks run side by side.

.. csv-table::
   :header: "step", "serial (s)", "whole (s)", "measured (s)", "threads in the measured run"
   :widths: 16, 14, 14, 14, 18

   "signoff", "228 at ``-j 8``, without coverage", "", "477 at ``-j 4``, with coverage", "4"
   "  design ended at", "6", "93", "45 [1]_", ""
   "  bench ended at", "33", "75", "109", ""
   "  coverage ended at", "not run", "161", "115", ""
   "  mutants ended at", "227", "1,068", "475", ""
   "synth", "22", "", "26", "4"
   "place", "30", "", "35", "8"
   "finish", "160", "", "201", "8"
   "early", "184 at all 15 cores", "", "444 at ``-j 2``", "2"
   "check", "68 together with measure-cells and bench-internal", "", "6", "1"
   "measure-cells", "", "", "5", "1"
   "bench-internal", "", "", "63 to 73", "2"
   "xcheck", "under 3", "", "under 1", "1"
   "model-check", "not in CI", "", "20 to 33", "1"
   "scan-shift", "about 8", "", "7", "2"
   "equiv-final", "25", "", "24", "4"
   "measure-power", "476", "", "not run", "3"

.. [1] The step read and exported the layout that the folder already held,
   which took 26 s. A clean CI checkout has no layout when the step starts.

The sign-off step reports 99.88% of lines and 99.07% of branches covered
(limit 90% each), and the benches catch 28 of 30 mutants (93.3%) and 19 of
20 in control logic (95%). The three survivors are those that the record
of mutants explains. The bench figures are those of the whole run on R4 (``mac_util_pct`` 95.2,
``tile_cycles`` 8,377)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 475 s
    SIGNOFF PARTIAL lora_delta (not signed off): 5 passed; ...

Expected wall time
------------------

The longest chain is synth, place, finish and measure-power, about
26 + 35 + 201 + 476 = 738 s. The sign-off step ends at about 477 s and the
early run at about 61 + 444 = 505 s, both inside that chain. CI should
therefore take about 12 to 13 minutes, against 20 min 6 s for the serial run
without coverage.

.. csv-table::
   :header: "from (s)", "to (s)", "steps side by side", "threads"
   :widths: 10, 10, 60, 10

   "0", "26", "signoff, synth, bench-internal, model-check, xcheck", "12"
   "26", "61", "signoff, place, bench-internal, model-check (to about 33 s)", "14 to 15"
   "61", "262", "signoff, finish, early, check, bench-internal (to about 73 s)", "15 to 16"
   "262", "290", "signoff, early, measure-power, equiv-final, scan-shift, measure-cells", "16"
   "290", "505", "signoff (to about 477 s), early, measure-power", "9"
   "505", "738", "measure-power", "3, then 8 for its last 15 s"

First clean run
---------------

CI ran once in this structure on a clean clone of commit 2f803d1 (run R5's
design), with an empty ``build/`` and an empty ``HOME``, through ``.ci/run``.
It passed in 605 s (10 min 5 s) from the start of ``.ci/run`` to its end. The
times come from its ``build/ci/times.txt``, in seconds from the start of
``make ci``. The whole sign-off run of R5 was in its timing audits at the same
time, which take one thread each (about four threads in all), so the machine
was not quiet; the flow's final database was byte for byte the same as that
of the separate R5 build.

.. csv-table::
   :header: "step", "start (s)", "end (s)", "seconds", "result"
   :widths: 20, 15, 15, 15, 15

   "bench-internal", "0", "42", "42", "pass"
   "model-check", "0", "6", "6", "pass"
   "signoff", "0", "302", "302", "pass"
   "synth", "0", "13", "13", "pass"
   "xcheck", "0", "0", "0", "pass"
   "place", "13", "41", "28", "pass"
   "check", "41", "46", "5", "pass"
   "early", "41", "381", "340", "pass"
   "finish", "41", "227", "186", "pass"
   "equiv-final", "227", "246", "19", "pass"
   "measure-cells", "227", "233", "6", "pass"
   "measure-power", "227", "604", "377", "pass"
   "scan-shift", "227", "233", "6", "pass"
   "all of ``make ci``", "0", "604", "604", "pass"

The longest chain is synthesis, placement, the rest of the flow and the power
measurement (13 + 28 + 186 + 377 s). The sign-off step with coverage (302 s)
and the early check (340 s) end within it, so they add nothing to the wall
time. CI's limit is 180 minutes and its aim 30 minutes.

Clean run with the release 1.2 ECO
----------------------------------

CI ran on a clean clone of commit f50e551 with an empty ``build/`` and an
empty ``HOME``, through ``.ci/run``, while the whole sign-off run of R7 was in
its timing audits. ``make ci`` took 674 s and passed. The ECO step rebuilt R7's
final DEF byte for byte the same as the layout of the sign-off runs, and R6's
as well. The times, in seconds from the start of ``make ci``:

.. csv-table::
   :header: "step", "start (s)", "end (s)", "seconds", "result"
   :widths: 20, 15, 15, 15, 15

   "xcheck", "0", "1", "1", "pass"
   "model-check", "0", "10", "10", "pass"
   "synth", "0", "18", "18", "pass"
   "bench-internal", "0", "54", "54", "pass"
   "signoff", "0", "339", "339", "pass"
   "place", "18", "49", "31", "pass"
   "check", "49", "55", "6", "pass"
   "early", "49", "426", "377", "pass"
   "finish", "49", "250", "201", "pass"
   "measure-cells", "250", "255", "5", "pass"
   "scan-shift", "250", "259", "9", "pass"
   "equiv-final", "250", "274", "24", "pass"
   "eco", "250", "285", "35", "pass"
   "eco-equiv", "285", "306", "21", "pass"
   "measure-power", "250", "674", "424", "pass"
   "toggle-check", "674", "674", "0", "pass"

The ECO and its proof end well inside the power measurement, so they add
nothing to the wall time.

Clean run with release 1.3
--------------------------

CI ran on a clean clone of commit 4d97572 with an empty ``build/`` and an
empty ``HOME``, through ``.ci/run``, while the whole sign-off run of R8 was in
its timing audits. ``make ci`` took 1,027 s and passed. The close step builds
release 1.3's layout through detailed routing, its closing stage on
sign-off's parasitics (the parasitics check alone took about 9 of its 16
minutes) and the bus's swaps, inside the aim of 30 minutes, and rebuilt R8's
final DEF byte for byte the same as the layout of the sign-off runs; the ECO
step rebuilt R7's as well. The times, in seconds from the start of ``make
ci``:

.. csv-table::
   :header: "step", "start (s)", "end (s)", "seconds", "result"
   :widths: 20, 15, 15, 15, 15

   "xcheck", "0", "0", "0", "pass"
   "model-check", "0", "9", "9", "pass"
   "synth", "0", "18", "18", "pass"
   "bench-internal", "0", "59", "59", "pass"
   "signoff", "0", "379", "379", "pass"
   "place", "18", "51", "33", "pass"
   "check", "51", "59", "8", "pass"
   "early", "51", "469", "418", "pass"
   "finish", "51", "338", "287", "pass"
   "close", "51", "1,004", "953", "pass"
   "measure-cells", "338", "345", "7", "pass"
   "scan-shift", "338", "347", "9", "pass"
   "equiv-final", "338", "361", "23", "pass"
   "eco", "338", "371", "33", "pass"
   "eco-equiv", "371", "393", "22", "pass"
   "measure-power", "338", "767", "429", "pass"
   "toggle-check", "767", "768", "1", "pass"
   "close-check", "1,004", "1,010", "6", "pass"
   "close-scan-shift", "1,004", "1,012", "8", "pass"
   "close-equiv", "1,004", "1,027", "23", "pass"

The close step is now the longest chain (synth, place, close and its proof,
about 18 + 33 + 953 + 23 s), and the rest ends inside it.

Clean run with release 1.4's layout
-----------------------------------

CI ran on a clean clone of commit dc3109a with an empty ``build/`` and an
empty ``HOME``, through ``.ci/run``. ``make ci`` took 1,042 s and passed. The
close step now builds only release 1.3's restitched placement, and the spare
step builds release 1.4's layout from it: spare stage, tree, routing,
repair, sign-off's parasitics and the closing stage, in 967 s. The spare
check, the scan shift and the proof of release 1.4's final netlist follow it.
The clone rebuilt R9's final DEF and the placements with and without spares
byte for byte the same as the project folder's. The times, in seconds from
the start of ``make ci``:

.. csv-table::
   :header: "step", "start (s)", "end (s)", "seconds", "result"
   :widths: 18, 12, 12, 12, 10

   "xcheck", "0", "1", "1", "pass"
   "model-check", "0", "8", "8", "pass"
   "synth", "0", "17", "17", "pass"
   "bench-internal", "0", "47", "47", "pass"
   "signoff", "0", "318", "318", "pass"
   "place", "17", "42", "25", "pass"
   "close", "42", "47", "5", "pass"
   "check", "42", "47", "5", "pass"
   "finish", "42", "259", "217", "pass"
   "early", "42", "399", "357", "pass"
   "close-check", "47", "52", "5", "pass"
   "spare", "47", "1,014", "967", "pass"
   "measure-cells", "259", "264", "5", "pass"
   "scan-shift", "259", "266", "7", "pass"
   "equiv-final", "259", "279", "20", "pass"
   "eco", "259", "290", "31", "pass"
   "measure-power", "259", "674", "415", "pass"
   "eco-equiv", "290", "309", "19", "pass"
   "toggle-check", "674", "675", "1", "pass"
   "spare-check", "1,014", "1,017", "3", "pass"
   "spare-scan-shift", "1,014", "1,022", "8", "pass"
   "spare-equiv", "1,014", "1,042", "28", "pass"

The spare step is now the longest chain (synth, place, close, spare and its
proof), and the rest ends inside it.

What was not run
----------------

CI does not run the hand-off views, the power of release 1.4's layout or the
whole sign-off, which ``make signoff`` runs outside CI. A failing step has not occurred in a real CI run;
its handling (the tail of its log, the steps that need it listed as not run,
and CI's exit status) was tried with stand-in steps through ``.ci/run``.

If you run ``make ci`` in a folder that already holds a layout, the sign-off
step reads the old ``build/flow/lora_delta.final.def`` at its start, while
the finish step may later rewrite it. The step judges the sources, and its
design check gave the same 14 items with and without a layout. A clean
checkout has no layout at the start.

Clean run with release 1.4's layout R10
---------------------------------------

CI ran on a clean clone of commit f71ea69 with an empty ``build/`` and an
empty ``HOME``, through ``.ci/run``, while the whole sign-off run with
``--record`` on R10 went on in the project folder. ``make ci`` took 1,323 s
and passed (CI PASS). The spare step, now with the closing stage's removal of
buffer strings, took 1,190 s, against 967 s alone. The clone rebuilt R10's
final DEF and the placements with and without spares byte for byte the same
as the project folder's. The times, in seconds from the start of ``make ci``:

.. csv-table::
   :header: "step", "start (s)", "end (s)", "seconds", "result"
   :widths: 18, 12, 12, 12, 10

   "xcheck", "0", "0", "0", "pass"
   "model-check", "0", "17", "17", "pass"
   "synth", "0", "35", "35", "pass"
   "bench-internal", "0", "86", "86", "pass"
   "place", "35", "96", "61", "pass"
   "close", "96", "106", "10", "pass"
   "check", "96", "107", "11", "pass"
   "close-check", "106", "116", "10", "pass"
   "finish", "96", "496", "400", "pass"
   "measure-cells", "496", "502", "6", "pass"
   "scan-shift", "496", "506", "10", "pass"
   "signoff", "0", "511", "511", "pass"
   "equiv-final", "496", "521", "25", "pass"
   "eco", "496", "535", "39", "pass"
   "eco-equiv", "535", "558", "23", "pass"
   "early", "96", "630", "534", "pass"
   "measure-power", "496", "926", "430", "pass"
   "toggle-check", "926", "927", "1", "pass"
   "spare", "106", "1,296", "1,190", "pass"
   "spare-check", "1,296", "1,299", "3", "pass"
   "spare-scan-shift", "1,296", "1,305", "9", "pass"
   "spare-equiv", "1,296", "1,323", "27", "pass"


Clean run of the release clone of R10
-------------------------------------

CI ran on a clean clone of commit 0d8c321 with an empty ``build/`` and an
empty ``HOME``, through ``.ci/run``, on a machine with nothing else running.
``make ci`` took 1,057 s and passed (CI PASS); the spare step took 975 s.
The whole sign-off run with ``--release`` on R10 was then made in the same
clone (the record of the whole sign-off runs, section Run R10). The times,
in seconds from the start of ``make ci``:

.. csv-table::
   :header: "step", "start (s)", "end (s)", "seconds", "result"
   :widths: 18, 12, 12, 12, 10

   "xcheck", "0", "0", "0", "pass"
   "model-check", "0", "10", "10", "pass"
   "synth", "0", "19", "19", "pass"
   "bench-internal", "0", "57", "57", "pass"
   "signoff", "0", "347", "347", "pass"
   "place", "19", "49", "30", "pass"
   "check", "49", "56", "7", "pass"
   "close", "49", "56", "7", "pass"
   "finish", "49", "302", "253", "pass"
   "early", "49", "466", "417", "pass"
   "close-check", "56", "64", "8", "pass"
   "spare", "56", "1,031", "975", "pass"
   "measure-cells", "302", "309", "7", "pass"
   "scan-shift", "302", "313", "11", "pass"
   "equiv-final", "302", "327", "25", "pass"
   "eco", "302", "340", "38", "pass"
   "measure-power", "302", "697", "395", "pass"
   "eco-equiv", "340", "362", "22", "pass"
   "toggle-check", "697", "698", "1", "pass"
   "spare-check", "1,031", "1,034", "3", "pass"
   "spare-scan-shift", "1,031", "1,040", "9", "pass"
   "spare-equiv", "1,031", "1,057", "26", "pass"

Clean run of release 1.5
------------------------

CI ran on a clean clone of commit 3919e62 (R11's hand-off views) with an
empty ``build/`` and an empty ``HOME``, through ``.ci/run``, with nothing
else of weight on the machine. ``make ci`` took 1,688 s and passed (CI PASS).
The spare step built R11 byte for byte (the final DEF and the synthesized
netlist have the sums of the project folder's build), and the whole sign-off
run of R11 was then made in the same clone (the record of the whole sign-off
runs, section Run R11). The times, in seconds from the start of ``make ci``:

.. csv-table::
   :header: "step", "start (s)", "end (s)", "seconds", "result"
   :widths: 18, 12, 12, 12, 10

   "xcheck", "0", "1", "1", "pass"
   "slack-gate-bad", "0", "2", "2", "pass"
   "power-check-bad", "0", "2", "2", "pass"
   "model-check", "0", "13", "13", "pass"
   "transfer-pick", "0", "15", "15", "pass"
   "synth", "0", "25", "25", "pass"
   "bench-internal", "0", "69", "69", "pass"
   "place", "25", "76", "51", "pass"
   "check", "76", "84", "8", "pass"
   "close", "76", "87", "11", "pass"
   "close-check", "87", "95", "8", "pass"
   "finish", "76", "369", "293", "pass"
   "measure-cells", "369", "376", "7", "pass"
   "scan-shift", "369", "378", "9", "pass"
   "equiv-final", "369", "399", "30", "pass"
   "signoff", "0", "468", "468", "pass"
   "early", "76", "598", "522", "pass"
   "spare", "87", "1,164", "1,077", "pass"
   "spare-check", "1,164", "1,167", "3", "pass"
   "spare-scan-shift", "1,164", "1,174", "10", "pass"
   "spare-equiv", "1,164", "1,193", "29", "pass"
   "transfer-pick-netlist", "1,164", "1,255", "91", "pass"
   "measure-power", "1,164", "1,688", "524", "pass"
   "toggle-check", "1,688", "1,688", "0", "pass"

The longest chain is now synthesis, placement, the restitch, the spare step
and the power measurement of the release layout, 1,688 s.

Clean run of release 1.6
------------------------

CI ran on a clean clone of commit 1652cfc (R12's flow and pending rows, before
its hand-off views) with an empty ``build/`` and an empty ``HOME``, through
``.ci/run``. Release 1.3's flow ran beside it in the same clone from minute
11 on (``make close-layout``, whose closing stage left router violations),
so the times are longer than on an idle machine. ``make ci`` took 1,347 s
and passed (CI PASS). The spare step built R12 byte for
byte the layout of the trial run that became R12, and the whole sign-off run
of R12 was then made in the same clone (the record of the whole sign-off
runs, section Run R12). The times, in seconds from the start of ``make ci``:

.. csv-table::
   :header: "step", "start", "end", "seconds", "result"
   :widths: 18, 12, 12, 12, 10

   "xcheck", "0", "1", "1", "pass"
   "slack-gate-bad", "0", "2", "2", "pass"
   "power-check-bad", "0", "2", "2", "pass"
   "open-tile", "0", "6", "6", "pass"
   "transfer-pick", "0", "12", "12", "pass"
   "model-check", "0", "12", "12", "pass"
   "synth", "0", "22", "22", "pass"
   "bench-internal", "0", "56", "56", "pass"
   "place", "22", "60", "38", "pass"
   "close", "60", "66", "6", "pass"
   "check", "60", "66", "6", "pass"
   "close-check", "66", "72", "6", "pass"
   "signoff", "0", "357", "357", "pass"
   "early", "60", "436", "376", "pass"
   "finish", "60", "519", "459", "pass"
   "measure-cells", "519", "523", "4", "pass"
   "scan-shift", "519", "525", "6", "pass"
   "equiv-final", "519", "537", "18", "pass"
   "spare", "66", "1,002", "936", "pass"
   "spare-check", "1,002", "1,004", "2", "pass"
   "spare-scan-shift", "1,002", "1,010", "8", "pass"
   "open-tile-netlist", "1,002", "1,017", "15", "pass"
   "spare-equiv", "1,002", "1,024", "22", "pass"
   "transfer-pick-netlist", "1,002", "1,070", "68", "pass"
   "measure-power", "1,002", "1,346", "344", "pass"
   "toggle-check", "1,346", "1,347", "1", "pass"

The open-tile bench adds 6 s on the RTL and 15 s on the release netlist. The
longest chain is synthesis, placement, the restitch, the spare step and the
power measurement of the release layout, 1,346 s.

Clean run of release 1.7
------------------------

CI ran on a clean clone of commit 37802fc (R13's flow, hand-off views and
pending rows) with an empty ``build/`` and an empty ``HOME``, through
``.ci/run``. The whole sign-off run of R13 ran beside it in another clean
clone, so the times are longer than on an idle machine. ``make ci`` took
1,263 s and passed (CI PASS). The spare step built R13 byte for byte the
layout of the run in the project's own build (final DEF sha256 bebf6103...),
and so did the sign-off clone. The new step ``port-window`` judges the port
registers' 30 ps window at SS, TT and FF on the router's extraction of the
release layout (3,379 registers, PASS at each corner). The times, in seconds
from the start of ``make ci``:

.. csv-table::
   :header: "step", "start", "end", "seconds", "result"
   :widths: 18, 12, 12, 12, 10

   "xcheck", "0", "1", "1", "pass"
   "power-check-bad", "0", "1", "1", "pass"
   "slack-gate-bad", "0", "2", "2", "pass"
   "open-tile", "0", "4", "4", "pass"
   "transfer-pick", "0", "8", "8", "pass"
   "model-check", "0", "8", "8", "pass"
   "synth", "0", "15", "15", "pass"
   "place", "15", "40", "25", "pass"
   "check", "40", "46", "6", "pass"
   "close", "40", "47", "7", "pass"
   "bench-internal", "0", "48", "48", "pass"
   "close-check", "47", "55", "8", "pass"
   "signoff", "0", "311", "311", "pass"
   "early", "40", "370", "330", "pass"
   "finish", "40", "458", "418", "pass"
   "measure-cells", "458", "463", "5", "pass"
   "scan-shift", "458", "463", "5", "pass"
   "equiv-final", "458", "475", "17", "pass"
   "spare", "47", "901", "854", "pass"
   "spare-check", "901", "904", "3", "pass"
   "spare-scan-shift", "901", "909", "8", "pass"
   "port-window", "901", "917", "16", "pass"
   "open-tile-netlist", "901", "917", "16", "pass"
   "spare-equiv", "901", "921", "20", "pass"
   "transfer-pick-netlist", "901", "1,032", "131", "pass"
   "measure-power", "901", "1,262", "361", "pass"
   "toggle-check", "1,262", "1,263", "1", "pass"

The spare step now includes the flavour-swap stage (7 s) after the closing
stage. The longest chain is synthesis, placement, the restitch, the spare
step and the power measurement of the release layout, 1,262 s.
