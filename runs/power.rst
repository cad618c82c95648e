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

Best layout of release 1.0
--------------------------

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
3.88 and a full-load lane at 3.68 mW, 40% needs a fixed part under about 6.7
mW (release 1.0 gave 5.5 mW here, an arithmetic slip). With the SRAM estimate included, partial load is 41.0% of full load (an
estimate).

Release 1.1: the part that partial and full load share
--------------------------------------------------------

Power taken out of a lane lowers full load four times as fast as partial
load and raises the share, so release 1.1 went after the fixed part alone.
With R5's lane costs 40% needs it lower by at least 1.3 mW:
(15.83 - x) / (37.63 - x) <= 0.40 gives x >= 1.30 mW. Each lever was run on
R5's placement through routing and the repair on the routed layout, and
measured as above. The delay cells are the layout's HB cells, counted by the
first driver that a walk back through buffers and delay cells meets. Runs X
used four threads and runs F and R6 eight; at the clock-tree stage and
after, both gave the same layout (F1 and F2 repeated X11 and X12 exactly, and
F3 is R6 before its last change).

.. csv-table:: Levers, routed, TT, mW
   :header: "run", "change", "idle", "partial", "full load", "share", "delay cells", "from ``thru_in``", "only into scan inputs"
   :widths: 6, 40, 7, 8, 8, 7, 8, 8, 9

   "R5", "release 1.0", "2.65", "15.83", "37.63", "42.1%", "17,716", "3,060", "10,936"
   "X2", "a: stage 1 registers asked for 18 ps early clock", "2.60", "15.73", "37.54", "41.9%", "20,654", "1,401", "14,664"
   "X5", "X2 and c: 61 trunk-end buffers to BUFx4f", "2.34", "15.53", "37.43", "41.5%", "20,085", "1,433", "14,804"
   "X6", "X5 and d: hold repair pads only ends that miss", "2.29", "15.33", "37.13", "41.3%", "8,673", "1,206", "5,025"
   "X11", "X6 and c: 88 slice-branch buffers to BUFx6f", "2.31", "15.23", "37.13", "41.0%", "8,354", "1,018", "5,051"
   "X12", "X11 and c: the rest of the trunk one size down", "2.13", "15.03", "36.83", "40.8%", "9,155", "1,137", "5,225"
   "X7", "X11 with BUFx2 port buffers, placed anew", "2.04", "15.23", "36.83", "41.4%", "8,667", "1,618", "4,453"
   "X8", "X11 with port buffers sized down after placement", "2.33", "15.53", "37.43", "41.5%", "8,830", "1,462", "5,081"
   "F5", "X12 with R6's margin and setup repair on the routed layout", "2.15", "15.13", "36.93", "41.0%", "9,164", "1,137", "5,234"
   "F3", "X11 with 30% of slew and load kept at global routing", "2.32", "15.33", "37.13", "41.3%", "7,867", "1,018", "4,651"
   "R6", "F3 with hold padded to 10 ps on the routed layout", "2.32", "15.33", "37.23", "41.2%", "12,519", "1,019", "9,173"

a. Early input registers. The port budgets count from the mean clock
arrival, and an input's hold check then asks for about 40 ps of path at FF:
the early derate on the reference register, the late derate on the capture
clock, the 8 ps uncertainty, the library hold time and the 5 ps margin. The
tree builder now builds 18 ps of early clock at SS into the 1,025 stage 1
registers, as it already does for the SRAM clocks. The delay cells behind
``thru_in`` fell from 3,060 to 1,401 (X2), and the trunk needs less padding
to the west strip (2.07 to 1.98 mW), but the saving was only 0.1 mW, because
a delay cell on the bus draws about 0.07 uW. The activation and feeder inputs
were not given a lead, because their traffic differs between the runs and
their delay cells draw under 0.1 mW. On the routed layouts, with the flow's
extraction:

.. csv-table:: Through bus before and after, ps
   :header: "check", "R5", "R6"
   :widths: 50, 12, 12

   "stage 1 registers from the mean arrival, SS", "-7.0 to -0.9", "-25.9 to -8.4"
   "stage 1 registers from the mean arrival, FF", "-6.7 to +1.9", "-18.1 to -10.4"
   "stage 2 registers from the mean arrival, SS", "-8.9 to +2.5", "-5.2 to +15.9"
   "stage 2 registers from the mean arrival, FF", "-5.4 to +3.1", "-5.7 to +10.3"
   "``thru_in`` setup slack, SS", "+98.3", "+110.5"
   "``thru_in`` hold slack, FF", "+19.7", "+11.2"
   "stage 1 to stage 2 setup slack, SS", "+216.1", "+187.2"
   "``thru_out`` setup slack, SS", "+129.1", "+117.0"
   "``thru_out`` hold slack, FF", "+21.0", "+12.8"

Every port register of R6 lies within 25.9 ps of the mean arrival at SS and
18.1 ps at FF, inside the sign-off window of 41.7 ps and the specification's
30 ps. The input hold slack fell because the repair no longer pads past the
margin.

