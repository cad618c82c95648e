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

The figures below come from run R13 (commit 37802fc), the layout of release
1.7, from run R12 (commit 69aca41), the layout of release 1.6, from run R11
(commit 3919e62), the layout of release 1.5, and from run R6 (commit
a78775e), the layout of release 1.1, and every table names its run. R13 is
R12 with flavour swaps of 51 cells after the closing stage, which move no
cell and change no wire. R12 is laid out on the RTL of release 1.6 from synthesis on: the base flow's
floorplan, pins and placement, the scan chains restitched by clock gate, 1,240
spare cells (section Spare cells and metal ECOs), and a new clock tree, routing
and repair. The placement starts every port register of ``act``, ``delta`` and
``thru`` at its pins and leaves the feeder's registers to the placer. The
closing stage closes hold and the through bus's cells on sign-off's
parasitics, and the swap stage then gives the through bus's stage-1 clock
buffers the slower flavour and the feeder's tightest input delay cells the
faster one. Sign-off holds the outline, pins and pin order to release 1.3's
routed layout of this RTL, taken before that flow's closing stage. They are
those of releases 1.2 to 1.6, and the abstract is the same file. The tables of
outline, pins and the supply grid keep R6's figures. "R13 power" is the power
measurement on R13 (``make spare-measure-power``). "R13 layout" is a query on
R13's routed database with sign-off's parasitics and the block's own SDC, made
one corner at a time (``make spare-figures`` and
``make spare-port-registers``), and "R12 layout" and "R11 layout" the same
query on R12 and R11. "R13 sign-off" is the whole sign-off run on R13. "R6
layout" is the same kind of query on R6 with the flow's extraction.

The unit now holds cells of three threshold-voltage flavours (LVT, SLVT and
RVT). The GDS carries the RVT implant layers of the kit's RVT cells, and the
abstract blocks those layers over the whole die as it does M1 to M9.
The unit is not signed off yet, because partial-load power misses its target
and the feeder's port registers are not at their pins (see Open items and
estimates).

Outline and placement
---------------------

.. csv-table:: Outline
   :header: "item", "value", "run"
   :widths: 28, 52, 20

   "die", "284.58 x 177.93 um (1.599:1), 50,635 um²", "R6 sign-off"
   "core", "280.26 x 175.23 um, 649 rows of 0.27 um by 5,190 sites of 0.054 um", "R6 sign-off"
   "core margins", "2.16 um west and east, 1.35 um north and south", "R6 layout"
   "SRAM macros", "4 of 256x128 and 16 of 256x64, in one band along the south half", "R6 layout"
   "standard cells", "90,064 after routing, 1,240 of them spares (5,995 delay cells), taps and fill not counted", "R13 layout"
   "signal layers", "M2 to M7", "R6 layout"
   "supply layers", "M1 and M2 rails, M5 straps, M8 and M9 mesh", "R6 layout"

The outline is frozen with the RTL. The specification, section Outline,
derives it from the measured cell area at 62 % starting utilisation and 1.6:1.
The floorplan takes the frozen outline as it is and checks the starting
utilisation that it gives (61.9 % in runs R5 and R6).

Place every instance in R0, with its north edge towards the matrix engine. The
block was laid out and timed in that orientation, with the through bus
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

.. csv-table:: Pin sides, run R6 layout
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
of ``thru_in`` enters the west edge, which holds for all 1,025 pairs of the R6
layout. Abutted units therefore connect pin to pin with no wire. The heights
rise with the bit index, and every pin is centred on an M6 track (offset
0.016 um, pitch 0.064 um). Neighbouring pins are 0.064 or 0.128 um apart, with
a gap of about 2.1 um at each horizontal M8 supply strap. The engine at the west
end of a row must present its bus at these heights on M6, or be routed to them.

.. csv-table:: Through-bus pin heights above the south edge, run R6 layout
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
The sums are the same under the hand-off SDC, although its split between the
two sides differs (see Timing model and views).

.. csv-table:: Through-bus margins across an abutment, run R13 layout
   :header: "check", "west unit, ``thru_out``", "east unit, ``thru_in``", "sum"
   :widths: 25, 25, 25, 25

   "setup at SS", "+172.6 ps", "+66.9 ps", "239.5 ps"
   "hold at FF", "+24.2 ps", "+18.4 ps", "42.6 ps"

