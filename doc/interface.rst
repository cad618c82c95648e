Interface of the LoRA delta unit
================================

The unit ``lora_delta`` takes tokens of 256 BF16 activations on its activation
port, computes y = s·B(Ax) with the adapter of the token's slot, and returns the
256 BF16 outputs on its delta port in sixteen blocks. Adapter images arrive on the
feeder port, and the slot table and lane enables are written over the register
ring. A 1,024-bit bus from the neighbouring engine passes through the unit with
two cycles of latency.

Every output is driven directly from a register, and every input is sampled on
the rising edge of its own clock. The streaming ports follow AXI4-Stream: a beat
is transferred in a cycle in which both ``tvalid`` and ``tready`` are high, and a
master that raises ``tvalid`` holds its beat until it is taken. The unit never
makes ``tready`` depend on ``tvalid`` in the same cycle. TKEEP, TSTRB and TDEST
are not used, so every byte of every beat is valid. Data outputs are meaningful
only while their valid is high.

``LANES`` is the number of MAC lanes (default 8, range 4 to 10). It changes no
port width.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ========== ================================================
Name            Dir   Width Clock      Meaning
=============== ===== ===== ========== ================================================
``clk``         in    1     own        Core clock, 1.2 GHz (833 ps)
``rst_n``       in    1     async      Core reset, active low
``ring_clk``    in    1     own        Ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``  in    1     async      Ring reset, active low
``scan_en``     in    1     ``clk``    Scan shift enable, low in functional mode
``scan_in``     in    16    ``clk``    Scan chain inputs, chain c on bit c
``scan_out``    out   16    ``clk``    Scan chain outputs
=============== ===== ===== ========== ================================================

Chains 0 to 14 hold core flops and chain 15 holds the ring-domain flops. In shift
mode both clocks run at 100 MHz and ``scan_en`` is high.

