Runs
====

Every run that decided something is listed here, newest last. Slacks are at
the slow corner (SS, 0.63 V, 100 C) with the 833 ps clock, 25 ps setup
uncertainty and 5% derates; before the clock tree they use ideal clocks.
Hold is the fast-corner (FF) hold at the SRAM inputs, which the flow does not
repair before the clock tree. Figures that rest on the fakeram views are
estimates, because those views are typical-only.

.. csv-table::
   :header: "run", "commit", "stage", "WNS (ps)", "TNS (ps)", "hold at SRAM inputs (FF)", "overflow", "DRC", "area", "record"

   "S1", "310a930", "synthesis", "+3 [1]_", "0", "not timed", "n/a", "n/a", "28,112 um2 with macros", "synthesis.rst"
   "P1", "before 6c02460", "placement", "+29.8", "0", "763 misses, worst -15.3", "none [2]_", "n/a", "64.7% of core", "placement.rst"
   "P2", "6c02460", "placement", "+33.2", "0", "521 misses, worst -17.2", "not run", "n/a", "64.6% of core", "placement.rst"
   "R1", "before d1b9828", "detailed route", "n/a", "n/a", "n/a", "none", "14 router violations", "67% of core", "routing.rst"
   "R2", "d1b9828", "sign-off", "+19.4 [3]_", "0", "+4.8 [3]_", "none", "0 router, 478 deck (grid vias)", "not kept", "routing.rst"
   "R3", "2408665", "sign-off", "+36.3", "0", "+2.2 (all registers)", "none", "0 router, 0 deck", "92,391 cells", "routing.rst, signoff.rst"
   "R4", "f53f4c5", "sign-off", "+54.2", "0", "+2.2 (all registers)", "none [4]_", "0 router", "96,761 cells", "routing.rst, power.rst, scan.rst, signoff.rst"
   "T1 to T3", "before 93bc697", "clock tree", "n/a", "0", "n/a", "n/a", "n/a", "R4's placement", "power.rst, attempts 1 and 2"
   "T4, T5", "before 93bc697", "detailed route", "+3.7 (T5) [5]_", "0", "+8.1 [5]_", "none", "0 router, 4 slew misses in T4", "R4's placement", "power.rst, attempt 2"
   "T6 to T9", "before 0219f39", "detailed route", "+1.0 (T6) [5]_", "0 (T9: -228)", "+7.5 to +7.9 [5]_", "none", "0 router; slew misses in T6, T8, T9", "not kept", "power.rst, attempts 1 and 3"
   "R5", "77eae7b", "sign-off", "+28.6", "0", "+7.3 (all registers)", "none", "0 router, 0 slew", "100,927 cells", "power.rst, signoff.rst, scan.rst"
   "X1 to X12, F1 to F5", "before 736c6c8", "detailed route", "-6.3 to +29.5 [5]_", "0 where closed", "+4.8 to +5.1 [5]_", "none where routed", "0 router; slew misses in X10, X11, X12, F1, F2", "R5's placement", "power.rst, release 1.1"
   "R6", "a78775e", "sign-off", "+22.7", "0", "+2.1 (all registers)", "none [6]_", "0 router, 0 slew", "96,448 cells", "power.rst, routing.rst, signoff.rst, scan.rst"
   "V1 to V7", "fc73493", "Vt swaps on R6, estimate", "-106.7 to +16.0 [5]_", "n/a", "-62.1 to +10.0 [5]_", "n/a", "n/a", "R6 as built", "power.rst, release 1.1, e"
   "E1", "before 654a026", "ECO on R6", "+4.6 [5]_", "0", "+10.0 [5]_", "n/a", "1 slew miss, repaired by 34 buffers; filling stopped (DPL-0050)", "R6's placement", "power.rst, release 1.2"
   "R7", "654a026", "sign-off", "+22.7", "0", "+2.1 (all registers)", "none [7]_", "0 router, 0 slew", "96,448 cells, 9,963 of them swapped to RVT", "power.rst, signoff.rst"
   "C1 to C3", "before 373bad5", "detailed route", "n/a", "0", "n/a", "n/a", "0 router", "87,485 to 89,031 cells", "power.rst, release 1.3, a"
   "L1, L2", "373bad5", "detailed route [8]_", "+30.7", "0", "-3.3 (L1), +3.9 (L2)", "n/a", "0 router", "87,892 and 87,904 cells", "power.rst, release 1.3"
   "L3, L4", "before 0a30a71", "sign-off slack and slew", "met", "0", "met", "n/a", "0 router; one slew miss each (0.32 and 0.34 ns)", "87,904 cells", "power.rst, release 1.3, c and d"
   "R8", "0a30a71", "sign-off", "+31.5", "0", "+2.6 (all registers)", "[9]_", "0 router, 0 slew", "87,904 cells, 9,608 of them RVT", "power.rst, signoff.rst, scan.rst"
   "S1, S2", "before e72b868", "spare stage and detailed route", "n/a", "n/a", "n/a", "n/a", "0 router", "76 groups, 1,204 spares", "runs.rst, release 1.4"
   "R9", "e72b868", "sign-off subset [10]_", "+8.2", "0", "+3.2 (all registers)", "n/a", "0 router, 0 slew", "88,972 cells, 1,236 of them spares", "runs.rst, release 1.4"
   "B1", "before db37a1f", "closing stage", "+25.3 [11]_", "n/a", "+4.1 [11]_", "n/a", "0 router; 5 slew misses left after 4 rounds", "not kept", "runs.rst, release 1.4"
   "R10", "db37a1f", "sign-off", "+31.3", "0", "+4.6 (all registers)", "n/a", "0 router, 0 slew", "88,955 cells, 1,236 of them spares", "runs.rst, signoff.rst, release 1.4"
   "R11", "3919e62", "sign-off", "+28.5", "0", "+3.8 (all registers)", "n/a", "0 router, 0 slew", "88,495 cells, 1,236 of them spares", "runs.rst, signoff.rst, power.rst, release 1.5"
   "K1 to K8", "before 71e03e5", "placement to closing stage", "-635 (K2) to met", "n/a", "-80.4 (K6) to met [5]_", "GRT-0232 in K3, 31,249 in K7", "6 to 8,955 router violations in the repair stages", "not kept", "runs.rst, release 1.6"
   "R12", "69aca41", "sign-off", "+4.6", "0", "+4.2 (all registers)", "n/a", "0 router, 0 slew", "90,064 cells, 1,240 of them spares", "runs.rst, signoff.rst, power.rst, release 1.6"
   "Q1 to Q6", "before 110a555", "flavour swaps on R12, estimate", "-35.2 (Q6) to +4.3 [12]_", "n/a", "-14.3 (Q6) to +4.2 [12]_", "n/a", "n/a", "R12 as built", "runs.rst, release 1.7"
   "R13", "37802fc", "sign-off", "+17.1", "0", "+4.2 (all registers)", "n/a", "0 router, 0 slew", "90,064 cells, 1,240 of them spares, 51 swapped", "runs.rst, signoff.rst, power.rst, release 1.7"

