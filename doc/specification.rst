Specification of the LoRA delta unit
====================================

The LoRA delta unit adds a low-rank adapter's correction to the activations of one
matrix-engine cluster. For each token of 256 BF16 activations x it computes

   y = s · B(Ax)

where A is r x 256 and B is 256 x r, both in FP8 E4M3, the rank r is 1 to 16 and
s = 2^e is a power of two with e from -8 to 7. The shrink h = Ax gives r BF16
values, and the expand gives the 256 BF16 outputs. Up to four adapters are held
at once, one per slot. The block is hardened once as a flat ASAP7 macro running
``clk`` at 1.2 GHz and is placed 32 times in the accelerator, one beside each
cluster.

Two kinds of traffic share the unit. Prefill sends tiles of up to 16 tokens that
use one adapter, so every factor word read serves all the lanes of the tile.
Decode sends single tokens with different adapters, and each lane gathers its own
factor words. The ports, the register ring and the order of events at them are
given in the interface document. This document describes how the unit works and
derives its sizes and budgets.

Units
-----

================= ==============================================================================
Unit              Contents
================= ==============================================================================
``act_buffer``    Four 256x128 SRAMs with 32 token entries, port write path, one broadcast read
                  per cycle to the lanes
``adapter_banks`` Sixteen 256x64 SRAMs in two groups of eight, holding four slot images
``feeder``        Feeder port register, one write holding register per bank, image valid bits
``bank_arbiter``  Grants bank reads to lanes and bank writes to the feeder
``gather_xbar``   Selects bank outputs onto four 64-bit return buses that run along the lanes
``mac_lane``      One token at a time: operand buffers, two E4M3 x BF16 multipliers, a pair of
                  three-stage FP32 adders on sixteen accumulators, scaler and rounder, output
                  register. ``LANES`` instances, 8 by default.
``out_collector`` Moves one full lane output register per cycle to the delta port
``scheduler``     Token queue, dispatch, groups, reference counts, every gate enable
``ring_if``       Ring framing and forwarding, ``ring_clk`` domain
``slot_table``    Ring copy of the slot table and lane enables, refusal rules, status copy
``ring_cdc``      Table transfer to the core and status snapshot back
``thru_pipe``     The two through-bus stages
Wrappers          ``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
================= ==============================================================================

A token travels as follows. Its eight beats are written into one buffer entry.
When it is complete and eligible the scheduler starts it on a free lane. The lane
fetches activation words from the buffer and factor words from the banks, runs the
shrink into h, then the expand, and fills its output register with one block of
16 outputs at a time. The collector sends each block on the delta port, tagged
with the token's tag.

Memories
--------

Activation buffer
~~~~~~~~~~~~~~~~~

Each of the 32 entries holds one token as 32 words of 128 bits. Activation word q
(elements 8q to 8q+7) of entry E is in macro q mod 4 at address {E, q[4:2]}. A
port beat b therefore writes one 128-bit word into each of the four macros at
address {E, b}, so the port can take a beat every cycle. The lanes read one word
per cycle, broadcast on a 128-bit bus with a capture strobe per lane. Port writes
take the macros first, but a lane request that has waited 7 cycles reserves the
next cycle, in which the port neither writes nor takes a beat. Such requests take
one reserved cycle each in rotating order. A lane requests its next word only
after the grant of the current one, so at most ``LANES`` requests wait, and a lane
gets the macros within 7 + ``LANES`` cycles.

A prefill tile fills 16 entries while the other 16 serve the lanes. An entry is
freed when its token's shrink has issued its last product, because the expand
reads no activations.

Adapter banks
~~~~~~~~~~~~~

A slot image is 1,024 words of eight E4M3 values, laid out as in the interface
document, section Factor feeder stream. Slots 0 and 1 live in banks 0 to 7 and
slots 2 and 3 in banks 8 to 15. Word w of slot s is at

   bank(s, w) = 8·(s >> 1) + ((w >> 1) + 4·(w & 1)) mod 8

   address(s, w) = {s[0], w[9:3]}

so each slot uses one half of its banks' 256 addresses. The rotation by
4·(w & 1) places the two words of one A column in banks four apart. A shrink at
rank 8 or below reads only even words, and without the rotation it would use only
the even banks. Feeder beat i of slot s carries words 8i to 8i+7, which land at
one address in all eight banks of the group.

The SRAMs are single-port and are not reset. The arbiter allows one access per
macro per cycle.

Factor reads
~~~~~~~~~~~~

A factor read takes three cycles from request to capture:

===== ========================================================================
Cycle Action
===== ========================================================================
t     The lane presents bank and address from its own registers, and the
      arbiter decides
t+1   Grant, SRAM inputs and return-bus selects are registered
t+2   The SRAM delivers, the 16:4 selection drives the return buses, and each
      lane selects one of the four buses
t+3   The lane captures the word on the rising edge that starts t+3
===== ========================================================================

Activation reads have the same shape. In every cycle the arbiter grants at most
one access per bank and at most four distinct reads, one per return bus. Lanes
that ask for the same bank word in the same cycle share one read and one bus.
Lane priority rotates every cycle. A feeder write held for a bank takes it in any
cycle with no read of that bank, and after 7 cycles of waiting it wins over reads,
so every held write completes within 8 cycles.

MAC lanes
---------

Schedule
~~~~~~~~

A lane issues up to two products per cycle, each to a different accumulator. Let
C = max(3, ceil(r/2)).

* Shrink: for k = 0 to 255, the lane spends C cycles on column k. In cycle c it
  issues A[2c][k]·x[k] into accumulator 2c and A[2c+1][k]·x[k] into 2c+1, for the
  rows below r. When r is 4 or less the cycles after ceil(r/2) are bubbles,
  because an accumulator is read in the align stage and written three cycles
  later.
* Expand: for block n = 0 to 15 and j = 0 to r-1, eight cycles issue
  B[16n+2c][j]·h[j] and B[16n+2c+1][j]·h[j] into accumulators 2c and 2c+1
  (c = 0 to 7). The sums after j = r-1 are scaled, rounded and written into the
  output register as block n.