b. Through-bus wires. In R6 each bit carries 61.3 fF over 316 um of wire
(159 um of M6, 96 um of M4, the rest in the climbs to its three to five
repeaters), and its switching is about 2.3 mW of the bus's 5.3 mW. Coupling
to other nets is half of that capacitance in the extraction. Three
tries to space the wires did not pay. A rule of double spacing on M4 and M6
for all 4,229 bus nets (X1) overflowed global routing over 3% of the die and
left -1,084 ps of setup there; on M6 alone with 95% of M6 offered (X1b),
-573 ps. On every third bit (X1c) it routed, but the bits moved to M4 and
kept 61.5 fF. Rebuilding each bit as one driver beside stage 1 and the bit's
inverter halfway across (X10, 569 bits) kept 60.6 fF, and the repair put the
buffers back (3.8 a bit) with slew misses of up to 567 ps. All four were
stopped before power was measured. M6 holds 326 mm of wire, of which 156 mm
is the bus, so spacing needs tracks that the other nets use.

c. Clock. The free-running trunk gave every clock gate a BUFx8 to BUFx16f
of its own. The 61 trunk ends that drive four clock pins or fewer within
40 um now take BUFx4f, and the 88 buffers behind the 32 slice gates take
BUFx6f. Together they saved about 0.4 mW (X2 to X5 and X6 to X11). Taking the
rest of the trunk one size down (X12, F5) gave another 0.2 mW, but moved
the output registers to 36.2 ps from the mean at SS, beyond the
specification's 30 ps, and left setup at -6.3 ps, or +0.3 ps once the
routed-layout repair also repaired setup (F5). It was not kept. Building the
trunk in a second call of the tree builder with BUFx4f to BUFx8 (X9) made
218 trunk buffers and 135.6 ps of skew, and lost the SRAM lead, so it was
stopped at the clock-tree stage.

d. Hold repair and port buffers. The routed-layout repair of R5 added 3,396
delay cells in one round for two ends that missed, because the repair also
padded ends that met the margin. Padding only the misses halved the delay
cells (X6) and saved 0.2 mW, most of it outside the fixed part. BUFx2 port
buffers in place of BUFx4 saved 0.07 mW on the bus's inputs, but placed anew
(X7) the lane trees moved by 0.27 mW, and sized down after placement (X8)
the bus's repeaters drew 0.16 mW more. Neither was kept.

X11 was the best layout that closed timing, but its repair on the routed
layout left six slew misses after four rounds (up to 426 ps, on nets
beside bank 12 that the router took 340 um round for 38 um). Four nets had
come out of detailed routing 1 to 11 ps over the limit, and each round's
buffers made new detours. With 30% of slew and load kept at global routing
instead of 20%, F3 ends its fourth round with none. The margin's extra
buffers cost the 0.1 mW that X11 had gained.

F3 then missed hold at sign-off on two input paths (``act_tdata[209]`` and
``feed_tvalid``) by 0.7 ps. Sign-off's extraction gives the wires less
capacitance than the router's, so a delay cell at a port is faster there, and
with only the misses padded to 5 ps nothing was left for that difference. R6
pads hold to 10 ps in the repair on the routed layout. A sign-off run of the
slack check alone then passed with setup +22.7 ps and hold +2.1 ps. It took
4,652 more delay cells, most of them on lane scan inputs, and moved the
share by 0.1 point.

e. Threshold voltage of the fixed part. The kit's SLVT cells draw about 1.6
times the internal power of LVT cells of the same size, and RVT cells about
0.8 times LVT, so the trunk (all SLVT) and the bus were estimated at other
flavours. ``make vt-estimate`` swaps groups of cells of R6's final database in
place, keeps the placement and the extracted wires of the eco stage, and
reports power with the bench activity of ``make measure-power`` and timing with
the flow's extraction. Nothing is placed, repaired or routed again, so these
are estimates, runs V1 to V7 of commit fc73493 in the order of the table.
The flow itself uses only LVT and SLVT cells.

.. csv-table:: Vt swaps on R6, estimate, TT mW; setup at SS, hold at FF, ps
   :header: "case", "idle", "partial", "full load", "share", "setup", "hold", "port registers from the mean, SS"
   :widths: 34, 7, 8, 8, 7, 7, 7, 14

   "none (R6 as built)", "2.33", "15.31", "37.22", "41.1%", "+16.0", "+10.0", "-25.9 to +20.8"
   "trunk LVT", "2.14", "15.13", "37.04", "40.8%", "+16.0", "-4.4", "-16.0 to +36.8"
   "trunk RVT", "2.08", "15.06", "36.98", "40.7%", "+15.5", "-62.1", "-1.9 to +87.3"
   "trunk, trunk-fed gates and bus clock LVT", "2.07", "15.04", "36.94", "40.7%", "+16.0", "-6.4", "-13.3 to +38.9"
   "bus stage registers RVT", "2.32", "15.24", "37.15", "41.0%", "+16.0", "+9.4", "-26.2 to +20.9"
   "all of the above RVT", "1.97", "14.85", "36.75", "40.4%", "-47.5", "-55.1", "+1.9 to +79.5"
   "and the bus's repeaters and port buffers RVT", "1.96", "14.70", "36.60", "40.2%", "-106.7", "-55.1", "+1.9 to +79.5"