Between two units of release 1.7, keep the east unit's mean clock arrival
within 42 ps after and 239 ps before the west unit's. These sums are at
least those of release 1.5 (50.2 and 34.5 ps in R11), release 1.4 (98.8 and
34.6 ps in R10) and release 1.3 (102.7 and 41.5 ps in R8). A row of release
1.7 units therefore works under any skew that a chip built with release 1.3,
1.4 or 1.5 allows, so release 1.7 drops into such a chip when it replaces
every unit of a row and the chip's tree is balanced to its own insertion delay
(section Clocks). Release 1.6 allowed more (242.1 and 46.3 ps in R12), because
its through-bus inputs were clocked earlier: a chip that lets an east unit lag
its west neighbour by more than 42 ps under release 1.6 needs that skew
brought within 42 ps for release 1.7.

Where units of different releases abut, add the west unit's ``thru_out``
margins to the east unit's ``thru_in`` margins: R12 (release 1.6) has +173.4
and +23.6 ps at ``thru_out`` and +68.7 and +22.7 ps at ``thru_in``, R11 (release 1.5) has +19.0
and +27.1 ps at ``thru_out`` and +31.2 and +7.4 ps at ``thru_in``, R10
(release 1.4) +34.0 and +21.0 ps and +64.8 and +13.6 ps, R8 (release 1.3)
+34.9 and +28.4 ps and +67.8 and +13.1 ps, R7 (release 1.2) +39.1 and
+29.9 ps and +64.3 and +9.2 ps (setup at SS, then hold at FF). A mixed row
does not always keep the older release's window. A release 1.7 unit west of a
release 1.5 unit leaves a hold sum of 31.6 ps (34.5 ps between two release
1.5 units), west of a release 1.3 unit 37.3 ps (41.5 ps), and west of a
release 1.2 unit 33.4 ps (39.1 ps); a release 1.3 unit west of a release 1.7
unit leaves a setup sum of 101.8 ps (102.7 ps); and release 1.6 beside
release 1.7 leaves a hold sum of 42.0 ps with the release 1.6 unit west (46.3
ps between two release 1.6 units). Check the skew at each such abutment.
Every other pairing of release 1.7 with releases 1.3 to 1.6 keeps at least
the older release's own sums.

Clocks
------

.. csv-table:: Clock inputs, runs R6 and R13 layouts
   :header: "clock", "entry pin", "functional mode", "shift mode", "tree"
   :widths: 12, 26, 22, 14, 26

   "``clk``", "south edge, M5, x 18.492 um", "1.2 GHz (833 ps)", "100 MHz", "1,471 buffers from the core centre"
   "``ring_clk``", "south edge, M5, x 20.604 um", "200 MHz, asynchronous to ``clk``", "100 MHz", "67 buffers beside the ring logic in the west half"

Both clocks carry 25 ps setup and 8 ps hold uncertainty. The insertion delays
below run from the clock pin, driven by a BUFx2 as the SDC assumes, to the
register clock pins, taken midway between the early and late arrival with the
5 % derates, on sign-off's parasitics. The spread is the maximum less the minimum over the registers. The
SRAM clock pins sit on an early branch of the tree, which gives the bank read
path more time inside the unit. The lead in the table is the registers' mean
arrival less the arrival at an SRAM clock pin.

.. csv-table:: Insertion delay of ``clk``, run R13 layout
   :header: "corner", "registers, min / mean / max (ps)", "spread (ps)", "SRAM clock pins, min / mean / max (ps)", "SRAM lead, mean and range (ps)"
   :widths: 18, 24, 12, 24, 22

   "SS, 0.63 V, 100 °C", "285.9 / 308.5 / 420.4", "134.5", "243.1 / 258.3 / 272.6", "50.2 (35.9 to 65.4)"
   "TT, 0.7 V, 25 °C", "222.7 / 244.7 / 349.8", "127.1", "188.7 / 205.6 / 218.7", "39.1 (26.0 to 56.0)"
   "FF, 0.77 V, 0 °C", "188.9 / 211.3 / 312.0", "123.1", "159.5 / 177.8 / 190.3", "33.5 (21.0 to 51.8)"

