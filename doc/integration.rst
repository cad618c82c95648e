Integrating the LoRA delta unit
===============================

The LoRA delta unit (top module ``lora_delta``) adds a low-rank adapter's
correction to the activations of one matrix-engine cluster. It is a flat
ASAP7 hard macro that runs ``clk`` at 1.2 GHz at SS, 0.63 V and 100 °C, and you
place it 32 times in the accelerator, one beside each cluster. The activation
and delta streams face the matrix engine on the north edge. The factor feeder,
the register ring, the clocks, the resets and scan leave on the south edge. The
neighbouring engine's 1,024-bit result bus crosses the unit from west to east
through two pipeline stages. The specification describes how the unit works,
and the interface document gives the behaviour at every port.

The figures below come from run R4 (commit f53f4c5), the first layout of the
frozen RTL, and every table names its run. "R4 sign-off" is the report of the
whole sign-off run on that layout, and "R4 power" is its power measurement (the
run record Power of the routed layout). "R4 layout" is a query on its routed
database with the extracted parasitics and the block's own SDC, made one
corner at a time, whose timing agrees with the sign-off figures to within
2 ps. The unit is not signed off yet, because partial-load power misses its target (see
Open items and estimates).

Outline and placement
---------------------

.. csv-table:: Outline
   :header: "item", "value", "run"
   :widths: 28, 52, 20

   "die", "284.58 x 177.93 um (1.599:1), 50,635 um²", "R4 sign-off"
   "core", "280.26 x 175.23 um, 649 rows of 0.27 um by 5,190 sites of 0.054 um", "R4 sign-off"
   "core margins", "2.16 um west and east, 1.35 um north and south", "R4 layout"
   "SRAM macros", "4 of 256x128 and 16 of 256x64, in one band along the south half", "R4 layout"
   "standard cells", "96,761 after routing, taps and fill not counted", "R4 sign-off"
   "signal layers", "M2 to M7", "R4 sign-off"
   "supply layers", "M1 and M2 rails, M5 straps, M8 and M9 mesh", "R4 layout"

The outline is frozen with the RTL, and the flow stops if its sizing gives
another. The specification, section Outline, derives it from the measured
cell area at 62 % starting utilisation and 1.6:1.

Place every instance in R0, with its north edge towards the matrix engine. The
block was laid out and signed off in that orientation, with the through bus
entering on the west edge and leaving on the east edge. Units that abut in a
row must share one orientation, because the through-bus pin heights are
measured from the south edge. MY would put the bus input on the east edge, and
MX would put the activation and delta pins on the south edge.

The block uses every layer from M1 to M9 over its whole area. Route no chip
wiring across it. Neighbouring units connect through the bus by abutment.

Pins
----

All 3,429 signal pins sit on the die edge. The north and south pins are
0.024 x 0.084 um shapes on M5, and the west and east pins are 0.070 x 0.032 um
shapes on M6. Positions run from the south-west corner.

.. csv-table:: Pin sides, run R4 layout
   :header: "edge", "layer", "pins", "position along the edge (um)", "signals"
   :widths: 16, 8, 8, 22, 46

   "west", "M6", "1,025", "y 4.368 to 173.520", "``thru_in_valid``, ``thru_in_data``"
   "east", "M6", "1,025", "y 4.368 to 173.520, as the west edge", "``thru_out_valid``, ``thru_out_data``"
   "north, west half", "M5", "529", "x 3.708 to 142.236", "``act_*``"
   "north, east half", "M5", "271", "x 142.476 to 281.436", "``delta_*``"
   "south, under the bank pairs", "M5", "524", "x 101.004 to 266.508", "``feed_*``"
   "south, west end", "M5", "55", "x 18.492 to 98.988", "``clk``, ``ring_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``"

The supply pins are the M9 straps of the grid (see Power). The LEF gives
every pin's exact position.

Through bus
-----------

The through bus carries the neighbouring engine's result across the unit. Stage
1 stands in a 6 um strip along the west edge and stage 2 in a strip along the
east edge, and the wires between them run straight across on M6.
``thru_out_valid`` equals ``thru_in_valid`` two ``clk`` cycles earlier, in every
cycle, and ``thru_out_data`` equals ``thru_in_data`` two cycles earlier whenever
that valid was high. The data stages are enabled only by the bus's own valid and
have no reset. The latency therefore stays exactly two cycles through either
reset of the unit, and a row of units adds two cycles per unit. The neighbour
relies on this latency, and no stage may be added to it.