The estimate of R6 as built matches ``make measure-power`` (2.32, 15.33 and
37.23 mW) to within 0.02 mW. Even with every cell of the fixed part at RVT,
which breaks setup by 107 ps and moves the output registers 80 ps from the
mean, the share stays at 40.2%, because the swaps take at most 0.61 mW off the
fixed part and 40% needs about 0.8 mW. A slower trunk makes the output
registers late against the mean (the same failure as X12), and hold at the
input registers then needs more delay cells. The only swap that keeps timing
is the bus's stage registers at RVT, worth 0.1 point. It would add a third
cell library to the flow and the views and a new release for that, so it was
not taken.

Release 1.2: ECO on R6
----------------------

Release 1.2 changes R6's final layout by an ECO (``eco/``), which keeps R6's
RTL, placement, clock tree and wires. Figures are from run R7, the ECO's
layout, and from R6 rebuilt from its commit on the same machine.

Idle lanes in partial load. The requirements ask that an idle lane never
toggle its multiplier inputs. ``make toggle-check`` reads the ``partial``
run's activity on the routed netlist (the SAIF of ``make measure-power``),
takes as idle every lane whose ``active`` register stays low through the
window, and counts the toggles of each of the 32 operand register bits that
feed its two multipliers (``operand_factor_even``, ``operand_factor_odd``,
``operand_element``). It fails on any toggle. With ``TOGGLE_BREAK=4`` it adds
six toggles to one bit of lane 4 in a copy of the activity and fails, as it
must. On R6 and on R7 it passes:

.. csv-table:: Multiplier input toggles in the partial window (7,734 ns), R6 and R7
   :header: "lanes", "state", "factor even", "factor odd", "element"
   :widths: 20, 10, 12, 12, 12

   "0", "busy", "35,845", "35,692", "9,317"
   "1", "busy", "35,731", "35,772", "9,458"
   "2 to 7, each", "idle", "0", "0", "0"

The requirement is met, so the 0.36 mW that lanes 2 to 7 draw in
``partial`` above ``idle`` (0.60 against 0.24 mW in R6) was traced cell by
cell. ``make power-trace`` takes the power of every cell that the breakdown
gives to lanes 2 to 7 with each run's activity, and groups it by kind and by
the first register, macro or logic cell that a walk back from the cell's
input through buffers meets. On R6:

.. csv-table:: Lanes 2 to 7 in R6, internal and switching power, TT, mW
   :header: "kind", "cells", "internal, partial", "switching, partial", "partial minus idle", "source"
   :widths: 18, 8, 10, 10, 10, 44

   "buffers added by the layout", "731", "0.039", "0.176", "0.215", "logic without a unit name: the crossbar's OR gates that form the four return buses"
   "buffers added by the layout", "956", "0.024", "0.070", "0.094", "the crossbar's bank selects (``arbiter.select_bus``)"
   "buffers added by the layout", "1,388", "0.012", "0.011", "0.024", "bank and activation read data on their way to the crossbar"
   "registers", "1,536", "0.019", "0.000", "0.019", "activation entry registers, whose D follows the shared read word"
   "buffers added by the layout", "88", "0.004", "0.003", "0.007", "the through bus's stage registers"
   "other", "", "", "", "0.005", "scan-path buffers behind the busy lanes' registers, and the rest"

Leakage is the same in both runs. Most of the rise is not in the idle lanes.
Flat synthesis leaves the crossbar's gates without a unit in their names, so
the breakdown gives each of them, and each buffer that the layout added
behind them, the unit of the first named cell that it drives, and for most
of them that is a fetch input of lane 7: lane 7 rises by 0.289 mW and lanes
2 to 6 by 0.007 to 0.032 mW each (0.075 mW together). The crossbar joins the
sixteen bank outputs into the four return buses for the busy lanes 0 and 1,
so this is the cost of their reads, and it belongs to the part that scales
with load. What the idle lanes draw themselves is under 0.1 mW: the D
inputs of their activation entry registers and the return-bus repeaters
inside their area, which follow the read buses that every lane shares.
Stopping that would take a copy of each read bus for every lane, or an
isolation gate where each lane's branch leaves the bus (about 1,000 gates,
and 384 bus nets routed again), for at most 0.1 point of share. No
functional change was made, the RTL stays as frozen, and ``eco/`` holds no
RTL patch (design review row R36).