Each accumulator therefore adds its products in element order, as the reference
model does. The pipeline stages are issue, multiply, align, add, normalise and
round, and scale and round to BF16. A lane stalls as a whole for a missing factor
word, a missing activation word, or an output register still claimed by the
previous block at the first issue of a block's last j. In-flight products always
complete.

Cycle counts
~~~~~~~~~~~~

========== ======= ============= ============= ================== ============
Rank r     C       Shrink cycles Expand cycles Products per cycle Useful share
========== ======= ============= ============= ================== ============
1          3       768           224           0.52               26 %
2          3       768           256           1.00               50 %
3          3       768           384           1.33               67 %
4          3       768           512           1.60               80 %
5          3       768           640           1.82               91 %
6          3       768           768           2.00               100 %
8          4       1,024         1,024         2.00               100 %
12         6       1,536         1,536         2.00               100 %
16         8       2,048         2,048         2.00               100 %
odd r >= 7 (r+1)/2 256(r+1)/2    128r          2r/(r+0.5)         r/(r+0.5)
========== ======= ============= ============= ================== ============

At rank 1 a block waits at its first issue until the collector has taken the
previous block, 14 cycles a block. In a group the collector takes one lane's block
per cycle, so at ranks 1 and 2 a group of L lanes takes 13 + L cycles a block (at
least 16 at rank 2), and 8 lanes take 1,131 cycles at rank 1 and 1,139 at rank 2
from the last beat 7 to the last block (4 lanes: 1,059 and 1,067).

A token makes 512r useful products. Between the shrink and the expand the lane
waits about 8 cycles for the last h values to leave the adder pipeline, and a
dispatch round costs up to one cycle per lane, so a rank-16 token occupies its lane
for about 4,104 cycles. During the shrink a lane reads one factor word per C
cycles (word 2k, and word 2k+1 above rank 8), and during the expand one per 4
cycles. It reads one activation word per 8C cycles.

Each lane prefetches activations one word ahead and keeps a factor-word FIFO of at
least two words filled by its own fetch engine.

Throughput
~~~~~~~~~~

A tile of 16 rank-16 tokens on 8 lanes runs in two passes of 8 tokens. Its tokens
start only when the whole tile is in the buffer, so the first pass starts after
the 128 beats of the tile have arrived.

====================================================== ============
Step                                                   Cycles
====================================================== ============
Tile arrives (128 beats) and is queued                 about 135
First dispatch round and first factor read             about 12
Two passes of 4,104                                    8,208
Last block through scaler, collector and port          about 16
Total                                                  about 8,371
Requirement                                            8,600
====================================================== ============

``tile_cycles`` is measured from the first activation beat to the last delta beat
of T = LANES / gcd(LANES, 16) back-to-back rank-16 tiles of one slot, divided by T.
Tokens of the next tile fill the lanes that a tile's last pass leaves free, so at
other lane counts a tile costs about 16 x 4,104 / LANES cycles, and the goal
tile_cycles x LANES / 8 <= 8,600 holds at every LANES from 4 to 10.

``mac_util_pct`` is the number of useful products divided by 2 x LANES x cycles,
from the first activation beat to the last delta block of the sustained mixed
workload. That workload is eight rounds over slots of ranks 16, 12, 10 and 8, each
round one tile of 16 or 8 tokens (in turn) of the next slot not under refill and
four decode tokens of random slots. Slot 3 is refilled at rank 14 and slot 2 at
rank 9 part way, and ``delta_tready`` stays high. It must reach 75 %. The schedule
itself wastes only the bubbles of odd ranks (r/(r+0.5), at least 94 % for ranks 9
to 15) and about 8 cycles per token, so the remaining losses come from stalls on
bank conflicts, refills and the delta port.

Scheduler
---------

Complete tokens enter an arrival-ordered queue. A decode token is eligible when
its slot's image is valid and the token is counted or its slot's entry is valid. A
prefill token needs the same and a closed tile, which is the case when a prefill
token at or after it in the queue carries ``act_tlast``. A counted prefill token is
also taken as closed once its slot's entry is invalid in the core, because tokens
waiting for the slot's new image can fill the buffer ahead of the tile's end while
the refill waits for its count. The pick reads the slot's image
and entry valid bits one cycle late, to keep them off its path, and a token that
is not counted also needs its entry valid in the current cycle, so a table
transfer that invalidates the slot stops its pick in the same cycle.

Whenever a lane is free and enabled and an eligible token exists, the scheduler
runs a dispatch round. It picks one token per cycle and holds it for the lowest
free lane, in this priority:

#. the oldest eligible prefill token, if the prefill age timer has passed
   8,192 cycles,
#. the oldest eligible decode token,
#. the oldest eligible prefill token.

All prefill picks of a round share the slot of the round's first prefill pick.
When no free lane or no eligible token is left, every held lane starts in the same
cycle, and the lanes that got prefill tokens form one group. The age timer counts
cycles while an eligible prefill token waits and is cleared when a prefill token is
picked, so decode traffic cannot starve prefill and decode tokens still go first
in normal operation.

Lanes of a group issue in step. Each lane exports a registered ready, and a lane
issues only when every lane of its group is ready. Their factor requests are then
identical and in the same cycle, and the arbiter serves them with one read. A
decode lane is a group of one.

A lane whose enable is cleared on the ring finishes its token and gets no new one.
Each token latches its slot's rank and scale when it starts.

Slot life cycle
---------------

A slot is ready when its entry is valid in the core copy of the table and its
image is valid. Each slot has a 6-bit reference count of the tokens bound to it:

* +1 when a token becomes complete while its slot is ready (the token is then
  counted),
* +1 when an uncounted token starts,
* -1 when a lane reports that a token's last block has been written.