.. [1] The synthesis tool's own layout estimate, with macros included in the area.
.. [2] A trial global route on the placed database, no detailed route yet.
.. [3] The flow's own extraction after routing. The sign-off run passed slack on R2 in every mode and corner, but was stopped before it wrote its figures.
.. [4] Over the capacity as reduced by the layer adjustments on 3,187 gcell edges, none over the real track count.
.. [5] The flow's own extraction after the repair on the routed layout, worst over all registers.
.. [6] Over the adjusted capacity on 2,758 gcell edges, none over the real track count.
.. [7] R6's wires, unchanged by the ECO (no net routed again).
.. [8] The router's timing on sign-off's parasitics of the layout, one corner a session (``make close-figures``).
.. [9] The congestion report of the repaired global route lists 2,280 gcell edges over the capacity as reduced by the layer adjustments (R6 rebuilt: 2,455); the detailed router left no violation and sign-off's routing check passed.
.. [10] ``signoff run signoff/lora_delta_spare.toml --only parasitics,slack,electrical,structure,lvs,equiv,placement,frozen``: 8 of 8 checks pass. The whole sign-off runs of R9 have not been made.
.. [11] The closing stage's own estimate on sign-off's parasitics of the routed layout before it.
.. [12] The router's timing on R12's routed database and sign-off's parasitics, one corner a session, with cells swapped in the session; worst over all registers.