The register figures cover the 23,213 functional flops and the SRAM figures
the 20 macros. The 148 spare flops, whose clock pins are on tie cells, are
left out. The spread is large because of about 80 write-holding registers of
the feeder (``feed.hold[12]`` and ``feed.hold[6]``), which arrive up to
420 ps at SS against the mean of 308.5 ps. Every other register lies between
286 and 350 ps at SS. These registers are internal, and sign-off's timing of
them passes. R13's mean insertion is 0.5 ps longer at SS than R12's (308.0 ps)
and 21.8 ps shorter than R11's (330.3 ps), so a chip that mixes releases
balances its tree to each unit's own figure.

The through bus's 1,025 stage 1 registers are clocked ahead of the mean on
purpose, which gives their inputs' hold check that time in place of delay
cells. They arrive 15.3 to 22.6 ps ahead of the mean at SS, 11.3 to 22.0 ps
at TT and 9.1 to 22.3 ps at FF (R12: up to 34.6 ps at SS), inside the
specification's 30 ps window. Every port register of ``clk`` is within
25.4 ps of the mean at every corner, the latest being the feeder's. The
registers of ``act``, ``delta`` and ``thru`` lie within 10.4 um of their
pins. The feeder's registers lie up to 53.2 um from theirs, over the 20 um
that ``make spare-port-registers`` allows, because the feeder's pins lie
under the bank macros; this miss is pending (see Open items and estimates).

``ring_clk`` is asynchronous to ``clk``, with no frequency or phase relation
required. Its 205 flops run the ring framing and the master copy of the slot
table, and two handshakes with two-flop synchronisers carry the table to the
core and the status back, each within the crossing bound of 32 ``ring_clk``
cycles plus 16 ``clk`` cycles (the interface document, section Registers). Keep
``ring_clk`` running whenever the core leaves reset, because ``act_tready`` stays
low until the table has crossed. ``ring_clk`` can stop outside a reset once the
crossing bound has passed since the last ring write. The status registers then
keep their last snapshot.

.. csv-table:: Insertion delay of ``ring_clk``, run R13 layout
   :header: "corner", "registers, min / mean / max (ps)", "spread (ps)"
   :widths: 40, 40, 20

   "SS", "150.9 / 153.4 / 155.1", "4.2"
   "TT", "118.8 / 121.0 / 122.5", "3.7"
   "FF", "101.7 / 103.9 / 105.7", "4.0"

Port timing
-----------

Every port budget is counted from the mean clock arrival at the unit's
registers, which lies one insertion delay after the ``clk`` pin. Balance the
chip's clock tree so that this mean lines up with the clock at the registers
on the other side of each interface. Every input was driven by a BUFx2 and
every output loaded with 5 fF. Keep the chip's drivers and loads near these,
or time the ports with the Liberty views. The table gives the unit's own
margin at each interface under the block's own SDC, the worst setup at SS and
the worst hold at FF, with a minimum delay of zero outside the unit. Each
figure includes the clock uncertainty (25 ps for setup, 8 ps for hold), the
outputs' too.

.. csv-table:: Port margins, runs R13 and R12 layouts
   :header: "ports", "budget outside the unit", "setup slack at SS, R13 (R12)", "hold slack at FF, R13 (R12)"
   :widths: 28, 20, 26, 26

   "``act_*`` inputs", "333 ps", "+102.0 ps (+103.8)", "+17.2 ps (+16.3)"
   "``act_tready``", "333 ps", "+164.7 ps (+159.4)", "+101.3 ps (+100.7)"
   "``delta_tready``", "333 ps", "+92.8 ps (+94.6)", "+34.9 ps (+33.9)"
   "``delta_*`` outputs", "333 ps", "+141.9 ps (+136.7)", "+14.8 ps (+14.2)"
   "``feed_*`` inputs", "458 ps", "+17.2 ps (+4.3)", "+34.3 ps (+33.3)"
   "``feed_tready``", "458 ps", "+105.7 ps (+100.4)", "+66.1 ps (+65.4)"
   "``thru_in_*``", "417 ps", "+66.9 ps (+68.7)", "+18.4 ps (+22.7)"
   "``thru_out_*``", "417 ps", "+172.6 ps (+173.4)", "+24.2 ps (+23.6)"
   "``ring_in_*``", "2.25 ns on ``ring_clk``", "+2,085.4 ps (+2,085.4)", "+5.7 ps (+5.7)"
   "``ring_out_*``", "2.25 ns on ``ring_clk``", "+2,461.1 ps (+2,461.1)", "+30.0 ps (+30.0)"