A token that arrives while its slot is not ready is counted only when it starts,
which needs a ready slot. A token sent between the invalidation of an entry and
the refill, or after a core reset before its image, therefore cannot hold a
refill or an invalidation back, and a counted token always has a valid image.
Tokens counted before the invalidation still run, on the old image, and the
feeder cannot overwrite that image while the count is not zero. A counted prefill
token of a tile that is still open runs then too, without its tile's end, so the
tile is split across the refill.

Field writes to a slot (``SLOT_ID``, ``SLOT_RANK``, ``SLOT_SCALE``) are refused while
its entry is valid or its count is not zero. No token waiting for the old image can
then latch the new rank or scale.

A slot's image is dropped (its valid bit cleared) in the first cycle in which its
entry is invalid in the core copy and its count is zero. A host that writes the
entry valid again after the drop, before the new image has arrived, gets a slot
that waits for that image, and tokens can never run on the old factors with the
new rank and scale. The status snapshot shows the image invalid from the cycle of
the drop, so a read of ``REFCOUNT`` equal to 0 is never followed by a read of
``IMAGE`` taken before the drop. An image whose refill completes while its entry
is invalid and its count is zero is kept until the entry is next written invalid
and the count is zero.

The feeder takes beat 0 of a refill of slot s when the slot's image is not valid,
or when its entry is invalid and its count is zero. Beat 0 clears the image valid
bit, and the words of beat 127 set it. If the words of beat 127 complete in the
cycle of a drop, the new image is kept. A slot whose image is not valid has no
running token, because every refill starts with no running token and nothing
starts until the image is complete. The first condition lets you reload images
after a core reset while the table is already valid and tokens wait.

The core keeps the last rank and scale sent for each slot apart from the ones in
use, and moves them into use in any cycle in which the slot's count is zero,
unless the slot was ready in the cycle before and its entry is still valid. A
waiting token can start in such a cycle and is counted only in the next, so it
keeps the rank and scale of the image it starts on. In normal use this changes
nothing, because the ring side accepts field writes only
at a zero count. After a ring reset it keeps counted tokens on the rank and scale
of their image, and the new values take over once those tokens have finished.

A prefill token starts only when its tile is closed in the buffer, so the tokens of
a tile that find free lanes in one dispatch round start together and share factor
reads.

The host's sequence for a refill is given in the interface document, section
Using a slot. The count that the ring side shows is a snapshot, up to the crossing
bound old (interface document, section Registers), and the host waits that long
after invalidating an entry before it trusts a count of zero. The feeder's own
check uses the core's count, so a stale read can delay the refill but never
corrupt a running token.

Number formats
--------------

===================== ==== ======== ======== ======== ====================================
Format                Sign Exponent Fraction Bias     Notes
===================== ==== ======== ======== ======== ====================================
BF16                  1    8        7        127      Exponent 255: infinity or NaN
E4M3 (OCP FP8)        1    4        3        7        No infinity, NaN is S.1111.111,
                                                      largest 448
FP32 accumulator      1    8        23       127      Never subnormal
===================== ==== ======== ======== ======== ====================================

Every input with exponent field 0 is a zero of its sign, so subnormal inputs are
flushed. A product is exact: the 4-bit and 8-bit significands give a 12-bit
integer, the exponent is (ea − 7) + (ex − 127), and nothing is rounded or limited
in range. The accumulator adds each product with one rounding: the exact sum is
rounded to a 24-bit significand, to nearest with ties to even, with an unbounded
exponent, and only then checked against the FP32 range. The shrink result h and the
outputs are rounded the same way to an 8-bit significand. An output is scaled by
2^e exactly before its rounding. Every sum starts at +0.

The canonical NaN is 0x7FC00000 in FP32 and 0x7FC0 in BF16. The outcome of every
special case:

=========================================== ==============================================
Case                                        Result
=========================================== ==============================================
E4M3 NaN times anything                     NaN product
BF16 NaN times anything                     NaN product
Zero (or flushed input) times infinity      NaN product
Nonzero finite times infinity               Infinity, sign is the XOR of the signs
Zero times finite                           Zero, sign is the XOR of the signs
Accumulator or product NaN                  Canonical NaN
Infinity plus infinity of the other sign    Canonical NaN
Infinity plus finite, or same-sign infinity That infinity
Exact sum zero                              +0, or −0 when both operands are −0
Rounded sum above the FP32 range            Infinity of the sum's sign
Rounded sum below 2^-126                    Zero of the sum's sign
Accumulator NaN to BF16, with or without    0x7FC0
scale
Accumulator infinity to BF16                Infinity of its sign, for every scale
Accumulator zero to BF16                    Zero of its sign
Rounded h or output above the BF16 range    Infinity of its sign
Rounded output below 2^-126                 Zero of its sign
=========================================== ==============================================

The shrink result cannot underflow, because its accumulator is zero or at least
2^-126. It can overflow, since rounding 0x7F7FFFFF to 8 bits gives 2^128. Note
that a rounded value is tested against the range only after rounding, so a scaled
output just below 2^-126 can round up to 2^-126 and stay.

The reference model ``lora_model_pkg`` implements these rules with exact integer
arithmetic, and the model check runs them against values worked out separately.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each passes through
a two-flop ``reset_sync`` in its own domain and is then used as a synchronous,
active-high reset. While the synchronised core reset is asserted, every core clock
gate is held open (its enable is ORed with the reset), so gated flops see the
reset, and ``act_tready``, ``feed_tready`` and ``delta_tvalid`` are low.

A core reset alone clears the token queue, the buffer entries, the lanes, the
collector, the reference counts, the dropped-beat counters, the image valid bits
and the core copy of the table. The slot images in the SRAMs are not cleared, but
they are unusable until reloaded because their valid bits are cleared. The core
then keeps a reload request high until the ring side has sent the whole table, and
``act_tready`` stays low until then. The ring copy, and ring traffic, are not
affected. The through bus has no reset and keeps its two-cycle latency.