Activation in (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ======= ============================================
Name                Dir   Width Clock   Meaning
=================== ===== ===== ======= ============================================
``act_tvalid``      in    1     ``clk`` Beat valid
``act_tready``      out   1     ``clk`` Beat accepted when high with ``act_tvalid``
``act_tdata``       in    512   ``clk`` 32 BF16 activations, element i at [16i+15:16i]
``act_tuser``       in    14    ``clk`` Token fields, see below
``act_tlast``       in    1     ``clk`` On beat 7 of the last token of a tile
=================== ===== ===== ======= ============================================

======== =============================================================
Bits     ``act_tuser`` field
======== =============================================================
[7:0]    Token tag, returned on ``delta_tid``
[9:8]    Slot (adapter) of the token
[10]     1 for a decode token, 0 for a prefill token
[13:11]  Beat index within the token, 0 to 7
======== =============================================================

Delta out (AXI4-Stream master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ======= ============================================
Name                Dir   Width Clock   Meaning
=================== ===== ===== ======= ============================================
``delta_tvalid``    out   1     ``clk`` Block valid
``delta_tready``    in    1     ``clk`` Block taken when high with ``delta_tvalid``
``delta_tdata``     out   256   ``clk`` 16 BF16 outputs, element m at [16m+15:16m]
``delta_tid``       out   8     ``clk`` Token tag
``delta_tuser``     out   4     ``clk`` Output block n, 0 to 15
``delta_tlast``     out   1     ``clk`` High on block 15
=================== ===== ===== ======= ============================================

Factor feeder (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ======= ============================================
Name                Dir   Width Clock   Meaning
=================== ===== ===== ======= ============================================
``feed_tvalid``     in    1     ``clk`` Beat valid
``feed_tready``     out   1     ``clk`` Beat accepted when high with ``feed_tvalid``
``feed_tdata``      in    512   ``clk`` Eight factor words, word 8i+j at [64j+63:64j]
``feed_tuser``      in    9     ``clk`` [1:0] slot, [8:2] beat index i, 0 to 127
``feed_tlast``      in    1     ``clk`` High on beat 127 of an image
=================== ===== ===== ======= ============================================

Through-bus ports
~~~~~~~~~~~~~~~~~

=================== ===== ===== ======= ============================================
Name                Dir   Width Clock   Meaning
=================== ===== ===== ======= ============================================
``thru_in_valid``   in    1     ``clk`` Neighbour's result valid, west edge
``thru_in_data``    in    1024  ``clk`` Neighbour's result, west edge
``thru_out_valid``  out   1     ``clk`` ``thru_in_valid`` two cycles earlier, east edge
``thru_out_data``   out   1024  ``clk`` ``thru_in_data`` two cycles earlier, east edge
=================== ===== ===== ======= ============================================

Ring ports
~~~~~~~~~~

=================== ===== ===== ============ ========================================
Name                Dir   Width Clock        Meaning
=================== ===== ===== ============ ========================================
``ring_in_valid``   in    1     ``ring_clk`` Byte valid
``ring_in_data``    in    8     ``ring_clk`` Frame byte
``ring_out_valid``  out   1     ``ring_clk`` Forwarded byte valid
``ring_out_data``   out   8     ``ring_clk`` Forwarded or response byte
=================== ===== ===== ============ ========================================

The unit has 3,429 signal pins.

Activation stream
-----------------

A token is eight beats in order, beat b carrying x[32b] to x[32b+31]. The tag,
slot and decode fields are taken from beat 0 and are ignored on beats 1 to 7.
Beats of two tokens never interleave. A token is complete when its beat 7 has
been written into the activation buffer, and only complete tokens are scheduled.

A tile is a run of 1 to 16 prefill tokens of one slot, closed by ``act_tlast`` on
beat 7 of its last token. Decode tokens may be sent between the tokens of a
tile. ``act_tlast`` is ignored on decode tokens and on beats 0 to 6. A prefill
token is not started until its tile is closed, so the host must close a tile
after at most 16 prefill tokens. A counted prefill token whose slot's entry
becomes invalid in the core starts without waiting for its tile to close, and
the rest of that tile arrives uncounted and waits for the new image. If the 32
buffer entries fill with prefill tokens of an unclosed tile, the port stalls
until a core reset. A tile whose
tokens carry different slots is computed correctly but its tokens do not share
factor reads.

Tags are returned unchanged. The unit does not check them, so two tokens in
flight with one tag produce blocks that only their order within each token can
tell apart. Keep tags unique among tokens in flight.

The port expects beat 0, then beats 1 to 7. A beat with another index is taken
(its handshake completes), dropped and counted in ``ACT_DROPPED``, and any partial
token is abandoned. The port then waits for a beat 0.

``act_tready`` is low in these cycles:

* while the core is in reset, and after it until the core copy of the slot table
  is loaded (``CORE_STATUS[0]``),
* while every one of the 32 buffer entries holds a complete token. When the
  last entry is filled the port can still take the next beat into its register,
  and that token then waits for a free entry.
* in a cycle given to a lane that has waited 7 cycles for an activation word,
  which can fall in the middle of a token. Each lane that has waited 7 cycles
  takes one such cycle, so with several lanes waiting they follow one another
  (``LANES`` in a row for a group), and a lane gets the macros within
  7 + ``LANES`` cycles.

Delta stream
------------

Each token returns sixteen beats, block n carrying y[16n] to y[16n+15], in the
order n = 0 to 15, with ``delta_tlast`` on block 15. Blocks of different tokens
interleave at block boundaries, so each tag is its own stream. The order of tokens
on the port is free: decode tokens overtake prefill tokens, and tokens of one tile
finish in any order. Results are bit-exact to the reference model (the
specification, section Number formats).

``delta_tready`` may stay low for any time. Lanes then stall with full output
registers, tokens stop leaving the buffer, and ``act_tready`` falls once no entry
is free. Nothing is lost. The only case in which ``delta_tvalid`` falls without a
handshake is a core reset, which discards the block.

Factor feeder stream
--------------------

A slot image is 1,024 words of 64 bits, sent as 128 beats in order, beat i
carrying words 8i to 8i+7. A word holds eight E4M3 values, value v at
[8v+7:8v]. Words 0 to 511 hold A (r x 256) and words 512 to 1023 hold B
(256 x r), for r up to 16:

========================= ==================== =================
Word                      Value v holds        Range
========================= ==================== =================
2k + h                    A[8h+v][k]           k 0..255, h 0..1
512 + 32n + 2j + h        B[16n+8h+v][j]       n 0..15, j 0..15, h 0..1
========================= ==================== =================

Rows of A and columns of B at or above the slot's rank are never read, so their
contents are free.

Beat 0 of a refill of slot s is accepted when slot s has no valid image, or when
its entry is invalid and its reference count is zero. Until then it waits in the
port register and ``feed_tready`` stays low. Beat 0 clears the slot's image
valid bit, and the bit is set once the words of beat 127 are written. The words of
every accepted beat are written within 8 cycles. The port takes at most one beat
every two cycles, and fewer while gathers hold the group's banks.

The port then expects beats 1 to 127 of the same slot. A beat with another index
or slot, including a new beat 0, is taken, dropped and counted in
``FEED_DROPPED``. The refill is abandoned, its image stays invalid, and the port
waits for a beat 0. While the port waits for beat 0, a beat with another index is
taken, dropped and counted in ``FEED_DROPPED``. ``feed_tlast`` is not used by the
unit.

Through bus
-----------

``thru_out_valid`` equals ``thru_in_valid`` two ``clk`` cycles earlier, in every
cycle and through either reset. When ``thru_in_valid`` is high, ``thru_out_data``
equals ``thru_in_data`` two cycles later. The data stages load only on their own
valid, so when valid is low ``thru_out_data`` keeps the last valid data. The stages
have no reset. ``thru_out_valid`` is known two cycles after ``thru_in_valid`` is
driven, which the 16-cycle core reset covers. Bit i leaves the east edge at the
height at which it enters the west edge.

Register ring
-------------

Frames
~~~~~~

A frame is three bytes on ``ring_in_data`` in three consecutive cycles with
``ring_in_valid`` high. Frames may follow each other without a gap, and a cycle
with ``ring_in_valid`` low ends any partial frame. The first frame after a ring
reset needs such a cycle before it (section Resets).

====== ================ ================================================
Byte   Bits             Content
====== ================ ================================================
0      [7] resp         1 for a response, 0 for a request
0      [6:0] hop        Number of units still to pass
1      [7] write        1 for a write, 0 for a read
1      [6:0] addr       Register address
2      [7:0] data       Write data, or read data in a response
====== ================ ================================================

Every byte is forwarded to ``ring_out`` one ``ring_clk`` cycle after it arrives,
so the valid pattern is kept. A response passes unchanged. A request with hop
not zero passes with hop decreased by one. A request with hop zero is for this
unit. It is executed when its byte 2 arrives and leaves as a response: byte 0 is
0x80, byte 1 is unchanged, and byte 2 is the read data, or for a write 0x00 if
accepted and 0xFF if refused. A frame cut short is forwarded as far as it came
and is not executed.

Registers
~~~~~~~~~

Slot s (0 to 3) has four registers at 4s to 4s+3.

======= ================ ===== ====== ===== ===========================================
Address Name             Bits  Access Reset Meaning
======= ================ ===== ====== ===== ===========================================
0x00+4s ``SLOT_ID``      [7:0] RW     0x00  Adapter ID, kept for the host only
0x01+4s ``SLOT_RANK``    [4:0] RW     16    Rank r, 1 to 16
0x02+4s ``SLOT_SCALE``   [3:0] RW     0     Scale exponent e, two's complement, s = 2^e
0x03+4s ``SLOT_CTRL``    [0]   RW     0     Entry valid
0x10    ``LANE_EN_LO``   [7:0] RW     0xFF  Enables of lanes 7 to 0
0x11    ``LANE_EN_HI``   [7:0] RW     0xFF  Enables of lanes 15 to 8
0x12    ``FLAGS``        [0]   RW1C   0     Write refused, sticky, cleared by writing 1
0x14+s  ``REFCOUNT``     [5:0] RO     0     Reference count of slot s
0x18    ``IMAGE``        [7:0] RO     0     [3:0] image valid, [7:4] entry valid
0x19    ``ACT_DROPPED``  [7:0] RO     0     Dropped activation beats, saturating
0x1A    ``FEED_DROPPED`` [7:0] RO     0     Dropped feeder beats, saturating
0x1B    ``CORE_STATUS``  [0]   RO     0     Core copy of the slot table loaded
======= ================ ===== ====== ===== ===========================================

Unused bits read 0 and are ignored on writes. Lane enable bits at or above
``LANES`` read 0. Reads of unmapped addresses return 0x00. ``IMAGE[7:4]`` shows the
ring copy of the entry valid bits. ``REFCOUNT``, ``IMAGE[3:0]``, ``ACT_DROPPED``,
``FEED_DROPPED`` and ``CORE_STATUS`` are read from the latest status snapshot of
the core. A change in the core shows in them within 32 ``ring_clk`` cycles plus
16 ``clk`` cycles, the crossing bound.

A write is refused (response 0xFF, ``FLAGS[0]`` set, register unchanged) when it
is:

* to ``SLOT_ID``, ``SLOT_RANK`` or ``SLOT_SCALE`` of a slot whose entry is valid or
  whose ``REFCOUNT`` is not zero,
* to ``SLOT_RANK`` with data outside 1 to 16 (the whole byte is checked),
* to a read-only or unmapped address.

Writes to ``SLOT_CTRL``, the lane enables and ``FLAGS`` are always accepted.

The core holds its own copy of entry valid, rank, scale and lane enables. Every
accepted write that changes the table makes the unit send the whole table to the
core, and the core copy holds the write within the crossing bound after the
write's byte 2, unless the core is in reset. The core keeps the last rank and
scale sent for each slot and puts them in use in any cycle in which that slot's
reference count is zero and no waiting token of the slot can start, so tokens
keep the rank and scale of their image. A lane whose enable is cleared finishes its token and then gets no
new one. With every lane disabled no token starts.

Using a slot
------------

A token is bound to its slot when its beat 7 is written. The slot's reference
count covers the token until its last block has been scaled. A slot is ready
when its entry is valid and its image is valid. The token is counted at once if
its slot is ready then, and otherwise when it starts. A token starts only when its
slot has a valid image and the token is counted or its slot is ready, so a token
sent for an invalid entry waits, reserves no lane and lets tokens of other slots
pass. Each token takes the rank and scale of its slot when it starts.

The image is dropped, and ``IMAGE[s]`` reads 0, as soon as the entry is invalid
in the core and the count is zero. An image loaded after that is kept, and every
validation after the image has been dropped needs a new image, even of the same
adapter.

Program a slot for the first time, or change its adapter, in this order:

#. Write ``SLOT_CTRL`` of the slot to 0.
#. Wait for the crossing bound, then read ``REFCOUNT`` of the slot until it is 0.
   Tokens counted before step 1 finish on the old image in the meantime, those of
   an unclosed tile too.
#. Stream the 128 beats of the new image on the feeder port. ``IMAGE[s]`` reads 1
   once its last words are written.
#. Write ``SLOT_ID``, ``SLOT_RANK`` and ``SLOT_SCALE``. A refused write is retried.
#. Write ``SLOT_CTRL`` to 1 after the last beat has been accepted.

Tokens of the slot sent after the wait of step 2 wait and run on the new image
with the new rank and scale. If step 5 comes before the image is complete, the
slot waits for the image, and no token runs on the old one. Without the wait in
step 2 a read can return a count taken before the core saw step 1.

Where requests meet
-------------------

=============================================== ================================================================
Requests                                        Outcome
=============================================== ================================================================
Gathers of several lanes to one bank word in    One read, returned to all of them in the same cycle
one cycle
Gathers to one bank at different addresses      One is granted, lane priority rotates every cycle, the others
                                                retry. At most 4 distinct reads are granted per cycle.
Feeder write against gathers to its bank        The write waits while reads hold the bank, for at most 7
                                                cycles, then wins. Reads and writes never meet on one word,
                                                because a slot under refill has no running token.
Activation port write against lane reads        The port writes first. Each lane that has waited 7 cycles
                                                takes a cycle of its own with ``act_tready`` low, so a lane gets
                                                the macros within 7 + ``LANES`` cycles (section Activation
                                                stream). They never meet on one entry, because an entry is
                                                reused only after its token's last read.
Refill against tokens of its slot               Beat 0 waits until the slot has no valid image, or its entry is
                                                invalid and its count is zero. Tokens of the slot then wait
                                                until the image is complete and run on the new image.
Two refills of one slot back to back            A beat 0 of slot s taken after beat 127 of the previous refill
                                                of s, before that refill has written its last words, starts a
                                                new refill, and the previous image is never used.
Slot table write against running tokens         Running tokens keep the rank and scale they took at start.
Slot table write against waiting tokens         Field writes are refused while the entry is valid or the count
                                                is not zero. After ``SLOT_CTRL`` is written to 0, counted
                                                tokens still run on the old image and new tokens wait.
Tokens on the delta port                        Blocks of one tag in order 0 to 15, tags interleaved, token
                                                order free
Two ring writes to one register                 Executed in ring order, the later one stays. The core may or
                                                may not see the earlier one.
Ring write during a table transfer              The transfer carries the table as it was when it started, and
                                                the write causes one more transfer. The core never holds a
                                                mix of two tables.
=============================================== ================================================================

Resets
------

``rst_n`` must be low for at least 16 ``clk`` cycles, and ``ring_rst_n`` must be low
for at least 8 ``ring_clk`` cycles and at least 6 ``clk`` cycles, with both clocks
running. The specification, section Resets, derives these lengths. Each input is
synchronised in its own domain and then distributed through registers. A core
reset therefore takes hold at the ports within 6 rising edges of ``clk`` after
``rst_n`` falls, and a ring reset within 5 rising edges of ``ring_clk``. Beats
accepted in the edges before a core reset takes hold are discarded by it.

=================================== ============================================= ==============================================
Seen at                             Core reset alone                              Ring reset alone
=================================== ============================================= ==============================================
``act_tready``, ``feed_tready``     Low during reset                              Not affected
``delta_tvalid``                    Low during reset, blocks in flight are lost   Not affected
Tokens and images                   Every token in the unit is lost and every     Counted tokens finish on their image, rank and
                                    image becomes invalid                         scale. Each image of a valid entry is then
                                                                                  dropped once its counted tokens have finished.
                                                                                  An image loaded while its entry was invalid
                                                                                  is kept. Uncounted tokens wait until their
                                                                                  slot is ready again.
Slot table                          Core copy cleared and reloaded from the       Registers return to their reset values, and
                                    ring copy, which is kept                      the core copy follows, so every entry becomes
                                                                                  invalid
Ring frames                         Forwarded and executed. Status registers      Bytes arriving during reset are neither
                                    show the cleared core within the crossing     forwarded nor executed. ``ring_out_valid``
                                    bound after the reset takes hold.             is low.
``ACT_DROPPED``, ``FEED_DROPPED``   Cleared                                       Read 0 until the next snapshot
Through bus                         Not affected                                  Not affected
=================================== ============================================= ==============================================

The first access after a core reset is taken as follows. ``feed_tready`` rises
within 4 rising edges of ``clk`` after ``rst_n`` rises, and the port expects beat 0
of an image. ``act_tready`` rises once the core copy of the table is loaded, within
the crossing bound after the reset ends (or after the ring reset ends, if that is
later), and the port expects beat 0 of a token. Before sending tokens you can
reload the images at once: beat 0 is accepted because no image is valid. Tokens
sent before their image is complete wait for it and are not counted, so you can
also change a slot's adapter first with the sequence of section Using a slot.

After a ring reset the first byte certain to be taken is sampled at the fifth
rising edge of ``ring_clk`` after ``ring_rst_n`` rises. A run of bytes that began
during the reset is neither forwarded nor executed up to the next cycle with
``ring_in_valid`` low, so leave ``ring_in_valid`` low for a cycle before the first
frame after a ring reset. The reset table reaches the core, so every entry becomes
invalid there too, and the images are dropped or kept as the table above gives.
Program every slot again with the whole sequence of section Using a slot, image
included.

When both resets are asserted together the unit starts from the reset values of
both domains. The order in which they are released is free, and ``act_tready``
rises after both have ended and the table has been sent.
