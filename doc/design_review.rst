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