A ring reset alone returns the ring copy of the table to its reset values (every
entry invalid, rank 16, scale 0, every lane enabled), clears the framing and
``FLAGS``, and zeroes the ring's copy of the core status until the next snapshot.
The changed table is then sent to the core, so that the two copies agree after
every ring reset. Running and counted tokens finish on their image, rank and
scale. The image of each valid entry is then dropped as its count reaches zero,
an image loaded while its entry was invalid is kept (section Slot life cycle), and
tokens that arrive later wait until their slot is ready again.
The word that carries the table across is not reset and changes only while no
transfer is in flight, so a ring reset in any cycle of a transfer gives the core
either the old table or the new one. Ring bytes that arrive during the reset are
neither executed nor forwarded.

When both resets are asserted the unit returns to its power-on state apart from the
SRAM contents and the through-bus data. Either reset may be released first.

Minimum lengths
~~~~~~~~~~~~~~~

The core reset must reach every flop, including those behind clock gates, through
the synchroniser and the reset's distribution:

=============================================================== ===========
Step                                                            clk cycles
=============================================================== ===========
Edge lost when ``rst_n`` changes near it (metastability)        1
Two synchroniser flops                                          2
Distribution registers that the layout may add for 19,000 flops 2
Reset reaches the gate enables and the clock gate latches       1
One gated edge with reset asserted                              1
Required                                                        7
Specified minimum                                               16
=============================================================== ===========

The ring handshakes need no extra length, because the core holds its reload request
from the reset until a full transfer has arrived, whatever state the ring side was
in. The 16 cycles leave 9 cycles of margin for the reset tree.

The ring reset needs one edge lost to metastability, two synchroniser flops, one
distribution stage and one edge with reset asserted, 5 ``ring_clk`` cycles. It also
cuts any table request in flight. The request that the reset cuts must be answered
and its acknowledge cleared before the next transfer starts, or a slow core can
miss the next request and keep its old table. The core answers each edge of the
request within 4 ``clk`` cycles (one edge lost, two synchroniser flops and the
acknowledge register), so the reset must also last 6 ``clk`` cycles, which keeps
2 cycles of margin. The specified minimum is 8 ``ring_clk`` cycles and 6 ``clk``
cycles. At the rated clocks the 8 ``ring_clk`` cycles are 48 ``clk`` cycles and
cover both.

Clocks and crossings
--------------------

``clk`` runs at 1.2 GHz (833 ps) at SS, 0.63 V, 100 °C, with 25 ps setup and 8 ps
hold uncertainty. ``ring_clk`` runs at 200 MHz and is asynchronous to ``clk``. In
shift mode both run at 100 MHz.

Two crossings join the domains, each a four-phase request and acknowledge
handshake with two-flop synchronisers on request and acknowledge:

* the table transfer from the ring copy to the core copy (4 x {entry valid, rank,
  scale} and the lane enables), sent whenever the ring copy has changed or the core
  asks for a reload,
* the status snapshot from the core (reference counts, image valid bits, dropped
  counts, table loaded), which runs continuously.

Each side loads the crossing's data register before raising the request and holds
it until the acknowledge returns. The data registers are not reset, so a reset of
the sending side can never change them while the other side samples. The data
paths are constrained to one period of the receiving clock, well inside the
synchroniser's two cycles.

One full handshake takes about 1 ring cycle for the request, up to 4 ``clk`` cycles
on the core side (one edge lost, two synchroniser flops and the answer), 3 ring
cycles to synchronise the acknowledge, and the same again for the return to zero,
about 8 ``clk`` and 10 ring cycles. A table write that arrives just after a
transfer has started waits for it and then reaches the core up to 4 ``clk`` and 3
ring cycles into the next one, about 12 ``clk`` and 15 ring cycles in the worst
case. A status change is caught by the next snapshot and delivered in about the
same time. The interface document's crossing bound of 32 ``ring_clk`` cycles plus
16 ``clk`` cycles for both directions counts both clocks, because no ratio between
them is required, and keeps a factor of two over the ring cycles and 4 ``clk``
cycles over the core side.

Timing budgets
--------------

Port budgets are set against the mean clock arrival at the port registers:

================= ===============
Ports             Budget, in and out
================= ===============
``act_*``         333 ps
``delta_*``       333 ps
``feed_*``        458 ps
``thru_in_*``     417 ps in
``thru_out_*``    417 ps out
``ring_*``        2.25 ns on ``ring_clk``
================= ===============

Every port register sits at its pins, and every port register's clock must arrive
within 30 ps of the mean at each corner. Sign-off allows 5 % of the period
(41.7 ps), and the other 11.7 ps are kept for the spread that routing and the
repair add. Slow and fast corners use 5 % OCV, and the SRAMs, which have
typical-only views, are derated by 10 %.

An input's hold check at FF asks for about 40 ps of path from the port when its
register is clocked at the mean: the early derate on the reference register
and the late derate on the capture clock (about 24 ps together), the 8 ps
uncertainty, the library hold time and the flow's 5 ps margin. The through
bus's stage 1 registers are therefore clocked 18 ps ahead of the mean at SS
(about 14 ps at FF), which the window allows with the tree's spread of about
8 ps. The tree alone leads the west strip by up to 16 ps more, so after the
closing stage the buffers behind the stage-1 slice gates and the valid
register's clock buffer take the slower flavour (RVT), which changes no wire.
Their inputs then need one delay cell instead of two or three, and the
trunk needs less padding to the west strip. Stage 2 and the other port
registers stay at the mean, because a later stage 2 would take more padding
on the trunk, which switches in every cycle.

Bank read path
~~~~~~~~~~~~~~

The path from an SRAM's clock to a lane register is the critical one: the bank
read, the 16:4 selection in the channels, a return bus along up to 375 um of the
lane row and the lane's 4:1 selection must fit one cycle. The SRAM clock pins are
placed on an early branch of the tree, about 60 ps ahead of the registers' mean at
SS.

============================================================= =========
Item                                                          ps
============================================================= =========
Period                                                        833
Setup uncertainty                                             −25
SRAM clock to output, 218 typical plus 10 % derate (estimate) −240
Early SRAM clock at SS                                        +60
Lane register setup (estimate)                                −30
OCV on the unshared clock branches (estimate)                 −15
Left for selection, wire and lane select                      583
Same after 5 % derate of that logic                           555
============================================================= =========