Threshold voltage by slack. ``eco/select_vt.tcl`` reads R6's final database
with sign-off's parasitics of R6 at SS and FF, swaps all 10,022 cells of the
through bus that are not clock cells (stage registers, repeaters, port
buffers, delay cells and inverters) to RVT, and puts back every swapped cell
on a path that keeps less than 25 ps of setup at SS or 5 ps of hold at FF,
and on a net that the swap takes within 10% of the slew limit or over the
load limit. All swapped, setup was -111.1 ps. 55 cells on the stage 1 to
stage 2 paths went back in the first round and 4 for slew, and 9,963 stay
at RVT (``eco/vt_swaps.txt``). Other cells were not tried. The lanes, the
arbiter and the crossbar draw power in proportion to the load, so a saving
there lowers full load by at least as many mW as partial load, and moves the
share by under 0.1 point (the arbiter, the largest of them outside the lanes,
draws 0.53 mW in partial and 0.98 mW in full load). The trunk and its gates
set the port-register window (lever e of release 1.1).

``eco/eco.tcl`` applies the list to R6's final database in place and
repairs only where the router's extraction shows a miss. In the first ECO
run (E1, before the slew rule of the selection) one net was over the slew
limit, the repair added 34 buffers and 1 delay cell, and filling stopped
(DPL-0050) because the fill list had no RVT cells. With the slew rule and
RVT fill (E2, which is R7) the swaps left no slew, load or timing miss, so
nothing was added, moved or routed again.

.. csv-table:: Levers of release 1.2, routed, TT, mW; slack in ps on sign-off's parasitics
   :header: "run", "change", "idle", "partial", "full load", "share", "delay cells", "setup SS", "hold FF", "port registers from the mean, SS"
   :widths: 6, 30, 6, 7, 7, 6, 7, 7, 7, 14

   "R6", "release 1.1", "2.32", "15.33", "37.23", "41.2%", "12,519", "+22.7", "+2.1", "-25.2 to +21.8"
   "a", "functional change for idle lanes", "", "", "", "", "", "", "", "not made, see above"
   "R7", "b: 9,963 through-bus cells at RVT", "2.31", "15.13", "37.03", "40.9%", "12,519", "+22.7", "+2.1", "-25.4 to +21.8"

The worst setup and hold paths are outside the bus and did not move. The
bus's own paths, under the block's own constraints on sign-off's
parasitics, one corner a session (``make eco-port-timing``):

.. csv-table:: Through bus, R6 and R7, ps
   :header: "path", "R6 setup SS", "R6 hold FF", "R7 setup SS", "R7 hold FF"
   :widths: 30, 12, 12, 12, 12

   "``thru_in`` to stage 1", "+118.7", "+4.9", "+64.3", "+9.2"
   "stage 1 to stage 2", "+177.9", "+68.8", "+28.3", "+94.4"
   "stage 2 to ``thru_out``", "+121.4", "+17.3", "+39.1", "+29.9"

The stage 1 registers now arrive 9.2 to 25.4 ps before the mean at SS and the
stage 2 registers 5.7 ps before to 13.4 ps after it, within the
specification's 30 ps, as before.

Release 1.3: delay cells by cause
---------------------------------

Release 1.3 keeps the RTL, the limits and the testbench of release 1.2 and
goes after the cells that serve shift-mode hold alone. R7 holds 96,448
standard cells, 12,519 of them delay cells (``HB1`` to ``HB4``).

``make close-split`` (``scripts/hold_split.tcl``) classes every delay cell of a
layout by what it serves, from a walk forward through buffers and delay
cells to the loads: scan inputs only, an input port (by interface), the
through bus, or other functional paths. For each scan input with delay cells
it then takes the hold path at FF apart. The slack without the delay cells
is the slack less the delay from the first delay cell's input to the scan
input. The skew is the capture clock's late arrival, less the clock
reconvergence pessimism, minus the launch clock's early arrival, which is the
skew as the hold check sees it, derates included. An end whose slack without
the delay cells is negative needs padding. It needs it because of skew when
the slack at zero skew (the slack without the delay cells plus the skew) is
positive, and because the flop's clock-to-output is too short for hold time
and uncertainty when that slack is negative as well. An end that meets hold
without its delay cells was padded only for the margin. The script also
names the leaf buffer and the clock gate behind both flops.

On R7 with sign-off's parasitics of its record run (the first of the commands
given further below):

.. csv-table:: Delay cells of R7 by what they serve
   :header: "class", "delay cells"
   :widths: 40, 12

   "scan inputs only", "9,173"
   "input ports of the activation interface (``act_*``)", "940"
   "input ports of the feeder (``feed_*``)", "1,052"
   "through bus", "1,021"
   "other functional paths", "333"
   "all", "12,519"

.. csv-table:: R7's scan-only delay cells by cause, FF, sign-off's parasitics
   :header: "cause", "delay cells", "scan inputs", "same clock gate", "same leaf buffer"
   :widths: 40, 10, 10, 10, 10

   "skew: misses without them, meets at zero skew", "2,520", "2,414", "0", "0"
   "short path: misses even at zero skew", "0", "0", "0", "0"
   "margin: meets without them, by less than 10 ps", "6,519", "6,518", "24", "7"
   "none: meets without them by 10 ps or more", "122", "122", "0", "0"
   "first flop of a chain, fed from ``scan_in``", "12", "8", "", ""

