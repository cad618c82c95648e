Design review
=============

The architecture plan, which has since become the specification, was reviewed
before design work against the requirements alone, by working concrete cases
through it and recomputing its budgets. Every finding below comes with the case
that fails. The plan was then fixed as the table says, and the specification and
the interface document describe the fixed design. Rows R17 to R23 were found while
the plan was turned into the specification and were reviewed in the same way.
Rows R24 to R27 come from a second reading of the plan against the
requirements, made after the design was built, and each was then run as a
directed test on the design. R28 was found while writing the test of R25.
R29 to R31 record changes made after the first routed layout, from its power
breakdown and from the mutant check. R32 to R35 come from a review of those
clock-gating changes by a reviewer who read only the requirements and the
specification. R36 comes from the power trace of release 1.2.

The covering runs are testbench runs (``test=NAME``), the model check, and the
flow and sign-off runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 16-token tile takes ceil(16/L) x 4,104 cycles. At 7, 9 or 10 lanes this
       exceeds 8,600 x 8 / L, and a barrier between passes also fails a
       four-tile average.
     - serious
     - Tokens of the next tile fill lanes that a tile's last pass leaves free.
       ``tile_cycles`` is averaged over LANES / gcd(LANES, 16) tiles.
     - ``test=tile``, also built at 7 and 10 lanes outside sign-off
   * - R2
     - With back-to-back tiles and one decode pair per tile, a pass that needs all
       eight lanes waits 4,104 cycles with six idle, 74.9 % of peak before other
       losses.
     - serious
     - A pass starts on whatever lanes are free. The age bound only orders
       waiting work.
     - ``test=workload``
   * - R3
     - A decode token of slot 1 queued before a refill and a tile of slot 1 after
       it wait on each other, and a tile can split across the refill.
     - serious
     - Slot life cycle: invalidate, wait for a zero count, refill, validate.
       Tokens of a slot that is not ready are not eligible, reserve no lanes and
       do not age.
     - ``test=lifecycle``
   * - R4
     - A token of adapter X in block 5 of its expand gets Y's scale for blocks 6
       to 15, and tokens accepted between the ring write and the refill run X's
       image at Y's rank.
     - serious
     - Entries change only through the life cycle, and each token latches rank
       and scale at start.
     - ``test=lifecycle``
   * - R5
     - A lane's output valid flag keeps its value through a reset because its
       clock gate is closed. A block of a discarded token is sent after the
       reset, and ``delta_tvalid`` is unknown in a four-state run.
     - serious
     - Every core clock gate is held open during the synchronised reset. The
       minimum length covers the synchroniser and the gate enables.
     - ``test=core_reset``, four-state reset simulation
   * - R6
     - Without beat indices the activation port merges beats of two tokens after
       a core reset, and a refill cut at beat 64 resumes into A words 0 to 7.
     - serious
     - Beat indices in ``act_tuser`` and ``feed_tuser``. A port drops and counts
       beats until beat 0, and an image is valid only when complete.
     - ``test=core_reset``
   * - R7
     - A core reset alone loses the slot table and ring writes in flight.
     - serious
     - The table's master copy lives in the ring domain and the core reloads it
       after its reset, before ``act_tready`` rises.
     - ``test=core_reset``, ``test=ring_reset``
   * - R8
     - Holding a refill's first beat until every accepted token of the slot ends
       costs up to 8,208 cycles and idles lanes.
     - serious
     - As R3. An accepted beat's words are written within 8 cycles.
     - Assertion in every run
   * - R9
     - Products beyond the FP32 range have no rule. Two adders give
       1.0078125 x 2^127 or infinity for the same inputs.
     - minor
     - Exact product, one rounding per add, overflow to infinity, flush below
       the normal range, one canonical NaN.
     - ``test=numerics``, model check
   * - R10
     - Rank 0 or above 16 reads past the slot image.
     - minor
     - The slot table refuses such writes and flags them.
     - ``test=ranks``
   * - R11
     - A 128-beat tile blocks the activation macros for 128 cycles while a
       low-rank lane runs dry in 48.
     - minor
     - A lane waiting for a word gets the macros within 8 cycles.
     - ``test=ranks``, assertion in every run
   * - R12
     - At rank 8 or below the shrink reads only even banks, which doubles
       conflicts.
     - minor
     - Word w goes to bank ((w >> 1) + 4(w & 1)) mod 8. A feeder beat still
       writes every bank once.
     - ``test=workload``
   * - R13
     - Interleaved tokens on the delta port break AXI4-Stream packet rules.
     - minor
     - Tag on ``delta_tid``, block on ``delta_tuser``, ``delta_tlast`` on block 15.
     - ``test=backpressure``
   * - R14
     - The placed-cell estimate omits about 14,000 port, hold and clock
       buffers, and the flop count is nearer 19,000.
     - serious
     - Estimate, area and utilisation updated. LANES is set at the first
       synthesis, and R1 keeps the throughput reachable at any LANES.
     - First synthesis and placement record
   * - R15
     - The early SRAM clock (60 ps at SS) shrinks to about 33 ps at FF, leaving
       about −12 ps of hold on up to 1,756 SRAM inputs.
     - minor
     - The lead counts for the read path only. Delay cells at the SRAM inputs,
       fast-corner hold checked from the floorplan on.
     - Fast-corner hold in every placed run
   * - R16
     - The block takes the whole IR-drop limit although drops of levels add.
     - minor
     - None. The 3 % is this block's own limit and the project has one level.
     - Sign-off IR-drop check
   * - R17
     - Slot 1 is invalidated, and a decode token of slot 1 arrives before the
       refill. Counted at arrival, it keeps the count above zero but cannot run
       while the slot is not ready, so the feeder holds beat 0 forever.
     - serious
     - A token that arrives while its entry is invalid is counted only when it
       starts.
     - ``test=lifecycle``
   * - R18
     - A counted token of adapter X still waits after the invalidation. The host
       writes Y's rank before the count drains, and the token starts with Y's
       rank on X's image.
     - serious
     - Field writes are refused while the entry is valid or the count is not
       zero.
     - ``test=lifecycle``, ``test=ranks``
   * - R19
     - Prefill tokens start as they arrive. The first token of a tile starts
       alone and the others in later rounds, so no reads are shared and the tile
       misses 8,600 cycles.
     - serious
     - A prefill token starts only when its tile is closed in the buffer.
     - ``test=tile``
   * - R20
     - After a core reset the entries are reloaded valid but no image is. A token
       of slot 2 arrives before slot 2's image, is counted, and holds the
       refill's beat 0, which waits for a zero count: deadlock.
     - serious
     - The feeder takes beat 0 when the slot's image is not valid, or when the
       entry is invalid and the count is zero. No token can run on an invalid
       image.
     - ``test=core_reset``
   * - R21
     - A ring reset sends rank 16 and scale 0 for every slot. A token of a
       rank-8 slot counted before the reset starts afterwards with rank 16 on the
       rank-8 image.
     - serious
     - The core holds the rank and scale sent last and puts them in use only
       while the slot's count is zero.
     - ``test=ring_reset``
   * - R22
     - A ring reset clears the table transfer's data register while the core,
       still seeing the request high, samples it, and the core copy takes a
       half-changed table.
     - serious
     - The data registers of both crossings are not reset and change only
       before a request rises.
     - ``test=ring_crossing``, ``test=both_resets``, sign-off crossing check
   * - R23
     - The host reads a count of zero from a snapshot taken before the core saw
       the invalidation, then writes the new rank while a token counted in
       between still waits.
     - minor
     - The host waits 32 ring cycles after the invalidation before it trusts
       the count. The fix of R21 also keeps such a token on its old rank.
     - ``test=lifecycle``, ``test=ring_crossing``
   * - R24
     - Eight lanes run eight counted tokens of slot 0 and eight more wait in
       the buffer. The host writes the entry invalid. If readiness needed a
       valid entry, the waiting eight would never start, the count would stop
       at 8 and the host would wait for zero forever.
     - serious
     - Already handled. A counted token stays eligible while its image is
       valid, whatever its entry, and the image stays while the count is not
       zero. The sixteen tokens finish on the old image, rank and scale.
     - ``test=lifecycle``
   * - R25
     - After a core reset the table is reloaded and a token of slot 0 arrives
       before beat 0 of its image. If beat 0 waited for a zero count, the
       token would wait for the image and the image for the token, and images
       of other slots queued behind it would wait too.
     - serious
     - Already handled by the fix of R3: beat 0 is taken while the slot has no
       valid image. Since R28 such a token is not counted at all. The same
       holds for a token sent between a zero count and the first beat of a
       refill, whose entry is invalid.
     - ``test=core_reset``, ``test=lifecycle``
   * - R26
     - The host writes the entry invalid, sees a zero count and reads the
       image bit, which still shows the old image because only beat 0 of the
       refill cleared it. It writes the new entry valid before beat 0 arrives,
       and tokens run on the old factors with the new rank and scale, while the
       feeder refuses the new image.
     - serious
     - Fixed. The image is dropped in the first cycle in which the entry is
       invalid and the count is zero, and the status shows it dropped from that
       cycle. A slot written valid early waits for its new image.
     - ``test=lifecycle``
   * - R27
     - A ring reset alone clears the ring copy of the table. If the core copy
       kept its entries, a host that streams a new image is refused by the
       feeder, and writing the entry invalid again sends nothing. A transfer
       in flight could also be cleared while the core samples it.
     - serious
     - Already handled. Every ring reset sends the reset table to the core,
       and the word that crosses is not reset (R22). With the fix of R26 each
       image is then dropped once its count is zero, so the host reloads every
       slot after a ring reset.
     - ``test=ring_reset``, crossing assertions of ``make bench-internal``
   * - R28
     - After a core reset, tokens that arrive for a valid entry before its
       image were counted and then waited for the image. A host that writes
       that entry invalid to change the adapter waits for a zero count that
       never comes.
     - serious
     - Fixed. A token is counted on arrival only when its slot is ready
       (entry and image valid), and otherwise when it starts. A token that
       waits for an image is never counted.
     - ``test=core_reset``
   * - R29
     - In the ``partial`` run (two decode lanes busy, the through bus valid in
       25% of cycles) standard-cell power is 17.02 mW, 44.5% of the 38.27 mW
       full load, against at most 40%. The power breakdown of the routed
       layout shows 321 flops outside every clock gate. They cost
       about 0.5 mW in each run, and the free-running trunk of the tree must
       reach them.
     - serious
     - The control registers of the arbiter, scheduler, feeder, activation
       buffer and collector are put behind one clock gate per unit, open
       during reset, while a request is pending and while a register of the
       unit is nonzero or has a changed input. Every enable term comes from
       flops through a few gates, or from a port handshake. The arbiter's
       28-bit lane order becomes a three-bit
       phase, the only state that must count every cycle. 26 flops stay
       ungated (the phase, synchronisers, crossing handshakes, ring framing
       and two through-bus valid bits). The port behaviour is unchanged.
     - every testbench run, ``make equiv``, ``make measure-power``
   * - R30
     - The FP32 adder keeps a branch for a rounding carry while the sum's top
       bit is set, which needs a sum of at least 0xFFFFFF0. One operand is
       always a product with a 12-bit significand, so the largest sum is
       0xFFF7FF8. The branch is dead, its mutant (``exponent_above_two[7]``)
       survives, and its line is the only one that coverage does not reach.
     - minor
     - The branch is removed, so that offset takes the exponent plus one
       whatever the carry. The result is unchanged for every reachable input.
     - ``test=numerics``, sign-off coverage and mutants
   * - R31
     - The four return buses reach every lane. An idle lane's fetch unit
       selects one of them and feeds it to the inputs of its word entries,
       so in the ``partial`` run the entry inputs and the select logic of the
       six idle lanes follow the busy lanes' reads (about 0.1 mW a lane in
       the breakdown of the routed layout).
     - minor
     - Each lane passes the selected return word only with its own
       ``ret_valid``, so the entry inputs of a lane stay at zero while it
       takes no word. An entry loads only with ``ret_valid``, so the stored
       words are unchanged.
     - every testbench run, ``make measure-power``
   * - R32
     - The through-bus slice gates and the activation and feeder port gates
       take their enables from input ports (``thru_in_valid``,
       ``act_tvalid``, ``feed_tvalid``), which arrive 417 or 333 ps after the
       mean clock. Placed with the other trunk gates at the centre, such a
       gate leaves about 300 ps for 270 to 450 um of wire out and back, and
       the tree stage cannot repair a path whose ends are fixed.
     - serious
     - Measured, then dropped with the grouping itself. With port-enabled
       gates left beside their flops and the others held at the centre, the
       tree builder padded the short trunk to balance the long branches
       behind the grouped gates, so the free-running trunk cost as much as
       before (1.36 against 1.37 mW) and partial load rose from 41.1 to
       41.8%. Every gate is placed with its flops, as before the change.
     - power record, attempt 1; setup at SS on every gate enable at sign-off
   * - R33
     - A unit gate is open while a register of its unit is nonzero. Once
       images and the slot table are loaded some registers stay nonzero, so
       those gates stay open in idle, and the statement that only the trunk
       and the ungated flops toggle in idle does not hold exactly.
     - minor
     - No change. The ``idle`` run (images and table loaded) measures the
       units behind these gates at 0.04 to 0.08 mW each, against 2 mW for
       the block. An enable built from the registers' own load conditions
       would close them, at the cost of a deeper enable path.
     - ``make measure-power``, ``test=idle``
   * - R34
     - With a ``LANES`` that is not a power of two the arbiter's phase could
       either wrap at the power of two, naming no lane in some phases, or be
       read modulo ``LANES``, favouring some lanes.
     - minor
     - The phase counts from 0 to ``LANES`` - 1 and wraps, and lane i has
       rank (i - k) mod ``LANES`` after k cycles. The specification says so.
     - every testbench run at ``LANES`` = 8, whose port traces equal those
       of the design before the change; no other lane count is simulated
   * - R35
     - The specification gave flop counts from different stages and clock
       figures from a tree built before the gates were grouped.
     - minor
     - The figures are taken from the final run and name it.
     - run record of the final run
   * - R36
     - In partial load, lanes 2 to 7 draw 0.60 mW against 0.24 mW in idle
       (run R6), and nothing measured whether an idle lane toggles its
       multiplier inputs, which the requirements forbid.
     - minor
     - No RTL change. The idle lanes' 32 operand register bits toggle 0
       times in the partial window of R6 and R7. Of the 0.36 mW, about 0.3
       mW is the return crossbar, its bank selects and the bank read
       buffers working for the busy lanes 0 and 1, which the breakdown
       gives to lane 7 because those cells carry no unit name. The idle
       lanes' own share is under 0.1 mW (activation entry inputs and
       return-bus repeaters that follow the shared read buses). A copy of
       each read bus for every lane, or isolation gates at each lane's
       branch, would save at most 0.1 point of share.
     - ``make toggle-check`` (seen to fail with ``TOGGLE_BREAK``), ``make
       power-trace``