Bit i of ``thru_out`` leaves the east edge at exactly the height at which bit i
of ``thru_in`` enters the west edge, which holds for all 1,025 pairs of the R4
layout. Abutted units therefore connect pin to pin with no wire. The heights
rise with the bit index, and every pin is centred on an M6 track (offset
0.016 um, pitch 0.064 um). Neighbouring pins are 0.064 or 0.128 um apart, with
a gap of about 2.1 um at each horizontal M8 supply strap. The engine at the west
end of a row must present its bus at these heights on M6, or be routed to them.

.. csv-table:: Through-bus pin heights above the south edge, run R4 layout
   :header: "bit", "height (um)"
   :widths: 50, 50

   "``thru_in_valid``, ``thru_out_valid``", "4.368"
   "data bit 0", "4.496"
   "data bit 255", "45.200"
   "data bit 256", "45.264"
   "data bit 511", "87.952"
   "data bit 512", "88.080"
   "data bit 767", "130.704"
   "data bit 768", "130.832"
   "data bit 1023", "173.520"

Each unit budgets 417 ps of the 833 ps cycle to each side of the bus, counted
from its own mean register clock arrival, and keeps its own clock uncertainty.
Across an abutment the west unit's output margin and the east unit's input
margin add up. The east unit's mean clock arrival may therefore lag the west
unit's by at most the hold sum at FF, and lead it by at most the setup sum at SS.

.. csv-table:: Through-bus margins across an abutment, run R4 layout
   :header: "check", "west unit, ``thru_out``", "east unit, ``thru_in``", "sum"
   :widths: 25, 25, 25, 25

   "setup at SS", "+164.3 ps", "+93.5 ps", "257.8 ps"
   "hold at FF", "+39.3 ps", "+9.6 ps", "48.9 ps"

Clocks
------

.. csv-table:: Clock inputs, run R4 layout
   :header: "clock", "entry pin", "functional mode", "shift mode", "tree"
   :widths: 12, 26, 22, 14, 26

   "``clk``", "south edge, M5, x 18.492 um", "1.2 GHz (833 ps)", "100 MHz", "1,649 buffers from the core centre"
   "``ring_clk``", "south edge, M5, x 20.604 um", "200 MHz, asynchronous to ``clk``", "100 MHz", "42 buffers in the south-west corner"

Both clocks carry 25 ps setup and 8 ps hold uncertainty. The insertion delays
below run from the clock pin, driven by a BUFx2 as the SDC assumes, to the
register clock pins, taken midway between the early and late arrival with the
5 % derates. The spread is the maximum less the minimum over the registers. The
SRAM clock pins sit on an early branch of the tree, which gives the bank read
path more time inside the unit. The lead in the table is the registers' mean
arrival less the arrival at an SRAM clock pin.

.. csv-table:: Insertion delay of ``clk``, run R4 layout
   :header: "corner", "registers, min / mean / max (ps)", "spread (ps)", "SRAM clock pins, min / mean / max (ps)", "SRAM lead, mean and range (ps)"
   :widths: 18, 24, 12, 24, 22

   "SS, 0.63 V, 100 °C", "319.9 / 331.3 / 355.8", "35.9", "271.2 / 277.6 / 290.3", "53.7 (41.0 to 60.1)"
   "TT, 0.7 V, 25 °C", "252.1 / 259.9 / 281.6", "29.5", "213.8 / 218.2 / 227.0", "41.7 (32.9 to 46.1)"
   "FF, 0.77 V, 0 °C", "213.8 / 222.1 / 241.6", "27.8", "182.4 / 186.4 / 193.1", "35.7 (29.0 to 39.7)"

The register figures cover 23,238 flops and the SRAM figures the 20 macros. The
sign-off run gives mean arrivals of 331.7, 260.9 and 223.5 ps at SS, TT and
FF, and holds every one of the 3,416 port registers within 16.7 ps of the mean
at SS (at most 41.7 ps).

``ring_clk`` is asynchronous to ``clk``, with no frequency or phase relation
required. Its 205 flops run the ring framing and the master copy of the slot
table, and two handshakes with two-flop synchronisers carry the table to the
core and the status back. Keep ``ring_clk`` running whenever the core leaves
reset, because ``act_tready`` stays low until the table has crossed.