Every padded scan input but 24 takes its data from a flop behind another
clock gate. The skew between such flops is 7 to 46 ps (median 20.5 ps) for
the ends that need padding, because the clock paths part above the gates and
the derates then apply to each side. Even at zero skew the scan flop's
clock-to-output leaves at least 5.9 ps over hold time and uncertainty
(median 15.4 ps), so two neighbours behind one leaf buffer need no padding.
Most of the padding (6,519 cells) is for the 10 ps margin of the
routed-layout repair alone.

The margin was set for the difference between the router's extraction and
sign-off's. ``scripts/hold_compare.py`` compares the hold slack at FF of
every end within 60 ps of a miss, on R7 with the router's extraction
(``build/eco/6_eco.spef``) and with sign-off's::

    make close-split SPLIT_LAYOUT=build/eco/lora_delta.final.odb SPLIT_OUT=build/split/r7_signoff \
      SPLIT_SPEF=build/signoff/lora_delta_eco/parasitics/%C.spef
    make close-split SPLIT_LAYOUT=build/eco/lora_delta.final.odb SPLIT_OUT=build/split/r7_router \
      SPLIT_SPEF=build/eco/6_eco.spef
    python3 scripts/hold_compare.py build/split/r7_signoff/hold_ends.csv build/split/r7_router/hold_ends.csv

It exits with an error on a list that is not a list of hold ends or that
holds fewer than 100 ends, as it did on a five-line copy.

.. csv-table:: Hold slack at FF of R7, sign-off's extraction less the router's, ps
   :header: "ends", "count", "worst", "1%", "5%", "median", "95%"
   :widths: 30, 8, 8, 8, 8, 8, 8

   "within 60 ps of a miss", "35,301", "-7.73", "-3.91", "-2.62", "-0.61", "+0.42"
   "within 25 ps, scan inputs", "19,807", "-6.93", "-2.78", "-1.61", "-0.44", "+0.16"
   "within 25 ps, data inputs", "2,874", "-7.04", "-4.29", "-3.83", "-0.95", "+1.64"

Sign-off reads up to 7.7 ps less hold slack, so a repair on the router's
extraction needs about 8 ps of margin, as R6's 10 ps gave. A repair on
sign-off's parasitics sees that difference directly and needs a margin only
for the wires that it changes (the nets that a delay cell splits, estimated
from placement until they are routed) and for any difference between the
router's timing and sign-off's on the same parasitics (R7: hold +2.2 ps in
the router's timing on sign-off's parasitics, +2.1 ps at sign-off). The
closing stage takes 4 ps, the 1% point of the difference above rounded up,
since each padded net is rerouted over a short distance, and the run
records what sign-off then read on the padded ends.

The release's goals follow from the split. Restitched chains change clock
gate only where one gate's flops end, at about 500 of 23,418 flops, so about
3,900 of R7's delay cells would stay. Sign-off's ``placed_cells`` is bounded
at 92,000 (``signoff/lora_delta_close.toml``), written before the first
layout run, which leaves room for a new clock tree and routing. Sign-off
reports no figure for delay cells, so ``make measure-cells`` bounds them at
6,000, a bound added after the first trial run (C1) with the same allowance,
and the standard cells at 92,000 as well.

Release 1.3: the changes
------------------------

a. Chains restitched by clock gate. ``flow/scan_restitch.tcl`` starts from
R6's placed database (``build/flow/3_place.odb``), so the placement is R6's,
and runs before the clock tree. It takes the old chains apart, removes the
repeaters that only drove them (the port buffers stay), and walks each
domain's clock gates from the middle of the scan inputs: each time to the
gate whose nearest flop lies closest to the end of the walk so far. Each
gate's flops are ordered from there by nearest neighbour and then untangled
(stretches reversed where that shortens the path, eight passes). The core
walk is cut into 15 chains of 1,547 or 1,548 flops, and the 205 ring flops
form chain 15. A first synchronizer stage is still kept off each chain's end,
and the new chains get slew and load repair with every placed cell held.
Neighbours change clock gate at 492 of the 23,418 flops. The chains hold
52.9 mm of hops between neighbours (flop centre to centre), against 42.0 mm
for R6's chains by location alone, because the flops of one gate lie among
those of others. Three orders were tried (``runs/runs.rst``, C1 to C3):

.. csv-table:: Chain orders tried, routed with R6's repair rules
   :header: "run", "order", "hops", "standard cells", "delay cells"
   :widths: 8, 50, 10, 12, 12

   "C1", "gates by nearest flop from ``scan_in[0]``, each gate by nearest neighbour", "60.0 mm", "87,632", "3,444"
   "C2", "gates by centre into 15 strips, up the left and down the right of each", "56.1 mm", "89,031", "4,961"
   "C3", "as C1 from the middle of the scan inputs, each gate untangled", "53.1 mm", "87,485", "3,399"

