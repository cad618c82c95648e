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

Where the power goes
--------------------

``make measure-power`` also breaks each run down by unit and by kind
(``scripts/power_breakdown.tcl``). A synthesized cell belongs to the unit that
its instance name starts with. A cell that the layout added (hold, repair and
port buffers) takes the unit of the nearest synthesized cell that it drives,
or else of the one that drives it. Clock cells are classed by a walk from the
clock ports: free-running ahead of every clock gate, the gates themselves, and
gated behind them. On the routed layout of run R4 (commit f53f4c5), in mW at
TT:

.. csv-table::
   :header: "unit", "idle", "partial", "workload"
   :widths: 24, 12, 12, 12

   "through bus (``thru``)", "0.07", "5.67", "5.80"
   "lanes 0 and 1 (busy in ``partial``)", "0.07", "7.03", "7.03"
   "lanes 2 to 7", "0.21", "1.12", "21.47"
   "top level, all of it the free-running clock trunk", "2.15", "2.15", "2.15"
   "arbiter", "0.28", "0.50", "0.93"
   "scheduler, feeder, activation buffer, collector, banks", "0.43", "0.52", "0.87"
   "crossing, ring, slots, resets", "0.03", "0.03", "0.04"
   "all standard cells", "3.23", "17.02", "38.27"

.. csv-table::
   :header: "kind", "cells", "idle", "partial", "workload"
   :widths: 26, 10, 10, 10, 10

   "clock, free-running", "165", "2.15", "2.15", "2.15"
   "clock gates", "507", "0.16", "0.48", "1.17"
   "clock, gated", "1,526", "0.12", "2.61", "8.46"
   "registers behind a gate", "23,122", "0.09", "4.49", "11.90"
   "registers with no gate", "321", "0.51", "0.53", "0.58"
   "synthesized logic", "41,845", "0.13", "2.86", "8.62"
   "buffers added by the layout", "29,267", "0.07", "3.89", "5.41"
   "of all: SLVT cells", "", "2.56", "6.48", "15.04"
   "of all: leakage", "", "0.39", "0.36", "0.32"

The fixed part, what partial load draws with no lane busy, is the idle power
and the through bus's traffic: 3.23 + 5.60 = 8.83 mW. A decode lane then adds
4.10 mW, of which 3.48 mW is in the lane and the rest in the arbiter, the
activation reads and the idle lanes. A lane of the full load adds 3.66 mW.
With a fixed part F the share is (F + 2 x 4.10) / (F + 8 x 3.66), which
reaches 40% only for F under about 6.0 mW. The three suspects:

* The free-running trunk (165 SLVT buffers, BUFx8 to BUFx24, and 4.9 mm of
  wire to 455 loads: 134 clock gates, 321 ungated flops and the rest) costs
  2.15 mW in every run, 1.16 mW of it inside its buffers. The 321 ungated
  flops add 0.51 mW, 128 of them in the arbiter.
* A decode lane costs 4.10 against 3.66 mW for a lane of the full load. Of
  the 1.24 mW that the two decode lanes draw outside themselves, 0.22 mW is
  in the arbiter and 0.91 mW in the six idle lanes, whose fetch units follow
  the four return buses (the selected word reaches the inputs of the word
  entries), and in the buffers that carry those buses to them.
* The through bus draws 5.6 mW of partial load: 1.57 mW in its 2,048 stage
  flops, which the slice gates clock in the 25% of cycles that carry data,
  0.46 mW in their clock branches, and about 2.9 mW in the 8,000 buffers of
  its wires (2,475 repeaters, 417 slew buffers, 2,204 hold and 2,052 port
  buffers), most of it the switching of the 272 um of M4 and M6 that each
  of the 1,024 data bits crosses at about 0.2 fF/um. Timing does not need the
  repeaters' size: a stage 1 to stage 2 path keeps 360 to 420 ps of setup
  slack at SS.

Three attempts
--------------

Each attempt was judged first on the clock-tree database with wires
estimated from the placement, and routed when it paid. The figures are mW of
standard-cell power at TT, and the share is partial over full load.