Release 1.4, spare cells
------------------------

Release 1.4 adds 1,236 spare cells in 78 groups to release 1.3's restitched
placement before the clock tree (the specification, section Spare cells).
``make spare-layout`` builds it (``flow/spare.mk``). Two runs decided the plan
and the flow.

S1 placed 76 groups by the tile rule alone (1,204 cells). The closing stage
then stopped: one net (``load_slew24254`` to ``banks.bank[6].sram._135_/A``,
320.6 ps against 320 ps) stayed over the slew limit after four rounds,
because the router had detoured it (39 fF of wire between pins 23 um apart)
and repair, working on the global routes, found nothing to change. The
closing stage now routes the nets over a limit anew in each round, and R9
needed one round (4 nets). S2 routed and closed, but the spare check failed:
410 cells of no unit in the south-west corner were up to 108.9 um from a
core spare flop, and one ring cell 127.2 um from the ring group. The stage
now adds groups until every logic cell is within 75 um of each kind that it
needs, which added ``spare_core_0`` and ``spare_ring_1``.

R9 is that layout (commit e72b868), on which a sign-off run of eight checks
passed (footnote 10). Its worst setup path, +8.2 ps at SS, ran from the
through bus's stage 1 to stage 2 (``thru.gen_slice[4].stage1_data[30]``)
through a string of eight BUFx2 SLVT buffers of the eco stage's slew repair
(``load_slew24334`` to ``load_slew24344``, 17 to 19 ps each, each driving
under 1.3 fF, all within 16 um) into a BUFx24 that drives 52.7 fF. On the
router's extraction the same path missed by 4.6 ps, so the SS timing model
of its hand-off views gave ``clk`` a minimum period of 837.6 ps, over the
833 ps clock, while sign-off's parasitics met it. R9 was not taken further.

Release 1.4's closing stage now takes out every buffer whose driver and
only load are both buffers within 20 um of each other
(``flow/settings_spare.tcl``, ``close_trim_span``); delay cells of the hold
repair, clock cells, dont_touch cells and port buffers stay. B1 took them out
inside the repairs' incremental routing session: the global route then
routed only the 128 nets of the new hold cells, not the 1,164 nets of the
resized bus repeaters, the detailed router began with 8,482 violations, and
the router's extraction found 33 slew misses, of which four rounds left 5;
the stage stopped. R10 takes them out in an incremental session of its own,
before the swaps: 17 buffers (the string, the BUFx6f before it and eight
others in shorter strings), after which the stage read
+32.5 ps before and +25.3 ps after the bus swaps (setup kept at 25 ps), kept
9,545 bus cells at RVT (R9: 9,515) and needed one slew round (4 nets), as R9
did.

R10 is that layout (commit db37a1f). Figures are from its whole sign-off run
with ``--record`` (``runs/signoff.rst``, section Run R10), the port-register
and clock figures from ``make spare-figures`` on that run's parasitics, and
the project's checks:

.. csv-table::
   :header: "figure", "R8 (release 1.3)", "R9", "R10 (release 1.4)"
   :widths: 34, 22, 22, 22

   "standard cells without / with spares", "87,904", "87,736 / 88,972", "87,719 / 88,955"
   "delay cells", "3,409", "3,356", "3,356"
   "setup at SS (worst path)", "+31.5 ps (lane adder)", "+8.2 ps (bus stage 1 to 2)", "+31.3 ps (bus stage 1 to 2, RVT cells)"
   "setup at SS on the router's extraction", "not read", "-4.6 ps", "+8.2 ps"
   "minimum period of clk in the SS model", "806.6 ps", "837.6 ps", "824.8 ps"
   "hold at FF", "+2.6 ps", "+3.2 ps", "+4.6 ps"
   "port registers from the mean, SS", "-24.5 to +23.4 ps", "-26.5 to +23.3 ps", "-26.6 to +21.6 ps"
   "port registers from the mean, FF", "-18.2 to +22.2 ps", "-18.7 to +17.4 ps", "-18.7 to +16.4 ps"
   "delta outputs' setup margin at SS", "+89.9 ps", "+122.4 ps", "+118.6 ps"
   "idle / partial / full load (TT)", "2.29 / 15.03 / 36.93 mW", "2.30 / 15.03 / 36.93 mW", "2.30 / 14.93 / 36.83 mW"
   "partial share", "40.7%", "40.7%", "40.5%"
   "leakage at partial load", "0.369 mW", "0.376 mW (spares 1.54 uW)", "0.376 mW (spares 1.54 uW)"
   "SLVT share without spares", "12.3%", "12.7%", "12.7%"
   "flops behind clock gates", "99.9%", "99.9% without spares, 99.3% with them", "99.9% without spares, 99.3% with them"
   "worst slew", "305.8 ps", "305.6 ps", "302.1 ps"

