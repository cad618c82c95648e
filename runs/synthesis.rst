First synthesis
===============

Run S1 is the first synthesis of the complete RTL, at ``LANES`` = 8, made
with ``make synth``. It maps to the ASAP7 slow corner (SS, 0.63 V, 100 C)
with LVT and SLVT cells, under ``constraints/func.sdc`` at 833 ps, with
every register kept under its RTL name. The RTL was the set whose file sums
hash to ``842533a7b548`` (``sha256sum rtl/*.sv | sha256sum``). Run S1-sweep
repeats it on the same RTL at each lane count from 4 to 10 to choose
``LANES``.

Results
-------

=========================================  ===========
figure (S1, LANES = 8)                     value
=========================================  ===========
cells, macros included                     70,289
standard cells                             70,269
fakeram macros                             20
flops                                      23,406
clock gates                                483
SLVT share of standard cells               9.0%
setup slack at 833 ps, layout estimate     +3 ps
setup slack at 833 ps, ideal clocks        -103 ps
equivalence with the RTL                   proved
=========================================  ===========

The layout estimate counts wires, the clock tree and the buffers that
placement will put on nets of high fan-out. The ideal-clock figure leaves
those nets unbuffered (fan-out up to 28 on the lane request bits), so it is
pessimistic. Both figures rest on the typical-only fakeram view with a 10%
derate and are estimates.

The cells of each top-level unit are:

==========================  =======
unit                        cells
==========================  =======
``lane[0..7].unit``         5,798 each, 46,384 in all
``sched``                   4,810
``top`` level               4,481
``thru``                    3,107
``arbiter``                 2,938
``activation``              2,872
``feed``                    2,417
``collector``               1,381
``banks``                   1,200
``crossing``                382
``ring``                    161
``slots``                   148
``core_reset``              4
``ring_reset``              4
==========================  =======

The top level holds the gather crossbar's selection, which is merged into it
because that unit has no registers, and inverters on nets between units.
The banks count is the 16 macros, their clock gates and the inverters on
their read data. Against the plan's estimate a lane is smaller (5,798
against 7,000) and the design has more flops (23,406 against about 19,000),
because every ASAP7 flop has only an inverted output and takes an inverter.

Lane count
----------

The plan adds about 14,000 cells in placement (port buffers, scan hold
buffers, SRAM input delay cells and the clock trees) and sets ``LANES`` to
come nearest 82,000 placed cells.

=======  ===========  ======  ====================  ================
LANES    cells (S1-   flops   slack, layout         placed estimate
         sweep)               estimate
=======  ===========  ======  ====================  ================
4        44,079       14,908  -20 ps                58,079
5        50,648       17,025  +4 ps                 64,648
6        57,184       19,147  -3 ps                 71,184
7        63,735       21,274  +1 ps                 77,735
8        70,289       23,406  +3 ps                 84,289
9        77,166       25,543  -17 ps                91,166
10       84,329       27,685  -2 ps                 98,329
=======  ===========  ======  ====================  ================

Each lane costs about 6,700 cells, of which 5,798 are in the lane and the
rest in the arbiter, scheduler, activation buffer and collector. Eight lanes
come nearest 82,000 (2,289 above, against 4,265 below at seven), so
``LANES`` stays at 8. The hold buffers grow with the flops, about 800 per
2,900 on ASAP7, which would add some 1,200 more at eight lanes and bring
seven and eight to about equal distance. Eight is kept because a 16-token
tile then needs no tokens of the next tile to fill its lanes. The slack
figures move by up to 20 ps with the lane count, because each build chooses
its cells anew, and no lane count is clearly faster.

Critical paths
--------------

The worst endpoints of S1 by ideal clocks, one line each for the lane or
bit that is worst:

::

   -103.2  lane[1].unit/fetch/fac_req_addr[6] -> arbiter/bus_bank_q[5]
   -102.4  lane[7].unit/fetch/fac_req_addr[2] -> arbiter/settle_bank[11].address_q[4]
   -100.2  lane[7].unit/fetch/fac_req_addr[2] -> arbiter/fac_grant[6]
    -97.7  lane[7].unit/odd_adder/add_sum[9] -> lane[7].unit/accumulator_pairs[0].odd_value[0]
    -93.5  lane[7].unit/round_odd[15] -> lane[7].unit/result_pairs[0].hidden_odd[5]
    -86.1  lane[7].unit/even_adder/add_sum[27] -> lane[7].unit/round_even[19]
    -74.7  sched/queue_slot[17][0] -> sched/queue_slot[26][0]

The arbiter path compares every pair of lane requests, ranks the leaders,
counts those above each one in an adder tree and assigns a return bus, all
in the grant cycle. The adder paths normalize, round and write the sum into
all eight accumulator pairs in one cycle. The scheduler path runs from the
queue through eligibility, the oldest-candidate search and the compaction
of the queue. By the layout estimate the worst of these meet 833 ps with
1 to 3 ps to spare, so they are the first to watch after placement.

Synthesis of R5
---------------

Run R5 synthesizes the RTL of commit 93bc697, which put the control registers
of five units behind clock gates, held the arbiter's lane order as a phase,
quieted the idle lanes' return-word inputs and removed the dead adder branch
(design review rows R29 to R31). ``make synth`` gives:

=========================================  ===========  ===========
figure (LANES = 8)                         R4           R5
=========================================  ===========  ===========
standard cells                             70,839       70,689
flops                                      23,443       23,418
clock gates                                507          512
flops outside every clock gate             317          26
SLVT share of standard cells               11.9%        8.4%
setup slack at 833 ps, ideal clocks        -89.6 ps     -89.6 ps
equivalence with the RTL                   proved       proved
=========================================  ===========  ===========

The 25 fewer flops are the 28-bit lane order, now a three-bit phase. The
outline stayed frozen, and the floorplan of R5 starts at 61.9% utilisation.

Not checked
-----------

Hold is not timed in synthesis. Scan is not inserted, so the scan ports are
tied or unread. The placed-cell figures are the plan's estimate, not a
placement. The equivalence proof holds ``scan_en`` at 0 and does not judge
glitches or the clock-domain crossings, which the sign-off crossing check
covers.