C2 starts and ends each chain beside the scan ports, but the hold repair on
the global routes then packed the rows beside the feeder's input registers
(``RSZ-9481``) and left 2,123 delay cells on its inputs, twice as many as
the others. C3's order was kept. L1 in the table below is C3's order with its
start at the middle of the scan inputs, routed with R6's rules.

b. Hold on sign-off's parasitics. The repair on the routed layout now pads
only the router's own misses (``flow/settings_close.tcl``), which it found
none of after restitching, and a closing stage (``flow/close.tcl``) reads
sign-off's parasitics of the routed layout per corner (``signoff run
--only parasitics``, about 9 minutes) and pads every end under the 4 ps
margin derived above. On L1's layout it found 10 ends (worst -3.0 ps in
the closing stage's timing, at the feeder's inputs) and added 12 delay cells.

c. The through bus at RVT. The closing stage then swaps the bus's stage
registers and data cells to RVT on the same parasitics, as release 1.2 did,
and puts back each cell on a setup path under 25 ps at SS and each cell that
takes a pin newly over 90% of the slew limit or over it. Of 9,777
candidates 9,608 stay at RVT.

d. The bus's large repeaters. With c alone (L3) partial and full load were
0.20 mW above R7's. The cause was in the bus: the repair on the new
layout's global routes had put 483 rebuffering cells and 116 slew buffers on
the bus at BUFx12f, where R6 had 8 of them, and the bus's LVT buffers drew
0.16 mW more internal power than R6's with 517 fewer cells. The closing
stage therefore first sizes every bus repeater from BUFx5 to BUFx24 down to
BUFx4 by the same rules (852 of 864 stay), routes their 1,511 nets again
inside an incremental global route, and repairs slew and load in rounds on
the router's extraction, because a first try (L4) left a crossbar net that
the reroute had moved 20 ps over the slew limit at sign-off.

.. csv-table:: Levers of release 1.3, routed, TT mW; slack in ps on sign-off's parasitics
   :header: "run", "change", "delay cells", "scan only", "cells", "setup SS", "hold FF", "port registers SS", "port registers FF", "idle", "partial", "full load", "share", "leakage (partial)"
   :widths: 5, 22, 7, 6, 7, 6, 6, 9, 9, 5, 6, 6, 6, 6

   "R7", "release 1.2", "12,519", "9,173", "96,448", "+22.7", "+2.1", "-25.4 to +21.8", "-18.2 to +14.9", "2.31", "15.13", "37.03", "40.9%", "0.382"
   "L1", "a: chains restitched by gate", "3,397", "188", "87,892", "+30.7", "-3.3", "-24.6 to +24.5", "-18.3 to +23.2", "2.32", "15.53", "37.43", "41.5%", "0.383"
   "L2", "a and b: hold to 4 ps on sign-off's parasitics", "3,409", "", "87,904", "+30.7", "+3.9", "-24.6 to +24.5", "-18.3 to +23.2", "2.32", "15.53", "37.43", "41.5%", "0.383"
   "L3", "a to c: 9,637 bus cells at RVT", "3,409", "", "87,904", "+27.4 [1]_", "+4.2 [1]_", "", "", "2.30", "15.33", "37.23", "41.2%", ""
   "R8", "a to d: 852 bus repeaters at BUFx4, 9,608 bus cells at RVT", "3,409", "188", "87,904", "+31.5", "+2.6", "-24.5 to +23.4", "-18.2 to +22.2", "2.29", "15.03", "36.93", "40.7%", "0.369"

.. [1] The router's timing on sign-off's parasitics inside the closing stage, before the padded nets were routed. A sign-off run of slack and slew on this layout passed slack and found one pin just over the slew limit (0.32 ns).

.. csv-table:: Delay cells by class (``make close-split``)
   :header: "class", "R7", "L1", "R8"
   :widths: 40, 12, 12, 12

   "scan inputs only", "9,173", "188", "188"
   "``act_*`` inputs", "940", "914", "919"
   "``feed_*`` inputs", "1,052", "1,083", "1,090"
   "through bus", "1,021", "1,019", "1,019"
   "other functional paths", "333", "192", "192"
   "fed from ``scan_in`` or ``scan_en`` into other paths", "0", "1", "1"
   "all", "12,519", "3,397", "3,409"

Of R8's 188 scan-only delay cells, 98 pad 95 ends that miss without them
because of skew, 84 pad 84 ends that meet by under 10 ps (the split keeps the
10 ps of release 1.2 as its bound), 3 pad ends that meet by more, and 3 sit
behind ``scan_in``. All but 5 of those ends take their data from behind
another clock gate, where a chain passes from one gate's flops to the next.
The closing stage added only the 12 cells for the feeder and activation
inputs that sign-off's parasitics showed short. L2 and L3 have R8's counts.

L1's and L2's figures come from ``make close-figures FIGURES=folder``:
sign-off's parasitics of the layout itself, read one corner a session by the
router's timing (``eco/port_timing.tcl``). R7's and R8's come from their
sign-off runs and ``make eco-port-timing`` or ``make close-figures``.