.. csv-table::
   :header: "run", "change", "stage", "idle", "partial", "full load", "share"
   :widths: 8, 44, 10, 9, 9, 9, 9

   "R4", "before the attempts", "clock tree", "2.59", "15.24", "34.86", "43.7%"
   "T1", "1: trunk gates grouped at the centre of the trunk's loads", "clock tree", "2.73", "15.14", "34.86", "43.4%"
   "T2", "1: T1 with the trunk's buffers taken to LVT", "clock tree", "2.52", "15.04", "34.76", "43.3%"
   "T3", "2: T2 with buffers of over 150 ps slack downsized", "clock tree", "2.51", "14.84", "34.56", "42.9%"
   "R4", "before the attempts", "routed", "3.23", "17.02", "38.27", "44.5%"
   "T4", "2: T3 routed", "routed", "3.23", "16.82", "38.07", "44.2%"
   "T5", "2: T4 with the SRAM channels left alone", "routed", "3.24", "17.01", "38.46", "44.2%"
   "T6", "3: gated control registers and quiet idle lanes, with T2's clock steps", "routed", "2.02", "15.33", "37.33", "41.1%"
   "T7", "3: T6 with the grouped gates held in place", "routed", "1.98", "15.83", "37.83", "41.8%"
   "T8", "3: T7 with an SLVT trunk", "routed", "2.23", "16.03", "38.03", "42.2%"
   "T9", "3: the RTL change with an all-LVT tree", "routed", "not measured", "", "", ""
   "R5", "3: the RTL change alone, clock steps as in R4", "routed", "2.65", "15.83", "37.63", "42.1%"

Attempt 1, clock structure. The trunk's gates were moved to the centre of the
trunk's loads before the tree was built, so that the trunk would be short and
the long branches would lie behind the gates, and the trunk's buffers were
then taken from SLVT to LVT. At the clock-tree stage this gained 0.4 points.
The 321 ungated flops, spread over the west half of the die, still drew the
trunk out, so it kept 4.5 mm of wire, and the timing repair that follows the
tree moved most gates back towards their enable logic (T6 shows the same).
Held in place (T7), the gates kept the trunk at 2.0 mm, but the tree builder
padded it with delay buffers to balance the long branches behind them (129
trunk buffers, 15 levels), so the trunk cost as much as before, and the LVT
swap after the tree had been balanced spread the port registers to 43 ps
from the mean arrival, beyond the 41.7 ps that sign-off allows. Building the
whole tree from LVT buffers instead (T9) left seven slew violations after
the last repair round and a setup miss of 63 ps on a through-bus wire, so it
was not measured. Attempt 1 was not kept.

Attempt 2, through-bus repeaters. After the tree, each buffer or inverter
with over 150 ps of setup slack at SS took the smallest LVT cell of its kind,
and slew, load and setup were then repaired. It gained 0.2 mW on the through
bus at the clock-tree stage, but once routed the weaker drivers over the
SRAMs got new buffers in the channels between them, whose wires the router
could reach only by detours of 300 to 400 um for 40 um of distance, and four
slew violations were left after the repair on the routed layout (T4). Left
out of the SRAM channels and with larger floors (T5) it gained nothing on the
through bus. Attempt 2 was not kept. The repair on the routed layout now runs
in rounds, each on a new extraction, which T4 showed was needed.

Attempt 3, control registers and idle lanes (RTL, design review rows R29 to
R31). The control registers of the arbiter, scheduler, feeder, activation
buffer and collector went behind one clock gate per unit, which left 26
ungated flops of 23,418 instead of 321, and the arbiter's 28-bit lane order
became a three-bit phase. Each lane now passes the selected return word to
its word entries only with its own ``ret_valid``. The same change removed the
adder branch that no operand reaches (R30). This paid: the free-running trunk
fell to 163 cells and 2.07 mW, the ungated flops to 0.04 mW, and idle to 2.65
mW. The six idle lanes in ``partial`` fell from 1.12 to 0.57 mW together.

Best layout
-----------

R5 (attempt 3 with the clock steps of R4) is the layout that is kept: it
closes without a slew violation after the first repair round, with its port
registers within 8 ps of the mean arrival, where T6 (41.1%) kept four slew
violations after three rounds and 1 ps of setup slack. Partial load is 42.1%
of full load, and the target of 40% is missed, listed in
``signoff/pending`` with this figure. What limits it is the fixed part, 8.07
mW in R5: the through bus's 5.4 mW of traffic, which is the same in
``partial`` and ``workload`` and whose wires and stage flops are set by the
1,024 bits that must cross the die, and the 2.07 mW trunk, which must reach
the clock gates of every unit wherever their flops are. With a decode lane at
3.88 and a full-load lane at 3.68 mW, 40% needs a fixed part under about 5.5
mW. With the SRAM estimate included, partial load is 41.0% of full load (an
estimate).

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
alike and hardly move the share. The breakdown above and the three attempts
follow from these figures.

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