R10's worst setup path is the through bus's stage 1 to stage 2 path of bit
25 of slice 4, whose cells are at RVT by slack (the swaps keep 25 ps at SS
on the stage's estimate). Partial load falls by 0.10 mW against R9 and R8.
The fixed part is unchanged (7.28 mW, R8 7.27) and a decode lane with its
share of the common units draws 3.82 mW against R8's 3.88 mW; which cells
moved it was not traced (R10 has 17 buffers fewer and 30 more bus cells at
RVT than R9). Partial load stays over the 40% limit (``signoff/pending``).

Own checks on R10: ``make spare-check`` passes (1,236 spares, worst distance
67.8 um to a core flop against 89 um) and ``make spare-check-bad`` sees it
fail on a removed spare and on a spare input moved onto a functional net;
the floorplan check (16 chains, 144 spare flops on no chain), the cell check
with goals 93,236 and 6,000, the scan shift (16 of 16 chains), the proof of
the final netlist (``make spare-equiv``), the power check and the toggle
check (no multiplier input of the six idle lanes toggles) pass; partial load
stays open at 40.5%. The four-state reset run is the RTL's and unchanged.

Release 1.5, the scheduler mend
-------------------------------

Release 1.5 mends the pick of a waiting token in the cycle in which a table
transfer invalidates its slot (design review row R54, commit 961eb3f), adds
a slack gate to the flow and holds the power check's pending row to its own
miss and figure (rows R55 and R56). The RTL changed after the freeze, so the
layout was made anew by release 1.4's flow rather than by a metal ECO on R10:
the spare cells would serve the logic, but the plan keeps no record of used
spares yet (row R52), and the checks of spares, chains and scan would fail
on every used one.

R11 is that layout (hand-off views in commit 3919e62). Synthesis gives 137
cells more than for release 1.4's RTL (70,846), and the placement, the tree
and every later stage differ from R10's. Figures are from the project's
checks and the sign-off run's slack and electrical checks on R11
(``runs/signoff.csv`` and ``runs/signoff.rst``, section Run R11), the port
and clock figures from ``make spare-figures`` on sign-off's parasitics:

.. csv-table::
   :header: "figure", "R10 (release 1.4)", "R11 (release 1.5)"
   :widths: 40, 30, 30

   "standard cells without / with spares", "87,719 / 88,955", "87,259 / 88,495"
   "delay cells", "3,356", "2,843"
   "setup at SS (worst path)", "+31.3 ps (bus stage 1 to 2)", "+28.5 ps (lane 1 adder to rounding)"
   "setup / hold on the flow's extraction (slack gate)", "not gated", "+17.3 ps SS / +3.1 ps FF"
   "hold at FF", "+4.6 ps", "+3.8 ps"
   "port registers from the mean, SS", "-26.6 to +21.6 ps", "-37.3 to +18.7 ps"
   "port registers from the mean, FF", "-18.7 to +16.4 ps", "-23.9 to +10.5 ps"
   "mean clock arrival at SS", "358.3 ps", "330.2 ps"
   "minimum period of clk in the SS model", "824.8 ps", "814.1 ps"
   "idle / partial / full load (TT)", "2.30 / 14.93 / 36.83 mW", "2.24 / 15.30 / 36.43 mW"
   "partial share", "40.5%", "42.0%"
   "worst slew", "302.1 ps", "285.8 ps"
   "worst distance to a spare", "67.8 um", "72.5 um"

Two figures moved the wrong way, both with the new placement. Partial load
rose by 0.37 mW, 0.29 mW of it in the clock trees behind the gates of lanes
0 and 1, the two lanes of the partial run (``runs/power.rst``, section
Release 1.5). The port-register window at SS widened to 37.3 ps, over the
specification's 30 ps though inside sign-off's 41.7 ps, at two through-bus
input registers of slice 1 (bits 36 and 47): the placement put them at
(5.5, 89.1) um, above the macro band and 67 um from their pins, where R10
had them beside the pins. The slice's clock gate sits between them and its
other 62 registers, and the tree gives each of the two a leaf buffer with
one load, 37 ps ahead of the mean; every other port register lies within
25.6 ps. Both stand in ``signoff/pending``.

The slack gate passed after the base flow's ECO stage (R6 of this RTL: setup
+17.1 ps at SS, hold +0.8 ps at FF) and after the closing stages of R8 and
R11. ``make transfer-pick`` passes on the RTL with 8 and 4 lanes and ``make
transfer-pick-netlist`` on R11's final netlist (378 cases each); release
1.4's RTL fails 9 of the 378 cases. Own checks on R11: the spare check, the
floorplan and cell checks, the scan shift (16 of 16 chains), the proof of the
final netlist, the toggle check and the power check (open at 42.0%, the
row's figure) pass.


Release 1.6, open tiles and port registers
------------------------------------------

Release 1.6 mends a hang of an adapter change (commit af665dc). Tokens that
waited for a slot's new image could fill the 32 buffer entries ahead of the
end of an open tile whose first tokens were counted on the old image, and
REFCOUNT of the slot then stayed at 1 until a core reset. A counted prefill
token is now taken as closed once its slot's entry is invalid in the core.
``make open-tile`` runs eight cases, four behind a write of ``SLOT_CTRL`` and
four behind a ring reset, with 8 and 4 lanes; the RTL of release 1.5 fails 6
of them at either lane count, as does R11's final netlist, and the mended
RTL passes all 8. ``make open-tile-netlist`` runs the cases on the release
netlist.

The RTL changed after the freeze, so the layout was made anew. The
placement now starts every port register of the ``act``, ``delta`` and
``thru`` ports at the centre of its pins, fixed through global placement, and
detailed placement legalises it beside them (``flow/place.tcl``). R11 had
placed two through-bus input registers 67 um from their pins, which the tree
then clocked 37.3 ps ahead of the mean. ``make spare-port-registers``
(``scripts/port_registers.tcl``) checks every port register of ``clk`` against
the 30 ps window at SS, TT and FF and each functional one against 20 um from
its pins. On R11 with sign-off's parasitics it fails at every corner (1,180
misses at SS).

These runs decided the flow. Each ran ``make spare-layout`` on the mended RTL
with 8 threads:

.. csv-table::
   :header: "run", "change", "result"
   :widths: 10, 45, 45

   "K1", "every port register held at its pins, the feeder's too", "the repair on the routed layout left 51 M6 shorts in the bank channel at x 157 to 168 um"
   "K2", "each lane held in a column 33.5 um wide, lane 0 at the west", "setup -635 ps after placement, from a lane's factor request to the arbiter; stopped"
   "K3", "lanes 0 and 1 held in boxes of 40 x 66.5 um above the arbiter", "global route gave up on congestion (GRT-0232); stopped"
   "K4", "release 1.5's flow, no register held", "the repair on the routed layout left 6 violations"
   "R12", "the registers of ``act``, ``delta`` and ``thru`` held, the feeder's left to the placer", "routed with no violation; kept"
   "K5", "R12 with 8 ps of early clock asked for at the through-bus inputs in place of 18", "the closing stage left 43 M6 shorts in the bank channels"
   "K6", "K1 with 10 ps of early clock at the through-bus inputs", "hold -80.4 ps before the repair on the routed layout, whose 276 buffers and delay cells left 8,955 violations"
   "K7", "K6 with a third of M6 kept back over the macro band in global routing", "M6 overflow of 31,249 in global routing; stopped"
   "K8", "R12 with 10 ps of early clock at the through-bus inputs", "the closing stage left 97 violations"