The feeder inputs have the least setup margin, because their registers stand
away from their pins (section Clocks) and their paths are padded for hold.
After the closing stage the delay cells of the feeder's tightest input path
take the faster flavour, so on the flow's own extraction, from which the timing
models are written, the worst feeder input keeps +15.1 ps of setup at SS
(R12: -0.4 ps).

The inputs' hold margins are small on purpose. The closing stage pads an input
path only until it meets hold by 4 ps on sign-off's parasitics, with zero delay
outside the unit from the mean arrival, so an input's minimum budget of zero
is all that the unit asks. Do not let a chip path into ``act_*``, ``feed_*`` or ``thru_in_*``
arrive before the mean clock arrival at the unit's registers.

The ring passes from unit to unit through the chip's wiring. The hold margins
of ``ring_out`` and ``ring_in`` (35.7 ps together at FF in R13) bound the
``ring_clk`` skew between two consecutive units on the ring.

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
   "``ring_rst_n``", "``ring_clk``", "8 ``ring_clk`` cycles and 6 ``clk`` cycles", "5 rising edges of ``ring_clk``"

Either reset may be released first. After a core reset, ``feed_tready`` rises
within 4 rising edges of ``clk`` after ``rst_n`` rises, and ``act_tready`` rises
once the core copy of the slot table is loaded, within the crossing bound after
both resets have ended. Neither reset touches the through bus. The interface
document, section Resets, gives what each reset does at every port.

Power
-----

Grid
~~~~

The grid has rails on M1 and M2 along the rows, vertical M5 straps, and a mesh
of horizontal M8 and vertical M9 straps. M6 and M7 carry only via stacks. The
M9 straps are the supply pins, and the accelerator's grid must connect to every
one of them.

.. csv-table:: Supply grid, run R6 layout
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

   "idle", "2.02", "0.00", "2.02", "2.9", "R13 power"
   "partial load", "14.52", "1.94", "16.46", "23.5", "R13 power"
   "full load (workload)", "35.64", "5.74", "41.38", "59.1", "R13 power"
   "IR-drop load, SRAMs at full rate", "33.2", "76.7", "109.9", "156.9", "R13 sign-off"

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

   "VDD", "7.23 mV (1.03 %)", "13.77 mV (1.97 %)", "160.76, 36.18", "R13 sign-off"
   "VSS", "7.05 mV (1.01 %)", "13.95 mV (1.99 %)", "160.76, 36.45", "R13 sign-off"

Both worst points lie at one clock buffer in a channel of the SRAM band
(R11: 0.77 % and 0.67 %, at clock buffers in and just above the band).
The drop rests on the SRAM power estimate and is an estimate too.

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

   "idle", "2.02", "1.70", "5.7 %", "at most 15 %, met", "R13 power"
   "partial load", "14.52", "4.11", "40.7 %", "at most 40 %, missed", "R13 power"
   "full load", "35.64", "10.30", "100 %", "reference", "R13 power"

Scan
----

The unit has full scan with a synchronous reset, in 16 chains. Chain c runs
from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 hold the ``clk`` flops,
balanced within one flop, and chain 15 holds the ``ring_clk`` flops, so no
chain crosses a clock domain. ASAP7's scan flop has only an inverted output,
and a chain of odd length returns its input inverted.

.. csv-table:: Scan chains, runs R8 and R10 to R13 layouts
   :header: "chains", "clock", "flops each", "output"
   :widths: 40, 20, 20, 20

   "0, 2, 4, 6, 8, 10, 12", "``clk``", "1,547", "inverted"
   "1, 3, 5, 7, 9, 11, 13, 14", "``clk``", "1,548", "true"
   "15", "``ring_clk``", "205", "inverted"

Release 1.3 orders each chain by clock gate: the flops behind one gate follow
one another, ordered by location, and a chain changes gate at 491 of the
23,418 flops in R11, so neighbours share a clock branch and the shift path
needs almost no delay cells (188 in R8). The chain lengths
are those of earlier releases.

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. The clock
gates take ``scan_en`` as their test enable, which holds them open. Loading the
longest chain takes 1,548 shifts, 15.5 us. The shift constraints give each side
of a chain end 4 ns of the 10 ns period, which leaves 2 ns for the wire where
two blocks' chains join directly. In functional mode the chain
ends carry 417 ps on ``clk`` (chains 0 to 14) and 2.25 ns on ``ring_clk``
(chain 15).