Restitching cost no power of its own that the table shows. With the bus at
LVT and SLVT, L1 draws 0.20 mW more than R6 in partial and full load
(2.32, 15.53 and 37.43 against 2.32, 15.33 and 37.23 mW), and all of it is
in the through bus (5.57 against 5.33 mW in ``partial``), whose repeaters
the new layout's global-route repair sized up (d). Against R7, L1's
lanes, crossbar, arbiter and trunk moved by under 0.02 mW each. The 9,000
delay cells that restitching removed sat on scan inputs, which hold still in
the functional runs, so they drew little. Leakage in ``partial`` is 0.383 mW in
L1, as in R7, and 0.369 mW in R8 after the bus swaps.

Lever b padded 10 ends. On sign-off's parasitics of L1 hold read -3.3 ps
on the feeder's inputs (the router's own extraction read them as met), so
without b the layout would fail. The 4 ps margin held: after the padded
nets were routed, hold on L2's own sign-off parasitics was +3.9 ps against
the +4.2 ps that the stage had estimated, and on R8 sign-off read +2.6 ps
against the same estimate.

R8 is a to d. It has 8,544 fewer standard cells and 9,110 fewer
delay cells than R7, and every load draws less: idle 2.29 against 2.31 mW,
partial 15.03 against 15.13 and full load 36.93 against 37.03. The
partial-load share fell from 40.9% to 40.7%, still above 40%.

Release 1.5: run R11
--------------------

R11 is release 1.4's flow on the RTL with the scheduler mend (design review
row R54), laid out anew from synthesis. The idle target is met and the
partial-load target is missed by 2.0 points, against 0.5 point on R10::

    PASS idle power: standard cells 2.24 mW is 6.1% of full load 36.43 mW (limit 15%), routed, build/spare/final/lora_delta.final.odb
    FAIL partial power: standard cells 15.30 mW is 42.0% of full load 36.43 mW (limit 40%), routed, build/spare/final/lora_delta.final.odb

R10 was rebuilt from commit 212679e on the same machine for the comparison
(``make spare-layout`` and ``make spare-measure-power``), and gave its
recorded 2.30, 14.93 and 36.83 mW again.

.. csv-table:: R10 and R11 by unit, mW
   :header: "unit", "R10 idle", "R10 partial", "R10 workload", "R11 idle", "R11 partial", "R11 workload"
   :widths: 40, 8, 8, 8, 8, 8, 8

   "through bus (``thru``)", "0.04", "5.02", "5.14", "0.04", "5.10", "5.21"
   "lanes 0 and 1 (busy in ``partial``)", "0.07", "6.81", "6.54", "0.07", "7.11", "6.83"
   "lanes 2 to 7", "0.21", "0.22", "20.65", "0.20", "0.22", "19.99"
   "top level, the free-running clock trunk", "1.68", "1.69", "1.70", "1.61", "1.61", "1.62"
   "crossbar and return buses (``xbar``)", "0.03", "0.40", "1.10", "0.02", "0.38", "1.01"
   "arbiter", "0.08", "0.54", "0.99", "0.09", "0.58", "1.05"
   "scheduler, feeder, activation buffer, collector, banks", "0.16", "0.26", "0.72", "0.17", "0.27", "0.71"
   "crossing, ring, slots, resets, spares", "0.04", "0.04", "0.04", "0.04", "0.04", "0.04"