.. csv-table:: Insertion delay of ``ring_clk``, run R4 layout
   :header: "corner", "registers, min / mean / max (ps)", "spread (ps)"
   :widths: 40, 40, 20

   "SS", "139.0 / 142.4 / 145.7", "6.7"
   "TT", "109.5 / 111.8 / 114.1", "4.6"
   "FF", "93.6 / 95.4 / 97.3", "3.7"

Port timing
-----------

Every port budget is counted from the mean clock arrival at the unit's
registers, which lies one insertion delay after the ``clk`` pin. Balance the
chip's clock tree so that this mean lines up with the clock at the registers
on the other side of each interface. Every input was driven by a BUFx2 and
every output loaded with 5 fF. Keep the chip's drivers and loads near these,
or time the ports with the Liberty views. The table gives the unit's own
margin at each interface, the worst setup at SS and the worst hold at FF, with
a minimum delay of zero outside the unit.

.. csv-table:: Port margins, run R4 layout
   :header: "ports", "budget outside the unit", "setup slack at SS", "hold slack at FF"
   :widths: 34, 22, 22, 22

   "``act_*`` inputs", "333 ps", "+138.1 ps", "+13.6 ps"
   "``act_tready``", "333 ps", "+196.4 ps", "+90.5 ps"
   "``delta_tready``", "333 ps", "+93.2 ps", "+41.7 ps"
   "``delta_*`` outputs", "333 ps", "+161.7 ps", "+48.2 ps"
   "``feed_*`` inputs", "458 ps", "+56.1 ps", "+23.7 ps"
   "``feed_tready``", "458 ps", "+147.5 ps", "+75.1 ps"
   "``thru_in_*``", "417 ps", "+93.5 ps", "+9.6 ps"
   "``thru_out_*``", "417 ps", "+164.3 ps", "+39.3 ps"
   "``ring_in_*``", "2.25 ns on ``ring_clk``", "+2,081.0 ps", "+7.5 ps"
   "``ring_out_*``", "2.25 ns on ``ring_clk``", "+2,466.4 ps", "+66.1 ps"

The ring passes from unit to unit through the chip's wiring. The hold margins
of ``ring_out`` and ``ring_in`` (73.6 ps together at FF) bound the ``ring_clk``
skew between two consecutive units on the ring.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each passes
through a two-flop synchroniser in its own domain and is then used as a
synchronous reset. You can assert either at any time, and both clocks must
run during a reset. The SDC bounds the wire from each reset pin to its synchroniser
at 833 ps and checks no hold on it.

.. csv-table:: Resets, from the specification and the interface document, sections Resets
   :header: "reset", "clock", "minimum length", "takes hold at the ports within"
   :widths: 20, 20, 30, 30

   "``rst_n``", "``clk``", "16 ``clk`` cycles", "6 rising edges of ``clk``"
   "``ring_rst_n``", "``ring_clk``", "8 ``ring_clk`` cycles", "5 rising edges of ``ring_clk``"

Either reset may be released first. After a core reset, ``feed_tready`` rises
in the first cycle after the reset ends, and ``act_tready`` rises once the core
copy of the slot table is loaded, within 32 ``ring_clk`` cycles after both
resets have ended. Neither reset touches the through bus. The interface
document, section Resets, gives what each reset does at every port.

Power
-----

Grid
~~~~

The grid has rails on M1 and M2 along the rows, vertical M5 straps, and a mesh
of horizontal M8 and vertical M9 straps. M6 and M7 carry only via stacks. The
M9 straps are the supply pins, and the accelerator's grid must connect to every
one of them.

.. csv-table:: Supply grid, run R4 layout
   :header: "layer", "width (um)", "pitch per net (um)", "position"
   :widths: 14, 14, 18, 54

   "M9, VSS pins", "1.6", "10.8", "26 straps centred at x = 4.16 + 10.8k um, y 1.341 to 176.950 um"
   "M9, VDD pins", "1.6", "10.8", "26 straps centred at x = 9.56 + 10.8k um, y 1.341 to 176.589 um"
   "M8 mesh", "1.6", "10.8", "horizontal, VDD and VSS 5.4 um apart"
   "M5 straps", "0.12", "5.4 (2.88 over the SRAMs)", "vertical"
   "M1, M2 rails", "0.018", "0.54 (two rows)", "along the row boundaries"

The strap pattern repeats with the die width, which is not a multiple of
10.8 um. Across an abutment the last VDD strap of one unit and the first VSS
strap of the next lie 9.18 um apart, and two VDD straps 14.58 um apart. The
chip's grid must take each unit's straps where they are.