Every failure but K2's lies in the macro band, where the through bus crosses
the bank channels on M6 and the channel logic needs M6 to leave them. The
route stage itself closed in every run, and the repair stages that route
changed nets again after it are where the runs differ. No setting was found
that closes those stages in every run, so R12 is the run that closed.

R12 is the layout of release 1.6. Its figures are from the project's checks
and sign-off's parasitics of R12 (port figures from ``make spare-figures`` and
``make spare-port-registers`` on them):

.. csv-table::
   :header: "figure", "R11 (release 1.5)", "R12 (release 1.6)"
   :widths: 40, 30, 30

   "standard cells without / with spares", "87,259 / 88,495", "88,824 / 90,064"
   "spare cells", "1,236 in 78 groups", "1,240 in 78 groups"
   "delay cells", "2,843", "5,995"
   "setup at SS / hold at FF, sign-off", "+28.5 ps / +3.8 ps", "+4.6 ps / +4.2 ps"
   "setup / hold on the flow's extraction (slack gate)", "+17.3 ps / +3.1 ps", "-0.4 ps / +4.7 ps"
   "through-bus input registers from the mean, SS / TT / FF", "-37.3 to -6.3 / -28.5 to -5.1 / -23.9 to -4.5 ps", "-34.6 to -26.3 / -29.0 to -17.7 / -26.4 to -12.9 ps"
   "every other port register from the mean, SS", "-6.8 to +18.7 ps", "-12.2 to +24.7 ps"
   "port registers from their pins, act / delta / thru / feed", "101.4 / 162.9 / 131.2 / 94.1 um", "10.4 / 9.5 / 10.1 / 53.2 um"
   "abutment sums, setup at SS / hold at FF", "50.2 / 34.5 ps", "242.1 / 46.3 ps"
   "feeder inputs, setup at SS", "+29.9 ps", "+4.3 ps"
   "clock spread over the registers, SS", "61.1 ps", "147.1 ps"
   "idle / partial / full load (TT)", "2.24 / 15.30 / 36.43 mW", "2.02 / 14.52 / 35.64 mW"
   "partial share", "42.0%", "40.7%"