The logic is allotted about 500 ps, which keeps about 55 ps for skew among
the 8 lanes' capture registers. The lead shrinks to about 33 ps at FF, which does
not cover the SRAM's 50 ps hold (55 ps with the derate, estimate) at its inputs.
Each SRAM input therefore gets one or two delay cells in its channel, and hold at
the fast corner is checked from the floorplan stage on.

The clock tree is built to this lead, and in run R6 (commit a78775e) the clock
tree stage gives 51.2 to 64.7 ps at SS. The routed layout of run R6 gives 53.4
to 67.7 ps (mean 59.4 ps) at SS and 34.8 to 46.4 ps at FF. The read path still
meets setup in the sign-off of run R6, where the worst setup slack at SS over
the whole design is +22.7 ps, on a lane's adder path.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.6 times as wide as it is high, sized for 62 %
starting utilisation. Utilisation is the standard-cell area at the floorplan
stage (after scan replacement, taps included) plus the macro area, divided by the
core area. With the estimated cell counts:

======================================================== ============
Item                                                     um²
======================================================== ============
19,000 scan flops at 0.36 um²                            6,840
53,000 other cells at 0.08 um²                           4,240
Taps and rounding                                        about 420
Standard cells                                           11,500
4 x 256x128 SRAM (16.72 x 84 um)                         5,618
16 x 256x64 SRAM (16.72 x 42 um)                         11,236
Total placed at floorplan                                28,354
Core at 62 %                                             45,732
======================================================== ============

At 1.6:1 the core is about 270.5 x 169.1 um. These figures are estimates. The
outline is fixed from the measured standard-cell area of the synthesis at RTL
freeze, and the limits then carry it.

The outline was frozen with the RTL, from the floorplan of run R4, which
measures the synthesized netlist: 13,372 um² of standard cells after scan
replacement, 222 um² of taps and 16,854 um² of macros, 30,448 um² in all. The
core at 62 % is therefore 49,110 um². At 1.6:1 that is 649 rows of 0.27 um
(175.23 um) by 5,190 sites of 0.054 um (280.26 um). Margins of 2.16 um east and
west and 1.35 um north and south, themselves in the ratio 1.6:1, give a die of
284.58 x 177.93 um (1.599:1). The flop count (23,443)
is above the estimate, which makes the core wider than the macro band needs.

The floorplan takes the frozen outline as it is and checks the starting
utilisation that it gives. After the RTL change of run R5 it measures
13,334 um² of standard cells after scan replacement (23,418 flops), 222 um² of
taps and 16,854 um² of macros, 61.9 % of the core.

The macro band also sets a lower bound on the width: six pairs of 41.4 um, two
through-bus strips and five gaps of about 2 um come to about 267 um. If the
measured cell area turns out much smaller, the band must be rearranged before the
outline is frozen, because the width cannot fall below this with 1.6:1 and 62 %
both kept.

Placement
~~~~~~~~~

All twenty SRAMs stand in one band along the south half, unrotated, in six pairs.
The two columns of a pair face each other across a channel of about 8 um, so the
west column is mirrored about its vertical axis to bring its M4 pins to the
channel. From west to east there are two activation pairs (one 256x128 per
column) and four bank pairs (two 256x64 stacked per column), which gives the band
a height of 84 um.

=============================== ============ =================================
Pair (west to east)             Macros       Contents
=============================== ============ =================================
1                               2 x 256x128  Activation macros 0 and 1
2                               2 x 256x128  Activation macros 2 and 3
3, 4                            8 x 256x64   Banks 0 to 7 (slots 0 and 1)
5, 6                            8 x 256x64   Banks 8 to 15 (slots 2 and 3)
=============================== ============ =================================

The channels hold each macro's address, write and hold-fix logic, the feeder's
write holding registers and the first level of the gather selection. The north
half holds the lane row (lane 0 at the west), the scheduler and collector at its
centre, the activation port registers along the north-west edge and the delta
port registers along the north-east edge. The four return buses and the activation
read bus run east to west along the top of the band, under the lanes.

Every port register of the ``act``, ``delta`` and ``thru`` ports starts global
placement at the centre of its pins, fixed, and detailed placement then legalises
it beside them. The feeder's registers are left to the placer.

The through bus keeps off the crossbar's layers. Its stage 1 stands in a strip
along the west edge and stage 2 in a strip along the east edge, and its wires run
straight across on M6, with M7 for jogs. The crossbar, return buses and lane logic
route on M2 to M5. The SRAMs block M1 to M4, so the bus passes over them.

Pins
~~~~

================ ====== ======= ============ =========================================
Edge             Layer  Pins    Spacing      Signals
================ ====== ======= ============ =========================================
West             M6     1,025   64 or 128 nm ``thru_in_*``, rising with the bit index
East             M6     1,025   64 or 128 nm ``thru_out_*``, bit i at the height of
                                             input bit i
North, west half M5     529     256 nm       ``act_*``
North, east half M5     271     499 nm       ``delta_*``
South            M5     524     317 nm       ``feed_*``, under the bank pairs
South, west end  M5     55      grouped      ``ring_*``, ``clk``, ``rst_n``, ``scan_*``
================ ====== ======= ============ =========================================

In run R6 every through-bus pin is on M6, and bit i stands at the same height on
the west and east edges. Neighbouring pins are 64 or 128 nm apart, with a gap of
about 2.1 um at each M8 supply strap. The M9 power straps are the block's supply
pins.

Clocking and clock gating
-------------------------

One ``clk`` tree is built from the core centre. The SRAM clock pins sit on an early
branch, the through bus's stage 1 registers 18 ps ahead of the mean at SS, and
the port registers are held within 30 ps of the mean arrival (see Timing
budgets). Gating cells are placed with their flops. ``ring_clk`` has its own
small tree in the south-west corner beside the ring logic.