Supply current
~~~~~~~~~~~~~~

The supply current of each power run is its power at 0.7 V, standard cells and
the SRAM estimate together. The IR-drop analysis uses a heavier load, the
sign-off run's power for full load, in which every SRAM draws the specification's
full-rate figure (3 mW for a 256x64 and 5 mW for a 256x128 macro) on top of the
power of its own view.

.. csv-table:: Supply current at TT, 0.7 V
   :header: "case", "standard cells (mW)", "SRAM estimate (mW)", "total (mW)", "current (mA)", "run"
   :widths: 28, 14, 14, 14, 14, 16

   "idle", "3.23", "0.00", "3.23", "4.6", "R4 power"
   "partial load", "17.02", "1.94", "18.96", "27.1", "R4 power"
   "full load (workload)", "38.27", "5.74", "44.01", "62.9", "R4 power"
   "IR-drop load, SRAMs at full rate", "35.8", "76.7", "112.6", "160.8", "R4 sign-off"

IR drop
~~~~~~~

The specification limits the static drop to 3 % of the supply on each rail.
The drops in the unit and in the accelerator's grid add, and what the unit
leaves of the 3 % is the share for the accelerator's grid, from its bumps to
these pins. The drop at this level was found at TT with the IR-drop load above
and every M9 pin held at the ideal supply over its whole length.

.. csv-table:: Static IR drop, 3 % of 0.7 V is 21.0 mV
   :header: "rail", "drop at this level", "left for the chip's grid", "worst point (um)", "run"
   :widths: 12, 24, 24, 24, 16

   "VDD", "6.94 mV (0.99 %)", "14.06 mV (2.01 %)", "160.65, 46.44", "R4 sign-off"
   "VSS", "8.32 mV (1.19 %)", "12.68 mV (1.81 %)", "160.76, 51.57", "R4 sign-off"

Both worst points lie in a channel in the middle of the SRAM band. The drop rests on the
SRAM power estimate and is an estimate too.

Power figures
~~~~~~~~~~~~~

The power runs use the routed database with the extracted parasitics, the TT
libraries, and activity from three testbench runs on the final netlist:

* ``idle``, the clock running, the slot table loaded and no valid input,
* ``partial``, a decode stream that keeps exactly two of the eight lanes busy,
* ``workload``, full load with mixed prefill and decode.

The simulation has no cell delays, and glitch power is therefore left out. The
activity is annotated on every pin. The through bus carries the same traffic in
``partial`` and ``workload`` (25 % of cycles valid, random data) and none in
``idle``. The SRAM figures scale the full-rate figures by each macro's access
rate and are estimates. The targets are on standard-cell power.

.. csv-table:: Power at TT, 0.7 V, 25 °C
   :header: "case", "standard cells (mW)", "of which clock network (mW)", "share of full load", "target", "run"
   :widths: 16, 16, 18, 16, 18, 16

   "idle", "3.23", "2.43", "8.4 %", "at most 15 %, met", "R4 power"
   "partial load", "17.02", "5.25", "44.5 %", "at most 40 %, missed", "R4 power"
   "full load", "38.27", "11.80", "100 %", "reference", "R4 power"

Scan
----

The unit has full scan with a synchronous reset, in 16 chains. Chain c runs
from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 hold the ``clk`` flops,
balanced within one flop, and chain 15 holds the ``ring_clk`` flops, so no
chain crosses a clock domain. ASAP7's scan flop has only an inverted output,
and a chain of odd length returns its input inverted.

.. csv-table:: Scan chains, run R4 layout
   :header: "chains", "clock", "flops each", "output"
   :widths: 40, 20, 20, 20

   "0 to 3, 5 to 8, 10 to 13", "``clk``", "1,549", "inverted"
   "4, 9, 14", "``clk``", "1,550", "true"
   "15", "``ring_clk``", "205", "inverted"

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. The clock
gates take ``scan_en`` as their test enable, which holds them open. Loading the
longest chain takes 1,550 shifts, 15.5 us. The shift constraints give each side
of a chain end 4 ns of the 10 ns period, which leaves 2 ns for the wire where
two blocks' chains join directly. In functional mode the chain
ends carry 417 ps on ``clk`` (chains 0 to 14) and 2.25 ns on ``ring_clk``
(chain 15).