Of the 0.30 mW that lanes 0 and 1 add in ``partial``, 0.29 mW is their
clock trees behind the lane gates (1.86 against 2.15 mW); their registers,
logic and buffers draw the same (4.95 and 4.96 mW). The gated trees of the
eight lanes, identical in logic, draw 0.86 to 1.40 mW at full load on R10
and 0.78 to 1.12 mW on R11, because each lane's flops spread over 100 to
170 um of the die's width and the tree follows the placement: R11's
placement gave lanes 0 and 1 trees of 160 and 152 buffers (R10: 140 and
133) and lane 2 one of 128 (R10: 209). Lowering every lane alike would not
help, since with partial load under a quarter of full load the share rises
when each lane draws less. The fixed part is 7.30 mW (idle 2.24 and the
bus's traffic 5.06, R10 7.28), a decode lane 4.00 mW with its share of the
common units (R10 3.82) and a full-load lane 3.63 mW (R10 3.68).

Run R8
------

R8 is release 1.3's layout. The idle target is met and the partial-load
target is still missed, by 0.7 point::

    PASS idle power: standard cells 2.29 mW is 6.2% of full load 36.93 mW (limit 15%), routed, build/close/final/lora_delta.final.odb
    FAIL partial power: standard cells 15.03 mW is 40.7% of full load 36.93 mW (limit 40%), routed, build/close/final/lora_delta.final.odb

The breakdown now gives the crossbar's unnamed cells, and the buffers behind
them, a row of their own (``xbar``): a cell without a unit in its name that
carries another unit's data into a lane belongs to the crossbar and its
return buses, unless it feeds only scan inputs. R7 is stated the same way,
from a new ``make eco-measure-power`` (the same totals as before):

.. csv-table:: R7 and R8 by unit, mW
   :header: "unit", "R7 idle", "R7 partial", "R7 workload", "R8 idle", "R8 partial", "R8 workload"
   :widths: 40, 8, 8, 8, 8, 8, 8

   "through bus (``thru``)", "0.04", "5.11", "5.23", "0.04", "5.03", "5.14"
   "lanes 0 and 1 (busy in ``partial``)", "0.07", "6.82", "6.55", "0.06", "6.81", "6.54"
   "lanes 2 to 7", "0.22", "0.25", "20.68", "0.20", "0.22", "20.64"
   "top level, the free-running clock trunk", "1.69", "1.69", "1.69", "1.68", "1.70", "1.70"
   "crossbar and return buses (``xbar``)", "0.03", "0.40", "1.10", "0.03", "0.40", "1.11"
   "arbiter", "0.08", "0.53", "0.98", "0.08", "0.55", "1.00"
   "scheduler, feeder, activation buffer, collector, banks", "0.16", "0.27", "0.73", "0.16", "0.26", "0.72"
   "crossing, ring, slots, resets", "0.03", "0.03", "0.04", "0.03", "0.03", "0.04"

Lanes 2 to 7 now draw 0.02 to 0.03 mW more in ``partial`` than in ``idle``
(R7 0.25 against 0.22 mW, R8 0.22 against 0.20 mW), where the old breakdown
showed 0.36 mW for R6: the rest was the crossbar's. The fixed part is 7.27 mW (idle 2.29 and the bus's traffic
4.98), a decode lane 3.88 mW with its share of the common units and a
full-load lane 3.69 mW, so 40% needs the fixed part lower by another
0.43 mW: (15.03 - x) / (36.93 - x) <= 0.40 gives x >= 0.43 mW. With the
SRAM estimate included, partial load is 39.8% of full load (an estimate).

Run R7
------

R7 is the ECO's layout. The idle target is met and the partial-load
target is still missed, by 0.9 point:

    PASS idle power: standard cells 2.31 mW is 6.2% of full load 37.03 mW (limit 15%), routed, build/eco/lora_delta.final.odb
    FAIL partial power: standard cells 15.13 mW is 40.9% of full load 37.03 mW (limit 40%), routed, build/eco/lora_delta.final.odb

The through bus fell from 5.33 to 5.11 mW in ``partial`` and from 5.46 to
5.23 mW in ``workload``, and the fixed part from 7.59 to 7.38 mW. With the
lane costs unchanged (a decode lane 3.87 mW, a full-load lane 3.69 mW), 40%
needs the fixed part lower by another 0.53 mW:
(15.13 - x) / (37.03 - x) <= 0.40 gives x >= 0.53 mW. What is left of it is
the bus's wire switching (about 2.3 mW), its stage registers, now RVT, and
the free-running trunk (1.69 mW). With the SRAM estimate included, partial
load is 39.9% of full load (an estimate).

Run R6
------

R6 (release 1.1) is X11 with the global-route margin and 10 ps of hold
margin on the routed layout. The idle target is met and the partial-load
target is missed:

    PASS idle power: standard cells 2.32 mW is 6.2% of full load 37.23 mW (limit 15%), routed, build/flow/lora_delta.final.odb
    FAIL partial power: standard cells 15.33 mW is 41.2% of full load 37.23 mW (limit 40%), routed, build/flow/lora_delta.final.odb

.. csv-table:: R6 by unit, mW
   :header: "unit", "idle", "partial", "workload"
   :widths: 40, 10, 10, 10

   "through bus (``thru``)", "0.06", "5.33", "5.46"
   "lanes 0 and 1 (busy in ``partial``)", "0.07", "6.86", "6.68"
   "lanes 2 to 7", "0.24", "0.60", "21.66"
   "top level, the free-running clock trunk", "1.68", "1.69", "1.69"
   "arbiter", "0.08", "0.53", "0.98"
   "scheduler, feeder, activation buffer, collector, banks", "0.16", "0.27", "0.73"
   "crossing, ring, slots, resets", "0.03", "0.03", "0.04"

The fixed part is 7.59 mW (idle 2.32 and the bus's traffic 5.27), against
8.07 in R5. A decode lane costs 3.87 mW with its share of the common units
and a full-load lane 3.69 mW, so 40% needs a fixed part under about 6.8 mW,
0.8 mW below R6's.
What is left of it is the bus's wires (about 2.3 mW), its 2,048 stage
registers (1.54 mW, clocked in the 25% of cycles that carry data), its port
buffers, inverters, repeaters and slice clocks (about 1.5 mW), and the trunk (1.69 mW,
155 cells), which must reach the gates of every unit. With the SRAM estimate
included, partial load is 40.2% of full load (an estimate).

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

The row ``lora_delta_measure_power`` in ``signoff/pending`` lets the script
report one miss as open and exit 0: the partial-load share, up to the share
that the row gives. Any other miss, a share above the row's, a row without a
share, a failed run or a missing report exits 1 (``make power-check-bad``).