The free-running trunk is built with BUFx8 to BUFx16f cells and then sized
down at its ends: a trunk buffer that drives four clock pins or fewer within
40 um takes BUFx4f, and the buffers behind each through-bus slice gate, about
30 stage registers each, take BUFx6f. The trunk and the bus's clocks draw the
same in partial and full load, so their ends are kept small.

Each lane has one clock gate ahead of all its registers and of its stage
gates. It is open while the lane starts, runs or finishes a token, while any
product, request or returned word is in flight, and while the output register is
claimed or full, so an idle lane stops its whole branch of the tree. Behind it
sit the gates of every lane stage and accumulator pair. Outside the lanes every
through-bus slice of at most 64 flops, every SRAM (its clock is gated by its chip
enable), the activation and feeder port registers, the holding registers and the
wait counters have gates. The control registers of the arbiter, the scheduler,
the feeder, the activation buffer and the collector sit behind one gate per unit,
which is open during reset, while a request is pending and while a register of
the unit is nonzero or has a changed input. The arbiter's rotating lane order is
held as a phase of ceil(log2 ``LANES``) bits that counts from 0 to ``LANES`` - 1
every cycle and wraps. After k cycles from reset lane i has rank
(i - k) mod ``LANES``, 0 being the highest. Only that
phase, the crossing's handshake and synchroniser flops, the reset synchronisers,
the ring framing and the two through-bus valid bits stay ungated, 26 of 23,418
flops at synthesis (99.9 % gated, against at least 92 %). An idle lane holds its
operand registers, so its multiplier inputs do not toggle. The scheduler drives
every lane and stage enable from a register one cycle ahead of its use, placed
near the lane.

In shift mode the clock gates' test enable (``scan_en``) holds them open.

Scan
----

Full scan with synchronous reset. Flops are replaced by scan flops after the
floorplan and stitched by location after the first global placement into 16
chains: chains 0 to 14 hold the core flops, balanced within one flop, and chain
15 holds the ring-domain flops, so no chain crosses a clock domain. In run R6 the
core chains hold 1,547 or 1,548 flops and chain 15 holds 205, so a load of the
longest chain takes 1,548 shifts, 15.5 us at 100 MHz.

``scan_en`` has its own buffer tree. Sign-off does not time ``scan_en``,
because both of its modes hold it constant. The layout flow times it with
``scan_en`` free, and in run R6 its tree takes 563 ps from the pin to the
slowest scan flop, with setup slack of +131.4 ps at SS and hold slack of +24.3
ps at FF.

Spare cells
-----------

Release 1.4 adds groups of spare cells to the layout of release 1.3, so that
you can fix the logic after tape-out by changing metal and via masks only. The
spare stage places the groups after placement and before the clock tree, with
every design cell held where release 1.3 placed it, and the tree, routing and
repair are then built anew. The plan below is kept in ``flow/spare_plan.tcl``,
which the spare stage builds and the spare check reads back.

Kinds
~~~~~

The spares are chosen from what the units hold. The lanes hold FP32 adders,
accumulators, stage enables and comparisons of counters and tags. The
scheduler holds queues, counters, compares and the grant and enable logic,
and the arbiter and crossbar hold selects and grants. The feeder, the
activation buffer and the collector hold handshakes, addresses and selects,
and the ring holds the framing, the slot table and flags. A fix in any of
them needs inverters and buffers, NAND and NOR terms, an AND-OR or OR-AND
term in an enable, the equality bits of a compare, a select, and now and then
a register. The kit has no two-input multiplexer, so a select is an AO22 with
one select leg taken through the group's inverter. A register is a scan flop,
and one tie cell holds every input of the group low until a spare is used.

Every spare is an LVT cell, the flow's main flavour. The spares add no SLVT
cell, so the SLVT share stays within 28 %. The areas are the SIZE lines of the
kit's LVT LEF, and every cell name ends in ``_ASAP7_75t_L``.

============ ========== ========== ========== ============
Kind         Cell       Full group Gate group Area (um²)
============ ========== ========== ========== ============
``inv``      INVx2      2          2          0.0583
``buf``      BUFx2      2          2          0.0729
``nand2``    NAND2x1    2          2          0.0875
``nor2``     NOR2x1     2          2          0.0875
``aoi21``    AOI21x1    1          1          0.1166
``oai21``    OAI21x1    1          1          0.1166
``xnor2``    XNOR2x1    2          2          0.1750
``mux``      AO22x1     1          1          0.1312
``flop``     SDFHx1     2          0          0.3645
``tie``      TIELOx1    1          1          0.0437
Total                   16         14
============ ========== ========== ========== ============

A full group takes 2.0995 um² and a gate group 1.3705 um².

Group size
~~~~~~~~~~

A full group holds the largest fix planned in one unit, 13 gates and 2 flops.
The case that sets it is a lane's accumulator control, where a stage enable
gets one more term with a registered qualifier. One group holds that fix when
the qualifier compares 2 bits of a counter: two XNOR2 for the compare, a
NAND2 and NOR2 tree to join the bits, the AOI21 or OAI21 for the enable term,
the AO22 as a select, and the two flops. A 4-bit compare needs four XNOR2 and
therefore two groups. A fix larger than one group takes the neighbouring
group as well (see Placement and reach).

Using a spare
~~~~~~~~~~~~~

A spare is used by a change of metal and vias only. Its inputs are taken off
the group's tie net and joined to the functional nets, and its output, which
is unconnected until then, is wired to its loads. An input that the fix wants
low can stay on the tie net, so an AOI21 with B low serves as a NAND2 and an
AO22 with one leg low as an AND2. The functional driver of an ECO net into a
spare must drive the added wire and pin as well. Where that driver is weak,
or its net is already near the slew limit, the ECO takes a spare buffer first
and feeds the spare from it.

A spare flop also needs a clock, a reset and a place in the scan chains:

* Clock. CLK joins the gated leaf clock net of the clock gate that serves the
  registers the flop works with, the GCLK net of that unit's ICG (in a lane,
  the gate of the stage or accumulator pair). This adds one load and a short
  branch to that leaf. Until a flop is used its CLK stays on the tie net, and
  no spare flop sits on a clock net, because a dont_touch flop on a clock net
  would stop the tree builder.
* Reset. ASAP7's scan flops have no reset pin, and every register of the
  design is reset synchronously from its domain's synchronised reset. A spare
  flop is reset the same way. Its D input is gated with the unit's
  synchronised reset through a spare NOR2 or AOI21, or through a NAND2 and
  INV where the fix needs an AND. A ring flop takes the ring's synchronised
  reset. The flop drives QN only, and the fix takes that inversion into
  account.
* Scan. By default a used flop joins the chain of its clock gate. The scan net
  between two neighbouring flops of that chain behind the same gate is cut
  and wired through the spare, into its SI and out of its QN, and its SE
  joins the ``scan_en`` tree. QN inverts, as at every flop of the chains, so
  the chain's inversion count changes and the scan pattern set must be
  updated for it. The chain grows by one flop, so chains 0 to 14 are then
  balanced within two flops instead of one, and the scan targets of that
  release must state the new bound. A flop may instead stay off the chains,
  with SI and SE left on the tie net. It is then unscanned, and its faults
  are not covered.

Placement and reach
~~~~~~~~~~~~~~~~~~~

The groups are placed by region, following the floorplan and the data flow.
A region is a set of units found by the leading part of their instance names.
Cells of no unit (repair and hold buffers and the top-level synthesized
cells) belong to no region, and the groups of region ``core`` serve them
where no unit's group reaches. The group counts below are those that the
spare stage gives on the placement of run R12.

====================== ================================ ========== ============ ======
Region                 Instances                        Group      Flops on     Groups
====================== ================================ ========== ============ ======
``lane0`` to ``lane7`` ``lane[0]`` to ``lane[7]``       full       ``clk``      51
``xbar``               ``arbiter``, ``banks``           full       ``clk``      3
``sched``              ``sched``, ``crossing``,         full       ``clk``      4
                       ``core_reset``
``feed``               ``feed``                         full       ``clk``      4
``act``                ``activation``, ``collector``    full       ``clk``      9
``ring``               ``ring``, ``ring_reset``,        full       ``ring_clk`` 2
                       ``slots``
``thru``               ``thru``, ``thru_west``          gates only none         4
``core``               cells of no unit                 full       ``clk``      1
====================== ================================ ========== ============ ======

Lanes 0 to 7 get 5, 6, 6, 7, 7, 6, 8 and 6 groups. The ``xbar`` groups stand
in the crossbar and arbiter band above the macros. The ring's spare flops are
clocked by ``ring_clk`` once used, and they are the only spare flops that a
ring fix may take. The through bus's two-cycle latency is fixed by the
neighbouring engine, so a fix there adds no register, and the ``thru`` groups
beside the two strips hold gates only.

The core is divided into 8 x 5 tiles of 35.03 x 35.05 um. A region gets one
group at the centre of its cells in every tile where it has at least 250
cells, and a region with no such tile gets one group in its fullest tile. The
stage then measures, for every logic cell, the distance to the nearest spare
of each kind that the cell needs. While a cell lies beyond 75 um, it adds a
group at the centre of the uncovered cells of that cell's tile, named after
the region that holds most of them (``core`` where none does, ``ring`` for a
ring cell, ``thru`` for a cell that needs gates only). On R12's placement this added
``spare_core_0`` for 321 cells in the south-west corner (up to 113.7 um away),
``spare_ring_1`` for five ring cells there (up to 111.8 um away) and
``spare_thru_3`` for seven cells beside the east strip (up to 77.2 um away). The
planning bound is 14 um inside the check's 89 um, which covers the
legaliser's displacement (8.6 um at most on R12, 6.3 um on R11) and the
cells that the tree and repair stages add beside their nets. The groups are
legalised into free sites with every design cell held. The instance names
are ``spare_<region>_<group>_<kind>_<index>`` (for example
``spare_lane3_1_nand2_0``), with the groups of a region numbered from west to
east. The tie cell of a group is ``spare_<region>_<group>_tie_0``, and its
output drives the tie net ``spare_<region>_<group>_lo``. Every spare and every
tie net is marked dont_touch. The spare stage writes the list of spares with
kind, region, group, cell and position to ``spare_cells.txt`` in the layout's
folder.

Every logic cell must be within 89 um (Manhattan, centre to centre) of a
spare of each kind that its region plans. A core cell needs a flop of a core
region, a ring cell a ring flop, a through-bus cell the gate kinds only, and
a cell of no region the full mix with a core flop. The bound comes from the
wire that an ECO net can run at SS inside the slew limit without a repeater.
``scripts/spare_reach.py`` reads each kind's output transition tables from
the kit's SS LVT Liberty and finds the longest wire L for which the slew at
the far end stays within a target:

   slew = sqrt(s(C)² + (0.84 · r L · c L)²),   C = c L + 1 fF

where s(C) is the cell's worst output transition at load C with 80 ps at its
input, r and c are the flow's signal wire values (32.3 ohm/um and
0.173 fF/um), 1 fF is the sink's pin and 0.84 (2.2 x 0.38) gives the 10 to
90 % rise at the far end of a distributed RC line. A routed ECO net is taken
as 1.25 times the Manhattan distance.

=========== ========== ============== ========== ==============
Cell        Reach at   Distance at    Reach at   Distance at
            320 ps     320 ps         256 ps     256 ps
=========== ========== ============== ========== ==============
INVx2       217.8 um   174.2 um       185.5 um   148.4 um
BUFx2       218.3 um   174.6 um       186.5 um   149.2 um
NAND2x1     141.1 um   112.9 um       112.3 um   89.8 um
NOR2x1      147.5 um   118.0 um       117.7 um   94.1 um
AOI21x1     147.0 um   117.6 um       116.7 um   93.4 um
OAI21x1     146.0 um   116.8 um       116.2 um   93.0 um
XNOR2x1     146.5 um   117.2 um       116.7 um   93.4 um
AO22x1      144.5 um   115.6 um       116.2 um   93.0 um
SDFHx1      143.6 um   114.8 um       114.7 um   91.8 um
=========== ========== ============== ========== ==============