Each mode holds ``scan_en`` constant, and the mode constraints therefore do
not time its changes. The layout times it as a one-cycle path of ``clk`` at 833 ps, changing
at the registers' mean clock arrival. Its buffer tree takes 499 ps at SS from
the pin to the farthest clock gate. If you switch ``scan_en`` with
``clk`` running, launch it from a ``clk`` register and keep its arrival at the
pin within the slacks below.

.. csv-table:: ``scan_en`` timing, run R4 layout
   :header: "check", "slack", "worst endpoint"
   :widths: 30, 20, 50

   "setup at SS", "+142.1 ps", "a through-bus stage 2 clock gate"
   "hold at SS", "+47.9 ps", "a through-bus stage 1 flop"
   "hold at FF", "+17.3 ps", "a through-bus stage 1 flop"

A shift simulation on the final netlist of R4 passes all 16 chains (the run
record Scan shift simulation). Capture is not simulated.

Timing model and views
----------------------

``make handoff`` builds the hand-off views of the routed layout into
``build/handoff``. The Liberty, LEF and SDC files are also kept in the
repository under ``handoff/``, where you can take them without running the
flow. The views are being written now, and this section describes what they
will contain.

.. csv-table:: Hand-off views (planned)
   :header: "view", "contents"
   :widths: 25, 75

   "Liberty, one for each of SS, TT and FF", "Port arcs against ``clk`` and ``ring_clk``: setup and hold at every synchronous input, clock to output at every output, and the capacitance of every pin. Internal paths are left out."
   "LEF", "The outline, every signal pin on its edge and layer as in section Pins, the M9 supply pins, and the block's layers as obstructions"
   "SDC, ``func`` and ``shift``", "The unit's constraints for each mode, as signed off"
   "netlist", "The final netlist of the routed layout"
   "SPEF", "The extracted parasitics of the routed layout"
   "GDS", "The routed layout with its cells. The SRAMs are the kit's abstract views and have no geometry."

The Liberty corners are those of sign-off: SS at 0.63 V and 100 °C, TT at
0.7 V and 25 °C, FF at 0.77 V and 0 °C. One set of RC rules serves the slow and
the fast corner. The clock-to-output and setup arcs include the insertion delay
of section Clocks, and you time the ports from the ``clk`` and ``ring_clk`` pins.
The internal paths are signed off inside the unit (setup +54.2 ps at SS, hold
+2.2 ps at FF, R4 sign-off).

The SRAM views of the kit are typical only, and every figure that rests on
them is an estimate: SRAM timing inside the unit (derated by 10 % rather than
5 %), SRAM power and the IR drop. The GDS holds no SRAM geometry, because the
SRAMs are the kit's abstract fakeram views. A chip-level merge needs SRAM
layouts with the same outline and pins.

Open items and estimates
------------------------

Work on the unit goes on. The table lists every open item and every figure
that is an estimate. When an item changes, update its row here and the figures
it moves in the tables above, each of which names its run.

.. csv-table:: Open items and estimates
   :header: "item", "state", "figure", "run"
   :widths: 30, 22, 32, 16

   "partial-load power", "open, target missed", "44.5 % of full load (at most 40 %)", "R4 power"
   "sign-off", "not signed off while partial-load power is open", "SIGNOFF PASS, 28 checks pass and 6 do not apply", "R4 sign-off"
   "hand-off views", "being written", "not built yet", "not run"
   "SRAM timing", "estimate, typical-only views", "derated by 10 %", "R4 sign-off"
   "SRAM power", "estimate, full-rate figures scaled by access rate", "5.74 mW at full load", "R4 power"
   "IR drop", "estimate, SRAMs at the full-rate figures", "0.99 % VDD, 1.19 % VSS", "R4 sign-off"
   "GDS", "SRAMs are abstract views", "no SRAM geometry", "R4"
   "glitch power", "left out, zero-delay activity", "not measured", "R4 power"
   "scan capture", "not simulated, shift passes", "16 of 16 chains shift", "R4"
   "figures in this document", "to be updated from the final layout", "run R4, commit f53f4c5", "R4"

Partial load misses because of what it shares with full load. The through bus
carries the neighbour's traffic in both runs and draws about 4 mW in each, and
with the clock tree above the gates it leaves too little room for two busy
lanes. No change inside the unit has been found that meets the share while the
through bus is busy. The run record Power of the routed layout, section Run R4,
gives the breakdown.
