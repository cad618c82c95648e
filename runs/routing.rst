First routed layouts
====================

Runs R1 to R3 take the placement through the clock trees, routing and the
finished layout (``make finish``). R2 was the first layout that a whole
sign-off run read. R3 answers what that run found.

R1: a seam between stacked banks
--------------------------------

The router left 14 violations, all on M4 at y = 46.61 um, where the two
bank macros of a column touched. The upper macro's ``rd_out[0]`` pin lies
0.048 um above its edge, so a wire onto it always broke M4 spacing to the
lower macro's blockage::

    Violations left: 9 Metal Spacing on M4, 2 Lef58EolKeepOut on M4,
    2 Lef58SpacingEndOfLine on M4, 1 Short on M4.

No routing setting can cure that. R2 leaves a gap of 0.192 um (four M4
tracks) between stacked macros, which keeps the band below the half height
of the die (top at 88.80 um against 88.83 um).

R2: the first whole sign-off
----------------------------

R2 routed with no violation. The whole sign-off run on it (commit
d1b9828) passed lock, design, bench, coverage, mutants, size, structure,
equiv, rtl, gatesim, placement, macros, grid, lvs, parasitics, corners,
slack (setup and hold in both modes at SS, TT and FF), routing, power and
ir (0.66% worst drop on VDD). It failed three checks::

    fail slew/func/SS: 4 pins over; worst rebuffer2451/A 0.3614 ns (at most 0.32)
    fail rule/M6.W.2: 434 of 'Max. vertical width of M6 : 640nm'
    fail rule/V7.M7.EN.1: 44 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    fail other/rst_n: rst_n, ring_rst_n: matches no crossing

The timing audits behind clocks, sdc, constrained and exceptions had not
ended after 28 minutes, and the run was stopped to make room for R3, so
those four checks were not judged on R2.

The DRC faults were all in the grid's via stacks from the M5 straps to the
M8 mesh. pdngen filled each crossing of a 0.12 um strap and a 1.6 um mesh
line with up to twenty cuts, so the M6 pad was 1.5 um tall, and where a V7
array had one row more than the V6 array below it, the extra V7 cut had no
M7 enclosure. R3 limits every stack to six rows (``stack_max_rows``), which
gives 0.42 um pads and V6 and V7 arrays of equal length. The slew misses
were long nets whose extracted load exceeded the estimate that the repair
after global routing used. R3 adds the ``eco`` stage, which repairs on the
extracted routed wires with every other cell held in place, and routes the
changed nets. The crossing entry for shift mode was removed: with scan_en
high the reset synchroniser takes its scan input, so no crossing exists.

R3
--

.. csv-table::
   :header: "figure", "R2", "R3"
   :widths: 50, 25, 25

   "router violations", "0", "0"
   "clock tree buffers on clk", "1,396", "see cts.log"
   "setup WNS at SS after routing, flow's extraction (ps)", "+19.4", "+29.9"
   "hold WNS at FF after routing, flow's extraction (ps)", "+4.8", "+8.5 after the eco stage"
   "hold endpoints repaired by the eco stage", "no eco stage", "13"
   "slew violations after routing", "4 (sign-off)", "0 (flow)"
   "grid via stack rows", "up to 20", "6"
   "wire length (um)", "1,333,540", "1,168,400"

The R3 figures of the sign-off run stand in ``runs/signoff.csv`` and in the
run table.

R4
--

Run R4 (commit f53f4c5) is the first layout of the frozen RTL. It carries the
lane-level clock gates and the slot life-cycle fixes of review rows R26 and
R28, with the flow unchanged from R3. The extra gate level makes every lane
gate's output the root of its own tree, so the tree builder placed 1,691
buffers against R3's 1,372. The tree still meets the plan at both corners, as
the clock tree stage reports::

    ss: mean arrival 345.1 ps, SRAM clocks 49.6 to 60.5 ps early, port registers within 8.8 ps
    ff: mean arrival 232.5 ps, SRAM clocks 29.7 to 43.6 ps early, port registers within 8.2 ps

Global routing ended with 3,187 gcell edges above the capacity as reduced by
the layer adjustments, by 3,614 tracks in all, and none above the real track
count ("all have free tracks"). Detailed routing on M1 to M7 ended with no
violation.

