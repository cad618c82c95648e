Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. The first draw on the complete RTL (commit 1926b0b) caught
22 of 30 (73%, bar 85%) and 16 of 20 (80%, bar 70%). Every survivor was
answered with a better test in the testbench, never by a change to the
design or the draw.

.. csv-table::
   :header: "survivor", "why the old bench missed it", "new test"
   :widths: 30, 35, 35

   "FP8 x BF16 NaN decode, fraction bit 6", "no BF16 NaN with a single payload bit reached that lane", "numerics: one token per lane with single-bit NaN payloads and lone infinities"
   "FP32 adder leading-zero count", "no sum cancelled to a leading one at bits 1 to 7", "numerics: rows that add 2^e, a small term and -2^e, one leading-one position per row"
   "scheduler round slot", "tiles of two slots never competed for one dispatch round", "backpressure: all lanes disabled, tiles of slots 0 and 1 queued, lanes enabled at once"
   "lane ready look-ahead", "a slower lane still passed, because tile_cycles was printed but not checked", "tile: tile_cycles x LANES / 8 must be at most 8,600; workload: mac_util_pct at least 75"
   "decode token taken as prefill at queue position 6", "decode tokens never waited behind an open tile", "backpressure: decode tokens at queue positions 0 to 15 behind an open tile"
   "group-ready term stuck", "group members never stalled apart", "backpressure: rank-1 tile on every lane with delta_tready at 50%"
   "act_dropped bit 7", "the dropped count never passed 127", "core_reset: count driven to 130, then to saturation at 255"
   "act_tready during reset", "act_tready was not compared with the other ports during reset", "core_reset, both_resets: act_tready and delta_tvalid low whenever feed_tready falls for reset"
   "table capture in the crossing", "no core reset inside a ring reset", "both_resets: a core reset inside a longer ring reset"

After these tests the check caught 28 of 30 (93%) and 19 of 20 (95%). Three
mutants survive, and the reasons they cannot be seen at the ports were
worked out from the RTL:

* ``fp32_accumulate_adder.sv``, ``exponent_above_two[7]``: the branch that
  reads it needs a sum of at least 0xFFFFFF0, while one operand is always a
  product with a 12-bit significand, so the largest reachable sum is
  0xFFF7FF8. Coverage shows the same line as the only one not reached.
* ``bank_arbiter.sv``, lane 5 losing a grant when lane 2 leads: the lane
  asks again one cycle later and its word buffer absorbs the delay. All
  twelve runs give the same figures and the same delta beats.
* ``mac_lane.sv``, reset value of ``hidden_ready``: the first start clears
  it in the edge that makes the lane ready, so behaviour after reset does
  not change.

Coverage after the new tests is 99.9% of lines and 99.1% of branches. The
twelve runs take 12 s together.

Run R5
------

The RTL change of commit 93bc697 removed the adder branch that no operand
reaches (design review row R30), so its survivor is gone. The whole sign-off
run on R5 (commit 77eae7b) caught 29 of 30 (96.7%) and 19 of 20 (95%). The two
survivors are the two left above, in the same logic:

* ``bank_arbiter.sv``, bit 2 of ``own_leader & lead_grant`` stuck at 0 in the
  grant of a lane: the lane asks again in the next cycle and its word buffer
  absorbs the delay, as for the lane 5 case above.
* ``mac_lane.sv``, reset value of ``hidden_ready``: unchanged reasoning.

Coverage on R5 reaches every line. Two implicit else branches are not
reached: a wait counter of the activation buffer held at its saturation value
(``act_buffer.sv``, line 269), and the ring interface's position held in its
wait state (``ring_if.sv``, line 41). Coverage is 100% of lines and 99.4% of branches (bar 90%).