Spare cells (release 1.4)
-------------------------

The spare-cell plan of release 1.4 (specification, section Spare cells) was
reviewed by working eight cases through it on the placed layout with spares,
with the endpoint slacks of run R8's sign-off at SS and FF for the timing.
Distances are Manhattan, centre to centre. ECO costs are estimates from the
kit's SS and FF Liberty and the flow's signal wire values (32.3 ohm/um,
0.173 fF/um), with a routed net taken as 1.25 times the distance. No ECO was
tried on a copy of the layout. ``make spare-check`` passes on the routed
layout with spares, and its sign-off run had not been made when the rows were
written. Row R53 was added later, from the hand-off views of run R9.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R37
     - A stage enable of a lane's accumulator control gets a registered
       qualifier. Clocked from the pair gate that it qualifies, as the plan
       says, the qualifier never loads while that gate is closed, so a pair
       whose qualifier is 0 never writes again. The fix also needs the
       reset terms that the group count leaves out: with D gated by reset and
       the gate kept open during reset, it takes two XNOR2, a NAND2, a NOR2,
       both inverters, the AOI21 and a flop. Because ``mac_lane`` is one
       module, the fix is needed in all eight lanes, so it uses eight groups.
     - serious
     - The plan clocks a spare flop from the gate of the registers that it
       works with. A flop that feeds a gate's enable must be clocked from the
       gate ahead of it (``lane_clock``), and the group size must count the
       reset terms. Distance and timing hold with the nearest group. Each
       lane's pair gates are 6 to 23 um from a group, and their enables have
       253 ps or more of setup slack at SS, against about 130 ps for the
       added inverter and AOI21 at those distances.
     - open: a trial ECO on a copy of the layout, then ``make spare-check``
       and sign-off slack
   * - R38
     - The ``add_valid`` registers of lanes 0 to 7 are on chains 9, 0, 1, 0,
       9, 7, 0 and 1. The qualifier flops of R37, each joined to the chain of
       its gate, add three flops to chain 0, two each to chains 1 and 9 and
       one to chain 7. The core chains then hold 1,547 to 1,550 flops, which
       is outside the one-flop rule and also outside the two-flop bound that
       the plan gives.
     - serious
     - The plan relaxes the balance to two flops and lets a flop stay off
       the chains. Both conflict with the scan targets and with full scan.
       The seven chains of 1,547 flops can take seven flops within one flop
       of balance. After that, a flop at a chain end must move to a short
       chain in the same ECO. An unscanned spare should not be allowed.
     - ``make check`` (core chains balanced) and ``make scan-shift`` on the
       ECO's netlist
   * - R39
     - A fix in the bank arbiter's grant or selects. Distance is not the
       problem, because every arbiter cell is within 23 um of an ``xbar``
       group. Timing is. At SS in R8 the worst slacks are 41 ps
       (``wait_group``), 45 ps (``settle_bank``), 50 ps (``bus_bank_q``) and
       60 ps (``grant_bus_q``), and one spare gate at 10 um costs about
       67 ps. A spare flop on the arbiter's ``control_clk`` loads only while
       ``control_enable`` is high, and that enable lists every register of
       the unit, so a new register needs a term of its own.
     - serious
     - The plan has no timing budget and no rule for unit gates. A change
       to the grant decision that needs a gate has to move work into the
       registered grant cycle, and the plan should say so. A spare flop behind
       a unit gate must add its own term to the gate's enable. The arbiter's
       gate has 288 ps of enable slack, but the feeder's, the activation
       buffer's and the scheduler's have only 85, 98 and 122 ps.
     - open: slack by unit in the specification from sign-off's setup
       report; sign-off slack on each ECO
   * - R40
     - ``gather_xbar`` is flattened into the top level, whose 4,484
       synthesized cells carry names like ``_11779_``. Region ``xbar``
       therefore holds only the arbiter and the bank wrappers, and the 16:4
       selection belongs to no region.
     - minor
     - None needed for reach, because cells of no region need the full mix
       with a core flop. The region table and the integration notes should
       say that the crossbar's cells are among the cells of no unit.
     - ``make spare-check`` (row ``none``)
   * - R41
     - A fix in the ring domain that needs more than two flops. The 205
       ``ring_clk`` flops stand at x 55 to 95 um and y 76 to 100 um, and only
       ``spare_ring_0`` is beside them. ``spare_ring_1`` was added for one
       inverter (``ring._223_``) by the ring pins, and its flops are 91 to
       94 um from the nearest ``ring_clk`` sink. A branch of about 115 um
       gives about 70 ps of clock slew at TT, over the 60 ps bar. The 101
       ring-side flops of ``crossing`` are in region ``sched``, so the check
       asks for a core flop near them and never a ring flop. They are within
       21 um of ``spare_ring_0`` on this placement only.
     - serious
     - The plan gives the ring two groups and the check takes ring cells
       by instance name. Ring groups should stand at the ``ring_clk``
       leaves and hold as many flops as the slot table's fixes need, and the
       ring side of ``crossing`` should count as ring cells.
     - ``make spare-check`` for distance; open for the clock branch (R45)
   * - R42
     - The plan gates the D input of every spare flop with its domain's
       reset. A spare flop used as one more bit of the table word that
       crosses to ``clk`` would then be cleared by a ring reset while the
       core samples it, which is the fault of R22. A spare flop in a
       crossing also matches no ``[[crossing]]`` entry of the sign-off
       configuration, because those entries name ``crossing.*``.
     - serious
     - The reset of a spare flop must follow the register that it extends,
       with no reset for crossing data registers. The ECO's sign-off
       configuration must list each crossing that passes through a spare.
     - ``test=ring_crossing`` and ``test=both_resets`` on the patched RTL;
       sign-off crossings on the ECO's layout
   * - R43
     - The lane cell farthest from a spare flop is
       ``lane[5].unit.accumulator_pairs[7].even_value[9]`` at (11, 58) um,
       46.0 um from ``spare_core_0``, and the next group is 61 um away. The
       worst distance of any lane cell to a spare of a gate kind is 41 um.
       Lanes do not own their groups. Some lane 6 cells are 123 um from the
       nearest lane 6 group, and some lane 1 cells 108 um from the nearest
       lane 1 group.
     - minor
     - Already handled for distance, because every core group serves every
       core cell. The plan should say that the groups form one pool, and
       that 78 groups hold about nine fixes of R37's size.
     - ``make spare-check``
   * - R44
     - The bound of 89 um comes from slew alone. One NAND2x1 put into the
       net of an x1 driver costs about 38 ps at SS at 0 um, 67 ps at 10 um,
       119 ps at 30 um, 203 ps at 60 um and 295 ps at 89 um. 40 % of R8's
       49,169 setup endpoints have less than 310 ps of slack, and 4.6 % have
       less than 120 ps. The lane adders, at +31.5 ps, cannot take even an
       inverter. At FF a spare gate on short nets adds 6 to 13 ps, and the
       worst hold slack, +2.6 ps, is at the port inputs.
     - serious
     - The plan needs a timing budget for an ECO net, which the slew bound
       does not give. It should state which endpoints can take one spare
       gate at what distance, and that a fix on the adder paths needs a
       pipeline change. Hold is not the binding limit for data paths.
     - open: the budget; sign-off slack judges each ECO
   * - R45
     - A spare flop's clock branch has no bound. The check measures from a
       logic cell to a spare flop, not from the flop to the leaf that it
       must join. From a BUFx12f leaf at TT the 60 ps clock-slew bar allows
       about 100 um of routed branch (about 80 um Manhattan). A 111 um branch
       adds about 19 fF and delays every flop of that leaf by about 3.5 ps
       at FF and 6 ps at SS.
     - minor
     - R37's leaves are within 30 um of a group, but ``spare_ring_1`` is
       beyond the bar (R41). The check should bound the distance from each
       spare flop to the nearest leaf of its domain.
     - open: a line in ``make spare-check``; sign-off clocks on the ECO
   * - R46
     - The reach is computed with the spare as the driver and 80 ps at its
       input. A functional driver is often weaker. FAx1, 1,000 cells in the
       lane adders, reaches 27.3 um at 256 ps, and AOI211x1 reaches 62.5 um.
       With 256 ps at its input, as after an input leg at the bound, NAND2x1
       reaches 74.2 um, not 89. A spare buffer does not help, because it
       stands in the group and not beside the driver.
     - serious
     - The plan treats a weak driver by taking a spare buffer first. The
       bound should also hold for the weakest functional driver and for a
       second leg at the target slew, or weak nets must be tapped beside
       their loads.
     - open; sign-off electrical on each ECO
   * - R47
     - The plan places groups at 75 um of their centres and the check
       allows 89 um from each spare. The legaliser moves a spare by up to
       10.65 um, and later stages move spares too, because they are left
       PLACED (3.83 um on the routed layout). Together that is more than the
       14 um between the two bounds. The tree stage alone adds 3,163 hold
       buffers, and the routed layout of the earlier 76-group plan failed the
       check with 410 hold and slew buffers more than 89 um from a spare
       flop. No logic fix targets such a buffer.
     - minor
     - The spare stage should mark the spares FIXED, and the check should
       count only cells that exist at the spare stage, or the cover step
       should run again after the tree. The 78-group layout passes with
       67.8 um at worst, so this build keeps its margin.
     - ``make spare-check`` on the routed layout
   * - R48
     - The specification says that a fix in two neighbouring tiles can use
       the groups of both, each within 89 um. A cell in the far corner of
       one 35 um tile and a group in the far corner of the next are 105 um
       apart.
     - minor
     - Drop the claim and let the check judge the distance.
     - ``make spare-check``
   * - R49
     - The tile rule gives each region a group in every tile where it has
       250 cells. In tile (5, 4), nine groups (144 cells, 18 flops) of eight
       lanes and the activation buffer stand within 15 um of (194, 160) um,
       and six other spots hold three or four groups. Nine of the 40 tiles
       hold no group.
     - minor
     - Place one group per tile, sized by the tile's cells, or merge groups
       that stand closer than the tile pitch.
     - open; ``make spare-check`` judges only the distance
   * - R50
     - Every spare input is on a tie net and no spare pin is on a clock
       net, so an unused spare draws leakage only. At TT a full group
       leaks about 25 nW (the LVT Liberty's worst state), so the 78 groups
       leak about 2 uW against 2.29 mW of idle power in R8. The power
       check of run R9 measured 1.54 uW at every load, with no internal
       or switching power in the spares.
     - minor
     - Handled. The specification gives the measured figures of R10,
       the same 1.54 uW as R9.
     - ``make spare-check``, ``make spare-check-bad`` (input moved),
       ``make spare-measure-power``, ``make measure-cells``
   * - R51
     - The final netlist holds 144 registers that the RTL lacks, with CLK,
       D, SE and SI on tie cells and QN open, and 1,158 spare outputs with
       no net. The final-netlist proof pairs registers and leaves a register
       that nothing reads without a partner, so it says nothing about the
       spares' ties. Sign-off's equiv (each register's clock, edge and
       reset), rtl, structure, constrained (registers whose clock is a
       constant), clocks and lvs (pins with no net) have not been run on a
       layout with spares.
     - minor
     - None in the plan. Only ``make spare-check`` judges the ties.
     - ``make spare-equiv``; sign-off lvs, equiv, rtl, structure,
       constrained and clocks in ``make spare-signoff``, all passed in the
       whole run with ``--record`` on R10 and again in the run with
       ``--release`` from a clean clone (Whole sign-off runs, section
       Run R10)
   * - R52
     - After a metal ECO, ``make spare-check`` (an input off its tie net, an
       output with a load), ``make check`` (spare flops tied low and on no
       chain) and ``make scan-shift`` (a spare flop on a chain) fail on
       every used spare. A used flop left off the chains would also escape
       ``every flop chained``, which counts without the spares.
     - serious
     - The plan keeps no record of used spares. A list of used spares in
       eco/ that the three checks read is needed, with a bad case for a
       used spare in ``make spare-check-bad``.
     - open
   * - R53
     - The SS timing model of the first layout with spares (R9) gave
       ``clk`` a minimum period of 837.6 ps, over the 833 ps clock, while
       sign-off's parasitics met the same path by 8.2 ps: the models are
       written on the flow's extraction, and the through bus's stage 1 to
       stage 2 path ran through a string of eight BUFx2 repair buffers
       (under 1.3 fF each) on it. A chip timer reading that model would
       flag the block at 1.2 GHz. The hand-off read-back compared six port
       paths and did not look at the minimum period.
     - serious
     - Handled. Release 1.4's closing stage takes out buffers between two
       buffers within 20 um (R10: 17, the string among them), and the SS
       model of R10 gives 824.8 ps. The read-back fails any model whose
       minimum period of a clock exceeds its period.
     - ``make spare-handoff`` (read-back, minimum period lines),
       ``HANDOFF_BREAK=period`` (fails), runs B1 and R10 in the run table

Release 1.5
-----------

Rows R54 to R56 come from release 1.4's layout and CI. Each was mended in
release 1.5 and is covered by a check that fails on the case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R54
     - A token that waits uncounted for a new image is picked in the cycle
       in which a table transfer invalidates its slot (a ring reset, or
       ``SLOT_CTRL`` = 0 with new rank and scale in one transfer). The pick
       reads the slot state one cycle late, and the reference count sees the
       pick a cycle later still, so in that cycle the scheduler takes the new
       rank and scale and the feeder drops the image. The token runs with
       rank 16 on an image loaded for rank 5 (every output 0x7FC0), or on an
       image that a refill overwrites.
     - serious
     - Handled. An uncounted token also needs its entry valid in the
       current cycle, rank and scale are not taken over in a cycle in which
       such a token can be picked, and the feeder sees the current slot
       state. A drop needs the entry invalid in the current cycle, so it
       cannot meet a pick.
     - ``make transfer-pick`` on the RTL (8 and 4 lanes) and
       ``make transfer-pick-netlist`` on the final netlist, both in CI; the
       RTL of release 1.4 fails 9 of 378 cases
   * - R55
     - CI could not fail on negative slack: its sign-off step runs no timing
       and the flow's stages report slack without stopping on it. R9 missed
       setup at SS by 4.6 ps on the router's extraction and CI passed.
     - serious
     - Handled. A gate after the base flow's ECO stage and after each
       closing stage reads the saved layout with its own extraction and
       stops the flow on negative setup at SS or hold at FF, unless a row of
       ``signoff/pending`` gives that miss and a figure it meets.
     - ``make finish``, ``make spare-layout`` (in CI), ``make
       slack-gate-bad``
   * - R56
     - The power check passed every miss whenever ``signoff/pending`` had
       its row, whatever failed and by how much, so CI's base-flow layout
       passed at 41.2% against a row of 40.5%.
     - serious
     - Handled. The row passes only the partial-load share, up to the share
       it gives, and any other miss fails.
     - ``make spare-measure-power`` (in CI), ``make power-check-bad``

Releases 1.6 and 1.7
--------------------

Rows R57 to R60 come from release 1.5's RTL and layout, and row R61 from
release 1.6's layout. R57 and R61 are handled and covered by a check that
fails on the case; R58 is handled for the clock window and open for the
feeder's distance from its pins; R59 and R60 stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R57
     - An adapter change never completes when an open tile's counted tokens
       wait behind a full buffer. Tokens that wait for the slot's new image
       fill the 32 entries ahead of the tile's end, the counted tokens wait
       for that end, and the refill waits for their count, so ``REFCOUNT``
       stays at 1 until a core reset. A ring reset behind an open tile gives
       the same.
     - serious
     - Handled. A counted prefill token is taken as closed once its slot's
       entry is invalid in the core, so it starts on the old image and the
       rest of its tile waits for the new one.
     - ``make open-tile`` on the RTL (8 and 4 lanes) and
       ``make open-tile-netlist`` on the final netlist, both in CI; the RTL
       of release 1.5 fails 6 of 8 cases
   * - R58
     - R11's placement put two through-bus input registers 67 um from their
       pins, 37.3 ps ahead of the mean clock at SS, and left port registers
       of every bus up to 163 um from their pins.
     - moderate
     - Partly handled. The registers of ``act``, ``delta`` and ``thru`` start
       at their pins, fixed through global placement, and lie within 10.4 um
       of them in R12 and R13. After the closing stage the clock buffers of
       the through bus's stage 1 take the slower flavour, so its input
       registers arrive 15.3 to 22.6 ps ahead of the mean at SS in R13 (R12:
       up to 34.6 ps), and every port register is within 25.4 ps at SS, TT
       and FF. The feeder's registers are left to the placer (up to 53.2 um
       in R13), since their pins lie under the bank macros. Open in
       ``signoff/pending`` for that distance.
     - ``make spare-port-window`` in CI (fails on R12's closed layout);
       ``make spare-port-registers`` (fails on R11, R12 and R13, on R13 for
       the feeder's distance alone)
   * - R59
     - The repair stages that route changed nets again after the routing
       stage (the ECO stage and the closing stage) left M6 shorts in the
       bank channels in six of eight trial layouts of the mended RTL, and
       release 1.3's closing stage leaves 79 violations on it. The through
       bus crosses the channels on M6, where the channel logic also needs
       M6.
     - moderate
     - Open. Keeping a third of M6 back over the band overflowed global
       routing. R12 is the layout that closed, and R13 changes it by
       flavour swaps alone, which route no net again.
     - runs K1 to K8 in the run record, release 1.6
   * - R60
     - Partial-load power stays over 40% of full load (40.7% in R12 and
       R13).
       Lowering every lane's power alike raises the share, because two of
       the eight lanes (a quarter) run in partial load, while partial load
       is about 40% of full load.
     - moderate
     - Open in ``signoff/pending``, with its cause.
     - ``make spare-measure-power`` (in CI)
   * - R61
     - The feeder's inputs are padded for hold with delay cells, because
       its registers stand away from their pins and are clocked late, and
       the worst of them kept -0.4 ps of setup at SS on the flow's
       extraction of R12 (+4.3 ps on sign-off's parasitics).
     - minor
     - Handled. After the closing stage the delay cells of each feeder input
       path under 10 ps of setup at SS take the faster flavour, one at a
       time from the register back, while hold at FF keeps 10 ps: two cells
       in R13, whose slack gate reads +15.1 ps (+17.2 ps on sign-off's
       parasitics).
     - the slack gate on the release layout (in CI)