.. csv-table::
   :header: "figure", "R3", "R4"
   :widths: 50, 25, 25

   "placed standard cells", "82,577", "82,827"
   "standard cells after routing (taps and fill not counted)", "92,391", "96,761"
   "clock tree buffers", "1,372", "1,691"
   "hold cells inserted after the tree", "see cts.log", "9,715"
   "router violations", "0", "0"
   "setup WNS at SS after routing, flow's extraction (ps)", "+29.9", "+52.5"
   "hold WNS at FF after the eco stage, flow's extraction (ps)", "+8.5", "+3.0"
   "wire length (um)", "1,168,400", "1,241,074"

The sign-off figures of R4 stand in ``runs/signoff.csv`` and ``runs/signoff.rst``.

Run R5
------

Run R5 (commit 77eae7b) is the layout of the RTL change of design review rows
R29 to R31, with the clock tree and routing steps of R4 and a new repair on
the routed layout. The trials of the power record (T4 to T9) had shown that a
repair which adds a buffer on a long wire over the SRAMs can leave the wire
beyond it over the slew limit, because the router reaches buffers in the SRAM
channels only by long detours. The repair on the routed layout therefore runs
in rounds, each on a new extraction, with 20% slew and load margins, until a
round finds nothing to mend (at most four). On R5 the first round mended hold
(worst -6.1 ps at FF after routing, 3,396 hold buffers) and the second found
no violation::

    round 1: 0 slew and load violations, worst hold slack -6.1 ps
    router violations after round 1: 0
    round 2: 0 slew and load violations, worst hold slack 7.6 ps

Global routing ended with 2,734 gcell edges above the adjusted capacity, by
3,159 tracks, all with free tracks. The fill was also taken out before the
placement was locked for the repair, which R4's single repair had not needed.

.. csv-table::
   :header: "figure", "R4", "R5"
   :widths: 50, 25, 25

   "placed standard cells", "82,827", "83,024"
   "standard cells after routing (taps and fill not counted)", "96,761", "100,927"
   "clock tree buffers", "1,691", "1,770"
   "router violations", "0", "0"
   "setup WNS at SS after the repair, flow's extraction (ps)", "+52.5", "+18.9"
   "hold WNS at FF after the repair, flow's extraction (ps)", "+3.0", "+7.6"
   "setup and hold WNS at sign-off (ps)", "+54.2, +2.2", "+28.6, +7.3"
   "wire length, sign-off (um)", "1,241,074", "1,282,180"

Run R6
------

Run R6 (commit a78775e) keeps R5's placement and changes the clock tree and
the repairs for power (``runs/power.rst``). Every hold repair now pads only
the ends that miss the margin, and global routing keeps 30% of slew and load
in hand instead of 20%. With 20% (run X11 of the power record) four nets
beside the SRAMs came out of detailed routing 1 to 11 ps over the 320 ps slew
limit, and each round of the repair on the routed layout buffered them into
new detours (a 38 um connection routed over 340 um), so six misses of up to
426 ps were left after four rounds. With 30% the rounds converge. The repair
pads hold to 10 ps, because with 5 ps two input paths missed hold by 0.7 ps
at sign-off, whose extraction makes delay cells faster (``runs/power.rst``)::

    round 1: 4 slew and load violations, worst hold slack -4.5 ps
    round 2: 4 slew and load violations, worst hold slack 9.9 ps
    round 3: 2 slew and load violations, worst hold slack 10.0 ps
    round 4: 0 slew and load violations, worst hold slack 10.0 ps

Global routing ended with 2,758 gcell edges above the adjusted capacity, by
3,182 tracks, all with free tracks.

.. csv-table::
   :header: "figure", "R5", "R6"
   :widths: 50, 25, 25

   "placed standard cells", "83,024", "83,024"
   "standard cells after routing (taps and fill not counted)", "100,927", "96,448"
   "of which delay cells", "17,716", "12,519"
   "clock tree buffers", "1,770", "1,762"
   "router violations", "0", "0"
   "setup WNS at SS after the repair, flow's extraction (ps)", "+18.9", "+16.0"
   "hold WNS after the repair, flow's extraction (ps)", "+7.6", "+10.0"
   "setup and hold WNS at sign-off (ps)", "+28.6, +7.3", "+22.7, +2.1"
   "wire length, sign-off (um)", "1,282,180", "1,270,900"