With every bus register beside its pin, the bus's margins at the edges came
back and more: the setup sum across an abutment is 242.1 ps, against 98.8 ps
on R10. The through-bus input registers still arrive up to 34.6 ps ahead of
the mean at SS. They are asked for 18 ps of early clock, and the tree adds
up to about 16 ps more at the west strip, where all 1,025 of them now stand.
K5 and K8 asked for 8 and 10 ps instead, and their closing stages did not
route. The feeder's registers, left to the placer, lie up to 53.2 um from
their pins and are clocked up to 25.6 ps after the mean. Their inputs are
padded for hold, so they have the least setup margin of the layout (+4.3 ps
at SS on sign-off's parasitics, -0.4 ps on the flow's extraction, and
-54.0 ps on the base flow's own layout, which has no closing stage). About
80 of the feeder's write-holding registers arrive up to 112 ps after the
mean, which sets the spread of the tree, and sign-off's timing of them passes.

The slack gate lets the release pass with the miss of -0.4 ps on the flow's
extraction and the base flow pass with -54.0 ps, each listed in
``signoff/pending``, because sign-off's parasitics give +4.6 ps. Partial load
is 40.7% of full load, against 40.5% on R10 and 42.0% on R11
(``runs/power.rst``, section Release 1.6).

On the RTL of release 1.6, release 1.3's flow routes, but its closing stage
leaves 79 router violations. ``[frozen]`` therefore starts from that flow's
routed layout before the closing stage, whose ports, pins and outline the
closing stage does not move.

A clean clone of commit 1652cfc passed ``.ci/run`` with an empty ``build/``
and ``HOME`` (CI steps 1,347 s) and rebuilt R12 byte for byte. The open-tile
bench passed on R12's final netlist (8 of 8) and the table-transfer bench
too (378 of 378). The spare check, the scan shift (16 of 16 chains), the proof
of the final netlist, the cell goals (90,064 of 93,236 cells, 5,995 of 6,000
delay cells) and the toggle check passed.

Release 1.7, flavour swaps on the routed layout
-----------------------------------------------

Release 1.7 is R12 with one more stage after the closing stage
(``flow/swaps.tcl``, ``make spare-swaps``). R12 missed two figures that a
change of cell flavour reaches without routing a net again: the through
bus's 1,025 input registers arrived 26.3 to 34.6 ps ahead of the mean clock
at SS, past the specification's 30 ps window, and the feeder's worst input
path kept -0.4 ps of setup at SS on the flow's extraction. The flavours of a
cell share its outline and pins (their LEF macros differ only in the implant
layers), so a swap changes no wire, and the closing stage's routing stands.

The stage-1 registers are clocked by 16 slice gates, each with three
buffers behind it, and the valid register by a buffer of its own. Their
lead over the mean is the 18 ps that the tree is asked for plus the tree's
own lead at the west strip: the clock reaches the gates' clock pins 74.6 to
87.2 ps ahead of the mean at SS, earliest at slices 10 to 15, which share
one trunk buffer. These estimates on R12 with
sign-off's parasitics, one corner a session, chose the change (stage-1
registers from the mean, hold of the through-bus inputs at FF, setup from
stage 1 to stage 2 at SS):

.. csv-table::
   :header: "run", "change on R12", "stage 1 from the mean, SS / FF (ps)", "input hold, FF (ps)", "stage 1 to 2 setup, SS (ps)", "result"
   :widths: 6, 34, 18, 10, 10, 22

   "R12", "none", "-34.6 to -26.3 / -26.4 to -12.9", "22.7", "65.9", "window missed at SS"
   "Q1", "a BUFx4f in front of each of the 17 stage-1 clock pins", "-22.3 to -14.1 / -18.8 to -6.8", "15.8", "53.8", "inside the window, but 17 new cells and their clock nets to route"
   "Q2", "the 16 gates, their 48 buffers and the valid register's buffer at LVT", "-30.2 to -16.7 / -25.0 to -9.4", "18.4", "53.4", "slices 13 to 15 still at -30 ps"
   "Q3", "the same at RVT", "-21.3 to -0.1 / -18.9 to -3.3", "11.0", "31.9", "a spread of 21 ps, and the least hold"
   "Q4", "the 16 gates and the valid register's buffer at RVT", "-25.8 to -11.7 / -23.1 to -7.2", "16.4", "49.3", "a spread of 14 ps"
   "Q5", "the 48 buffers behind the gates and the valid register's buffer at RVT", "-22.6 to -15.3 / -22.3 to -9.1", "17.4", "49.3", "kept"