The target is 256 ps, 80 % of the 320 ps limit. The formula leaves out the
coupling to neighbouring wires, which slows the edge, and the router's
extraction differs from sign-off's, so the full limit would leave an ECO net
with no margin at sign-off. The weakest kind, NAND2x1, sets the bound. It
reaches 112.3 um at 256 ps, where it drives 20.5 fF with an output slew of
249.0 ps of its own. Over the detour of 1.25 that is 89.8 um, rounded down to
89 um.

The tile pitch of 35 um keeps most cells well inside that bound. A group at
the centre of its region's cells in a tile lies within 70 um of every cell of
the tile. A fix that needs a second group takes the nearest one with the
kinds that it lacks, which need not lie within the bound of every cell of the
fix. The bound itself holds for the nearest spare of each kind, and the spare
check measures it on the final layout.

Cost
~~~~

=============================== ===============================================
Item                            Cost
=============================== ===============================================
Spare cells                     1,240 in 78 groups: 74 full groups of 16 and
                                4 gate groups of 14
Area                            160.9 um², about 1.09 % of the standard-cell
                                area of run R8 (about 14,816 um²)
Utilisation                     The spares add 0.33 points (160.9 um² over
                                the 49,110 um² core) to release 1.3's
                                utilisation.
Routing                         78 tie nets, each short and inside its group.
                                The outputs are unconnected.
Power                           Leakage only, at every load, because no spare
                                input is on a switching net and none is on a
                                clock net. On run R13 their leakage is 1.55 uW
                                at TT at every load.
Standard cells of the layout    90,064 on run R13, of which 1,240 spares
=============================== ===============================================

Checks
~~~~~~

``make spare-check`` reads the final layout and the list of spares and holds
them to the plan. It fails when any of these is found:

* a line of the list that does not parse, or whose name disagrees with its
  kind, region, group or cell,
* a group whose mix differs from the plan, or a region without a group,
* a listed spare that is missing from the layout, of another cell, without
  dont_touch, not placed, off the rows and sites, outside the core or over
  another instance, or a spare in the layout that the list lacks,
* a spare input that is not on its group's tie net, a tie net with a second
  driver, a functional load or no dont_touch, a spare output with a load, or
  a spare pin on a clock net,
* a logic cell more than 89 um from the nearest spare of a kind that it
  needs. Taps, fill, tie cells, clock tree cells and macros are not counted.

It reports the spares by region and kind, the logic cells of each region with
the number beyond reach, and the worst distance for each kind, and its last
line is ``SPARE CHECK PASS`` or ``SPARE CHECK FAIL``. An error of any kind,
such as a missing file, fails it. ``make spare-check-bad`` runs the check on
two spoilt copies of the layout, one with a NAND2 removed and one with an
XNOR2 input moved onto a functional net, and passes only when each fails
with its own fault named.

The counting checks hold the spares apart. The floorplan check passes
``spare flops tied low`` when every spare flop is an SDFHx1 with CLK, D, SE
and SI on a TIELO cell, and ``spare flops on no chain`` when none is on a
chain. Its ``flop clocks`` and ``every flop chained`` lines count the scan
flops without the spares, and it prints the scan flops on the 16 chains, the
spare flops and the sum (23,418, 148 and 23,566 on run R13). The cell check
counts the spares among the standard cells, with a goal of at most 93,236,
release 1.3's 92,000 with the 1,236 spares that the plan first gave on top.
Its clock-gating share counts the unused spare flops as ungated, because
their clocks end at a tie cell, and comes to 99.3 % of the flops on run R13
(23,392 of 23,566, at least 92 %).

Power
-----

Grid
~~~~

The grid has rails on M1 and M2, vertical straps on M5 and a mesh on M8 and M9,
whose M9 straps are the block's supply pins. M6 and M7 carry only via stacks, so
their tracks stay free for the through bus. The SRAMs are joined by M5 straps
over their M4 supply pins. Static IR drop must stay within 3 % of the supply on
each rail, judged with 3 mW per 256x64 and 5 mW per 256x128 SRAM at full rate
(68 mW for all twenty) added to the cells' own power. Sign-off's IR-drop check
on run R6 counts 76.7 mW for the macros, because it adds the 8.7 mW that the
SRAMs' own Liberty views give, and both SRAM figures are estimates.

The block is fed over its M9 pins, which the accelerator's grid continues. The
block is placed 32 times in the accelerator, and the drop in the chip grid and
the drop inside the block add. The 3 % per rail is therefore the limit for the
sum of the block's drop and the chip grid's drop at the block's supply pins.
Sign-off holds the block's own drop, found with ideal supplies at its M9 pins,
to the same 3 %. Run R6 gives 0.67 % on VDD and 0.73 % on VSS inside the block
(estimates, because they rest on the SRAM figures), which leaves the chip grid
2.33 % and 2.27 % (16.3 and 15.9 mV of 0.7 V).

Targets
~~~~~~~

Power is measured on the routed database with activity from three testbench runs:

=================== ======================================== =============================
Run                 Activity                                 Target, standard-cell power
=================== ======================================== =============================
``test=workload``   Full load, mixed prefill and decode      Reference (100 %)
``test=partial``    A decode stream keeping exactly two      At most 40 % of full load
                    lanes busy
``test=idle``       Clock running, table loaded, no valid    At most 15 % of full load
                    input
=================== ======================================== =============================

The lanes hold about 78 % of the cells, so two busy lanes of eight draw about
20 % of full load in the lanes, and the clock tree trunk, scheduler, arbiter and
banks must stay within the remaining 20 %. At idle only the ungated flops and the
tree above the lane gates and the other gates toggle.
