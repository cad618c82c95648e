Power of the routed layout
==========================

``make measure-power`` runs the testbench's ``idle``, ``partial`` and
``workload`` runs on the final netlist of run R3 (zero-delay cell models
made from the typical Liberty), dumps the activity of each run's printed
window, and reports power on the final database with the extracted
parasitics of the eco stage and the typical (TT) libraries. Activity was
annotated on 100% of the pins in every run. The SRAM figures scale the
requirements' full-rate figures (3 mW a 256x64 and 5 mW a 256x128 macro)
by each macro's access rate; they rest on the fakeram's typical-only views
and are estimates. The two targets are on standard-cell power.

.. csv-table::
   :header: "run", "window (ns)", "standard cells (mW)", "of which clock network (mW)", "SRAM estimate (mW)", "share of full load"
   :widths: 14, 16, 18, 20, 16, 16

   "idle", "3,680 to 6,182", "6.42", "4.72", "0.00", "21.0% (target at most 15%)"
   "partial", "3,615 to 11,350", "14.12", "6.07", "1.94", "46.1% (target at most 40%)"
   "workload", "3,331 to 46,268", "30.60", "8.46", "6.68", "100%"

Both targets are missed. Before the clock tree, with ideal clocks on the
placed database of the same flow, the shares were 8.5% and 37.3%, so the
difference is the clock tree. Its 1,372 buffers are all SLVT and mostly
BUFx12f, and the tree runs from the root to every one of the 488 clock
gates, so it toggles in full while 482 of them are closed. The four gates
of the scheduler's per-slot rank registers open in every cycle of a zero
count, and about 900 flops (fetch and step counters, arbiter wait counts)
are ungated.

The fixes, in the order they are expected to pay, were not tried in this
run: a lane-level clock gate ahead of each lane's stage gates, so that an
idle lane's subtree stops; a tree of smaller LVT buffers; an enable on the
per-slot rank registers that opens only when the core copy changes; and
gates on the lanes' fetch and step counters.
