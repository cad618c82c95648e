Power of the routed layout
==========================

``make measure-power`` runs the testbench's ``idle``, ``partial`` and
``workload`` runs on the final netlist of a layout (zero-delay cell models
made from the typical Liberty), dumps the activity of each run's printed
window as SAIF, and reports power on the final database with the extracted
parasitics of the eco stage and the typical (TT) libraries. Activity is
annotated on 100% of the pins in every run. The SRAM figures scale the
requirements' full-rate figures (3 mW a 256x64 and 5 mW a 256x128 macro) by
each macro's access rate; they rest on the fakeram's typical-only views and
are estimates. The two targets are on standard-cell power. The through bus
carries the same traffic in ``partial`` and ``workload`` (25% of cycles
valid, random data) and none in ``idle``.

Run R4
------

Run R4 (commit f53f4c5) gives each lane one clock gate ahead of all its
registers and stage gates, and gates the wait counters. The idle target is
met and the partial-load target is missed::

    PASS idle power: standard cells 3.23 mW is 8.4% of full load 38.27 mW (limit 15%), routed, build/flow/lora_delta.final.odb
    FAIL partial power: standard cells 17.02 mW is 44.5% of full load 38.27 mW (limit 40%), routed, build/flow/lora_delta.final.odb

.. csv-table::
   :header: "run", "window (ns)", "standard cells (mW)", "of which clock network (mW)", "SRAM estimate (mW)", "share of full load"
   :widths: 14, 16, 18, 20, 16, 16

   "idle", "3,682 to 6,184", "3.23", "2.43", "0.00", "8.4% (target at most 15%)"
   "partial", "3,617 to 11,351", "17.02", "5.25", "1.94", "44.5% (target at most 40%)"
   "workload", "3,333 to 46,305", "38.27", "11.80", "5.74", "100%"

An idle lane's whole branch of the clock tree now stops: in idle the clock
network fell from 4.72 to 2.43 mW and the flops' internal power from 1.43 to
0.50 mW. 98.6% of the flops are gated.

The partial load misses because of what it shares with full load. In the
partial window the through bus (its two stages, the port buffers and about
280 um of M6 wire a bit across the die) draws about 4 mW, the tree above the
gates and the idle logic 3.2 mW, and the two busy lanes with their share of
the arbiter, banks and activation reads about 9.7 mW. In full load the same
fixed part sits beside about 31 mW of lane work. With a fixed part of F mW the
share is (F + 9.7) / (F + 31), which reaches 40% only for F under about 4.6
mW, so the through bus alone uses nearly all of it. A decode lane also costs
more than a prefill lane (about 4.9 against 4.1 mW with its shared reads),
because each decode lane gathers its own factor words where a prefill tile
shares one read. Smaller clock buffers would lower partial and full load
alike and hardly move the share. The through bus's traffic is set by the
neighbour engine, and its wires must cross the block, so no change inside this
unit was found that would bring the share under 40% while the through bus is
busy. The miss is listed in ``signoff/pending``.

The first figures of R4 (9.4% and 37.5%, commit 66e59b4) were wrong. They
came from a Verilator build of the gate-level bench, whose SAIF shows
``thru_in_data`` held at 0 on every bit (T1 = 0) while the RTL bench drives
random data, so the through bus's data power was left out of ``partial`` and
``workload``. The script now builds the bench with the simulator's
Verilator-compatible mode (``SIM_VERILATE_CMD`` in ``tools/tools.mk``), whose
SAIF has the through-bus toggles (about 1,200 a bit in the partial window, as
25% valid beats of random data give). The partial figure rose by 4.1 mW and
the workload figure by 3.8 mW, and nothing else changed.

Run R3
------

Run R3 (commit 2408665), before the lane gates, measured with the Verilator
build and so without the through bus's data power:

.. csv-table::
   :header: "run", "window (ns)", "standard cells (mW)", "of which clock network (mW)", "SRAM estimate (mW)", "share of full load"
   :widths: 14, 16, 18, 20, 16, 16

   "idle", "3,680 to 6,182", "6.42", "4.72", "0.00", "21.0% (target at most 15%)"
   "partial", "3,615 to 11,350", "14.12", "6.07", "1.94", "46.1% (target at most 40%)"
   "workload", "3,331 to 46,268", "30.60", "8.46", "6.68", "100%"

Its 1,372 clock buffers ran from the root to every one of the 488 clock
gates, so the tree toggled in full while 482 of them were closed. The lane
gates of R4 answer that. R4's tree has 1,691 buffers, because every lane
gate's output is the root of its own tree, and its full-load clock power is
higher by about 3.3 mW.

When a miss is listed as ``lora_delta_measure_power`` in ``signoff/pending``
the script reports it as open and exits 0, so that CI passes with the listed
miss. An unlisted miss, a failed run or a missing report exits 1; before the
pending row existed, the R4 measurement exited 1 on the partial miss.
