Scan shift simulation
=====================

``make scan-shift`` runs ``scripts/scan_shift.py`` and the simulator on the
final netlist of the layout. The script first traces every chain of the
chain list (``SCAN_CHAINS``, ``build/flow/scan_chains.txt`` unless you give
another) through the netlist, from ``scan_in`` to
``scan_out``, and every scan enable back to the ``scan_en`` port. It then
writes a testbench that holds ``scan_en`` high and the resets inactive, and
shifts a random pattern (fixed seed), its complement and a flush of zeros
through all 16 chains at once, with ``clk`` and ``ring_clk`` at 100 MHz. The
flops start unknown. Each chain must return its input after exactly its
listed length, and inverted when that length is odd, because ASAP7's scan flop
has only QN and every stage inverts once. Any unknown bit after the chain has
filled, any wrong bit and any missing line of the log fail the check.

Release 1.3 restitches the chains by clock gate before the clock tree
(``flow/scan_restitch.tcl``, ``runs/power.rst``, section Release 1.3), so
each gate's flops follow one another and neighbours change gate at 492 of
the 23,418 flops. On the final netlist of run R8 (``make scan-shift
SCAN_NETLIST=build/close/final/lora_delta.final.v
SCAN_CHAINS=build/close/scan_chains.txt``, commit 0a30a71) every chain
passed, with 1,999 RVT flops among them::

      23418 of 23418 flops take SE from scan_en
      512 of 512 clock gates take SE from scan_en
    chain  0 clk      length 1547 measured 1547 first known output at shift 1547, random 0/1612 wrong, complement 0/1612 wrong, flush 0/2 wrong, 0 unknown, inverted: PASS
    chain 15 ring_clk length  205 measured  205 first known output at shift 205, random 0/1612 wrong, complement 0/1612 wrong, flush 0/1344 wrong, 0 unknown, inverted: PASS
    scan shift PASS: 16 of 16 chains, 4772 shifts each

With ``SCAN_BREAK=3`` on the same netlist, chain 3 measured 1,547 flops for
1,548 and the check failed, as it must. ``make check
CHECK_PLACED=build/close/3_place.def`` holds the restitched chains to the
chain rules: 15 core chains of 1,547 or 1,548 flops on ``clk``, 205 flops on
``ring_clk``, every flop chained, no chain ending on a first synchronizer
stage.

On the final netlist of run R6 (commit a78775e) every chain passed in about 5
seconds, with the chains of R5, whose placement R6 keeps::

      23418 of 23418 flops take SE from scan_en
      512 of 512 clock gates take SE from scan_en
    chain  0 clk      length 1547 measured 1547 first known output at shift 1547, random 0/1612 wrong, complement 0/1612 wrong, flush 0/2 wrong, 0 unknown, inverted: PASS
    chain 15 ring_clk length  205 measured  205 first known output at shift 205, random 0/1612 wrong, complement 0/1612 wrong, flush 0/1344 wrong, 0 unknown, inverted: PASS
    scan shift PASS: 16 of 16 chains, 4772 shifts each

On the final netlist of run R5 (commit 77eae7b), rebuilt in a clean checkout
for the release, every chain passed in 6 seconds. The 15 core chains hold
1,547 or 1,548 flops, and chain 15 holds the 205 ring flops::

      23418 of 23418 flops take SE from scan_en
      512 of 512 clock gates take SE from scan_en
    chain  0 clk      length 1547 measured 1547 first known output at shift 1547, random 0/1612 wrong, complement 0/1612 wrong, flush 0/2 wrong, 0 unknown, inverted: PASS
    chain 15 ring_clk length  205 measured  205 first known output at shift 205, random 0/1612 wrong, complement 0/1612 wrong, flush 0/1344 wrong, 0 unknown, inverted: PASS
    scan shift PASS: 16 of 16 chains, 4772 shifts each

On the final netlist of run R4 (commit f53f4c5) every chain passed in about
5 seconds. The 15 core chains hold 1,549 or 1,550 flops (12 and 3 of them),
and chain 15 holds the 205 ring flops::

    23443 of 23443 flops take SE from scan_en
    507 of 507 clock gates take SE from scan_en
    chain  0 clk      length 1549 measured 1549 first known output at shift 1549, random 0/1614 wrong, complement 0/1614 wrong, flush 0/2 wrong, 0 unknown, inverted: PASS
    chain 15 ring_clk length  205 measured  205 first known output at shift 205, random 0/1614 wrong, complement 0/1614 wrong, flush 0/1346 wrong, 0 unknown, inverted: PASS
    scan shift PASS: 16 of 16 chains, 4778 shifts each

The same check passed on the final netlist of run R3 (488 clock gates,
chains of 1,548 and 1,549 flops).

The check was seen to fail on a bad input. On the R3 netlist,
``make scan-shift SCAN_BREAK=3`` swaps two adjacent SI connections of chain 3 in a copy of the netlist::

    structure: chain 3 position 774: SI comes from cell activation.act_dropped[4]$_DFFE_PP_, not from cell lane[1].unit.product_even_fraction[10]$_DFF_P_
    chain  3 clk      length 1549 measured 1548 first known output at shift 1548, random 806/1613 wrong, complement 806/1613 wrong, flush 1/1 wrong, 0 unknown, inverted: FAIL
    scan shift FAILED: 15 of 16 chains passed

The same break of chain 15 failed as well (204 of 205 flops measured). A
missing, empty or truncated log, a missing chain line, an unknown bit after
the fill and a simulator time-out each made the check exit with an error.

What the run does not cover: capture (the D side of the scan mux and the
change of ``scan_en`` between shift and capture), timing (the cells run with
zero delay, so shift-mode setup and hold rest on sign-off's timing), and the
order of two flops inside a chain, which only the structural trace checks. The
clock gates pass the shift only if their test enables open them, because their
functional enables are unknown in this run. The low-Vt cells run on the kit's
RVT models, whose logic is the same.