Q5 puts the stage-1 registers around the 18 ps lead that the tree is asked
for, with a spread of 7.3 ps at SS, and moves no other register by more than
1 ps. The estimate also tried the power of such swaps (Q6, TT, the router's
extraction and the power runs' activity of R12): the through bus's gated
trees at RVT take 0.04 mW off partial and full load alike; with them, the 93
SLVT buffers of the free-running trunk at LVT would take another 0.14 mW off
both (a share of 40.4%) but leave setup at -5.0 ps at SS, and at RVT
0.18 mW with setup -35.2 ps at SS and hold -14.3 ps at FF. The trunk was
left as it is, and so were the stage-2 trees, whose registers stay at the
mean.

The feeder's worst input path, ``feed_tdata[427]`` to
``feed.port_data[427]``, runs through a delay cell as port buffer and four
hold delay cells. Its hold at FF has 64 ps to spare, so the stage gives the
delay cells of each feeder input path under 10 ps of setup at SS on the
router's extraction the faster flavour (SLVT), one at a time from the
register back, while hold at FF on every path through the cell keeps 10 ps
(the eco stage's hold margin). On R12's closed layout one path qualified,
and two of its cells (HB2xp67 and HB3xp67) took it from +1.1 ps to +21.5 ps
in the stage's own timing.

R13 is R12 with the stage: 49 clock buffers at RVT and 2 delay cells at
SLVT, no cell moved and no wire changed. Its figures are from the project's
checks on R13 with sign-off's parasitics of R12's wires (``make
spare-figures`` and ``make spare-port-registers`` with
``PORT_SPEF_DIR=build/signoff/lora_delta_spare/parasitics``; the whole
sign-off run's extraction of R13 has the same resistances and capacitances,
and differs only in the cell names of the 51 swapped drivers and the date),
and from the whole sign-off run on R13 where the table says so:

.. csv-table::
   :header: "figure", "R12 (release 1.6)", "R13 (release 1.7)"
   :widths: 40, 30, 30

   "cells swapped after the closing stage", "none", "49 clock buffers to RVT, 2 delay cells to SLVT"
   "setup at SS / hold at FF, sign-off", "+4.6 ps / +4.2 ps", "+17.1 ps / +4.2 ps"
   "setup at SS / hold at FF on sign-off's parasitics (``make spare-figures``)", "+4.3 ps / +4.2 ps", "+17.2 ps / +4.2 ps"
   "setup / hold on the flow's extraction (slack gate)", "-0.4 ps / +4.7 ps", "+15.1 ps / +4.7 ps"
   "through-bus input registers from the mean, SS / TT / FF", "-34.6 to -26.3 / -29.0 to -17.7 / -26.4 to -12.9 ps", "-22.6 to -15.3 / -22.0 to -11.3 / -22.3 to -9.1 ps"
   "every port register from the mean, worst of SS, TT and FF", "34.6 ps", "25.4 ps (feeder at FF)"
   "port skew, sign-off, SS / TT / FF", "34.7 / 29.1 / 26.5 ps", "24.1 / 24.6 / 25.4 ps"
   "port registers from their pins, act / delta / thru / feed", "10.4 / 9.5 / 10.1 / 53.2 um", "the same"
   "abutment sums, setup at SS / hold at FF", "242.1 / 46.3 ps", "239.5 / 42.6 ps"
   "through-bus inputs, setup at SS / hold at FF", "+68.7 / +22.7 ps", "+66.9 / +18.4 ps"
   "feeder inputs, setup at SS", "+4.3 ps", "+17.2 ps"
   "bus stage 1 to 2, setup at SS", "+65.9 ps", "+49.3 ps"
   "clock spread over the registers, SS", "147.1 ps", "134.5 ps"
   "idle / partial / full load (TT)", "2.02 / 14.52 / 35.64 mW", "2.02 / 14.52 / 35.64 mW"
   "partial share", "40.7%", "40.7%"

The port-register window is met at every corner: the through-bus inputs
stand 15.3 to 22.6 ps ahead of the mean at SS, and the feeder's registers,
clocked late, up to 25.4 ps behind at FF. ``make spare-port-window`` judges
the window alone and runs in CI on the router's extraction; it fails on
R12's closed layout (244 misses at SS, down to -34.7 ps) and passes on R13
(3,379 port registers at SS, TT and FF). The other part of the rule is
still missed: the feeder's 521 registers lie up to 53.2 um from their pins,
176 of them over the check's 20 um. The feeder's pins stand on the south
edge from x 102.5 to 266.5 um, under the bank macros, which start 4.6 um
above the edge, so the placer puts the registers in the channels between
the macros and above the band; holding them at their pins was run K1. The
miss stays listed in ``signoff/pending``, and so does the partial-load share
of 40.7%.

The slack gate passes with no setup row: its worst setup is +15.1 ps at SS
and the row of R12's -0.4 ps is gone from ``signoff/pending``. The abutment
window narrows by 3.7 ps of hold sum (46.3 to 42.6 ps, still above R10's
34.6 ps), since the through-bus inputs are clocked later.