Each mode holds ``scan_en`` constant, and the mode constraints therefore do
not time its changes. The layout times it as a one-cycle path of ``clk`` at 833 ps, changing
at the registers' mean clock arrival. Its buffer tree takes 563 ps at SS from
the pin to the slowest scan flop. If you switch ``scan_en`` with
``clk`` running, launch it from a ``clk`` register and keep its arrival at the
pin within the slacks below.

.. csv-table:: ``scan_en`` timing, run R13 layout
   :header: "check", "slack", "worst endpoint"
   :widths: 30, 20, 50

   "setup at SS", "+162.5 ps", "the first stage of the ring reset synchroniser"
   "hold at SS", "+68.4 ps", "a control register of the feeder"
   "hold at FF", "+36.0 ps", "the same feeder register"

R12 under the same query gave +164.4, +69.2 and +35.0 ps, and R11 +199.0,
+69.6 and +45.2 ps. A shift simulation on the final netlist passed all 16
chains in R6, R7, R8, R10, R11, R12 and R13 (the run record Scan shift
simulation for R6 to R8, ``make scan-shift`` on the final netlists of R10 to
R13). Capture is not simulated.

Spare cells and metal ECOs
--------------------------

The unit holds 1,240 spare cells in 78 groups in its base layers, so that you
can fix its logic after tape-out with metal and via masks only.
The specification, section Spare cells, gives the plan, the group size and
the distance bound. Every cell is LVT and carries the suffix
``_ASAP7_75t_L``.

.. csv-table:: Spare kinds
   :header: "kind", "cell", "full group", "gate group", "use in an ECO"
   :widths: 10, 14, 10, 10, 56

   "``inv``", "INVx2", "2", "2", "Inversion, the inverted select leg of an AO22, an AND with a NAND2"
   "``buf``", "BUFx2", "2", "2", "Drive for a weak functional driver of an ECO net"
   "``nand2``", "NAND2x1", "2", "2", "Logic terms"
   "``nor2``", "NOR2x1", "2", "2", "Logic terms, reset of a spare flop's D input"
   "``aoi21``", "AOI21x1", "1", "1", "Enable term, reset of a spare flop's D input"
   "``oai21``", "OAI21x1", "1", "1", "Enable term"
   "``xnor2``", "XNOR2x1", "2", "2", "One bit of an equality compare"
   "``mux``", "AO22x1", "1", "1", "Two-way select (the kit has no two-input multiplexer)"
   "``flop``", "SDFHx1", "2", "0", "Register, scan flop with QN only and no reset pin"
   "``tie``", "TIELOx1", "1", "1", "Holds every input of its group low"

The 74 full groups stand in the eight lanes, the crossbar and arbiter band
above the macros, the scheduler, the feeder, the activation buffer and
collector, the ring logic (two groups, whose flops take ``ring_clk``) and one
group for repair cells of no unit in the south-west corner. The 4 gate groups stand beside the through-bus
strips, because the bus's two-cycle latency admits no added register. A
spare is named ``spare_<region>_<group>_<kind>_<index>`` (for example
``spare_lane3_1_nand2_0``), and the tie cell of each group
(``spare_<region>_<group>_tie_0``) drives the tie net
``spare_<region>_<group>_lo``, which holds every input of the group, the
flops' CLK, D, SE and SI included. The outputs are unconnected, and every
spare and tie net is dont_touch. You find the spares in the netlist and the
layout by these names. The plan puts every logic cell within 89 um of a
spare of each kind that its region needs, and the spare check measures that
distance on the layout.

To use a gate, take its inputs off the tie net onto the functional nets and
wire its output to the loads. An input that you want low can stay on the tie
net. A functional driver must be strong enough for the added wire and pin,
or you take a spare buffer first. To use a flop:

* Connect CLK to the gated leaf clock net (the ICG's GCLK net) of the clock
  gate that serves the registers that the flop works with, which adds one
  load and a short branch to that leaf. A ring flop takes a ``ring_clk``
  leaf.
* Gate D with the unit's synchronised, active-high reset through a spare
  NOR2 or AOI21 (or NAND2 and INV for an AND), because the flop has no reset
  pin and every register of the unit is reset synchronously.
* Join the flop to the chain of its clock gate, which is the default. Cut the
  scan net between two neighbouring flops of that chain behind the same gate,
  wire it through the spare's SI and QN, and join SE to the ``scan_en`` tree.
  The chain grows by one flop and its output polarity flips, so update the
  pattern set and the chain table of section Scan. With one spare flop on a
  chain, chains 0 to 14 are balanced within two flops instead of one. A flop
  left off the chains keeps SI and SE on the tie net and is not covered by
  scan.

The flow routes signals on M2 to M7 and the clock tree on M4 to M7
(``signal_layers`` and ``clock_layers`` of the flow's settings). Route ECO
nets on M2 to M5, as the crossbar and lane logic are routed, and a spare
flop's clock branch on M4 and M5. M6 and M7 carry the through bus and its
jogs and must not be used. M1 holds the cells' pins and the rails and is not
routed, and M8 and M9 carry the supply.

A metal-only ECO changes only metal and via masks, here V1 to V4 and M2 to
M5, since the wires reach the spares' M1 pins through V1. The spares
themselves are in the base layers (the front-end masks, with the cells' own
local interconnect and M1), which stay as they are. The abstract blocks M1
to M9 over the whole die, so make the ECO on the unit's own database and
build new hand-off views from it.

Timing model and views
----------------------

``make handoff`` builds the hand-off views of the routed layout into
``build/handoff``, reads each one back as integration will, and lists them
with their hashes, the run and the commit in ``manifest.json``. The views of
run R13 (release 1.7) are built and pass the read-back. The LEF, Liberty and SDC files are
also kept in the repository under ``handoff/``, where you can take them
without running the flow.

.. csv-table:: Hand-off views, run R13
   :header: "view", "files", "contents"
   :widths: 18, 30, 52

   "GDS", "``lora_delta.gds``", "The routed layout with the standard-cell layouts merged in. The SRAMs are the kit's abstract views and have no geometry."
   "LEF", "``lora_delta.lef``", "The die as the outline, every signal pin as in section Pins, the 26 VDD and 26 VSS straps on M9 as supply pins, and M1 to M9 blocked over the whole die"
   "Liberty", "``lora_delta_ss.lib``, ``_tt.lib``, ``_ff.lib``", "Functional mode with ``scan_en`` at 0: setup and hold at every synchronous input, clock to output at every output, the minimum period of each clock and the capacitance of every pin. Internal paths and power are left out."
   "netlist", "``lora_delta.v``, ``lora_delta_physical.v``", "The final netlist without taps and fill, and the same with every cell and the supply connections"
   "SPEF", "``lora_delta_ss.spef``, ``_tt.spef``, ``_ff.spef``", "The flow's extraction of the final layout, one copy named for each corner"
   "SDC", "``lora_delta_func.sdc``, ``lora_delta_shift.sdc``", "The unit's constraints for each mode, standalone"
   "power reports", "``power/``", "Idle, partial-load and full-load power of section Power, with the SRAM estimates"

The Liberty corners are those of sign-off: SS at 0.63 V and 100 °C, TT at
0.7 V and 25 °C, FF at 0.77 V and 0 °C. One set of RC rules serves every
corner. The setup, hold and clock-to-output times include the insertion delay
of section Clocks, and you time the ports from the ``clk`` and ``ring_clk``
pins. The setup and hold arcs include the block's own derates (5 %, and 10 %
on the SRAM views), but the clock-to-output arcs carry no derate. Time the
chip with the specification's 5 % derates on cell delays, so that every arc
counts them once. No arc includes clock uncertainty, which you add at the
chip level, except the minimum period of ``clk``, which includes the block's
25 ps (811.0 ps at SS, 634.4 ps at TT and 575.6 ps at FF in R13, as in R12,
against 814.1, 636.3 and 589.0 ps in R11). The early times of
each output stand in a second arc group marked with an ``sdf_cond``, and a
timer takes the larger group for setup and the smaller for hold. The read-back
holds each model to the routed block on six port paths of ``clk`` and
``ring_clk``, and the R13 models agree with it to within 0.6 ps. The
abstract of release 1.7 is the same file as those of releases 1.6, 1.5, 1.4,
1.3 and 1.2.

The internal paths are timed inside the unit by sign-off (setup +17.1 ps at
SS, hold +4.2 ps at FF, R13 sign-off). The models are written from the flow's
own extraction, whose wires are slower than those of sign-off's extraction,
so the minimum period of ``clk`` in the SS model, 811.0 ps, leaves 22.0 ps
of the 833 ps. The closing stage takes out strings of repair buffers that
once pushed this figure over the clock period (837.6 ps in R9, the run table,
section Release 1.4).

The hand-off SDC files read no other file. Set ``handoff_corner`` to ``ss``,
``tt`` or ``ff`` before reading one of them (``ss`` when it is not set). They
count every port budget from the mean clock arrival at the registers, the
midpoint of the early and late arrival. They hold that arrival as a figure for
each corner, taken on the flow's extraction, so it lies up to 1.7 ps below
the register mean of section Clocks (307.3 against 308.5 ps at SS in R13).
The block's own SDC, which the layout and sign-off use and which gives the
margins of section Port timing, names a reference register instead, and
the timer derates that register's arrival, late for the maximum delays and
early for the minimum delays. The inputs therefore show more setup and hold
slack under the hand-off SDC than in section Port timing, and the outputs
less, by up to about 28 ps. The hand-off notes (Hand-off views, section
Constraints) give the difference for each interface.

The SRAM views of the kit are typical only, and every figure that rests on
them is an estimate: SRAM timing inside the unit (derated by 10 % rather than
5 %), SRAM power and the IR drop. The GDS holds no SRAM geometry, because the
SRAMs are the kit's abstract fakeram views. A chip-level merge needs SRAM
layouts with the same outline and pins.

Open items and estimates
------------------------

The table lists every open item and every figure that is an estimate. When an item changes, update its row here and the figures
it moves in the tables above, each of which names its run.

The whole sign-off run on R13 gives SIGNOFF PASS with every check and
compared the lock (the run record Whole
sign-off runs, section Run R13). The unit is not signed off while
partial-load power and the feeder's port registers miss their targets. These
misses are listed with their figures among the pending items of the sign-off
configuration.

.. csv-table:: Open items and estimates
   :header: "item", "state", "figure", "run"
   :widths: 30, 22, 32, 16

   "partial-load power", "open, target missed", "40.7 % of full load (at most 40 %)", "R13 power"
   "port registers at their pins", "open, feeder's pins under the bank macros", "feeder's up to 53.2 um from their pins (20 um checked), the others within 10.4 um", "R13 layout"
   "port-register window", "met", "every port register within 25.4 ps of the mean at SS, TT and FF (specification 30 ps)", "R13 layout"
   "sign-off", "not signed off while the items above are open", "SIGNOFF PASS, 30 checks, lock compared", "R13 sign-off"
   "scan", "capture not simulated", "16 of 16 chains shift on R13", "R13"
   "SRAM timing", "estimate, typical-only views", "derated by 10 %", "R13 sign-off"
   "SRAM power", "estimate, full-rate figures scaled by access rate", "5.74 mW at full load", "R13 power"
   "IR drop", "estimate, SRAMs at the full-rate figures", "1.03 % VDD, 1.01 % VSS", "R13 sign-off"
   "GDS", "SRAMs are abstract views", "no SRAM geometry", "R13"
   "glitch power", "left out, zero-delay activity", "not measured", "R13 power"
   "used spares", "no list of used spares yet; the spare, floorplan and scan checks fail on a used spare", "design review row R52", "R13"
   "metal ECOs with spares", "no trial ECO, no timing budget for an ECO net, no bound for a spare flop's clock branch or a weak functional driver, groups placed by the tile rule", "design review rows R37, R39, R41, R44 to R46 and R49", "R13"

Partial load misses because of what it shares with full load and because of
the clock trees of its two busy lanes. The through bus carries the
neighbour's traffic in both runs and draws about 4.9 mW in each. The fixed
part of partial load, the idle power (2.02 mW, of which the free-running
clock trunk draws 1.44 mW) and the bus's traffic (4.79 mW), comes to 6.81 mW
in R13. A decode lane adds 3.85 mW with its share of the common units and a
lane of the full load 3.59 mW, so the share reaches 40 % only with a fixed
part under about 6.4 mW. The gated clock trees of lanes 0 and 1, the two
lanes of the partial run, draw 1.71 mW in partial load in R12 and R13 (R11:
2.15 mW), because each lane's flops spread over 100 to 170 um of the die's
width and its tree follows the placement. The largest single part of the
fixed part is the switching of the bus's 1,024 wires across the die (about
2.3 mW), which spacing the wires or rebuilding their repeaters did not
lower. The run record Power of the routed layout gives the breakdown and
every lever that was tried.
