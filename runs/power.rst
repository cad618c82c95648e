Power of the routed layout
==========================

``make measure-power`` runs the testbench's ``idle``, ``partial`` and
``workload`` runs on the final netlist of a layout (zero-delay cell models
made from the typical Liberty), dumps the activity of each run's printed
window, and reports power on the final database with the extracted
parasitics of the eco stage and the typical (TT) libraries. Activity was
annotated on 100% of the pins in every run. The SRAM figures scale the
requirements' full-rate figures (3 mW a 256x64 and 5 mW a 256x128 macro)
by each macro's access rate; they rest on the fakeram's typical-only views
and are estimates. The two targets are on standard-cell power.

Run R4 (commit f53f4c5), after the lane-level clock gates:

.. csv-table::
   :header: "run", "window (ns)", "standard cells (mW)", "of which clock network (mW)", "SRAM estimate (mW)", "share of full load"
   :widths: 14, 16, 18, 20, 16, 16

   "idle", "3,680 to 6,182", "3.23", "2.43", "0.00", "9.4% (target at most 15%)"
   "partial", "3,615 to 11,350", "12.92", "5.27", "1.94", "37.5% (target at most 40%)"
   "workload", "3,331 to 46,268", "34.46", "11.90", "6.68", "100%"

Run R3 (commit 2408665), before them:

.. csv-table::
   :header: "run", "window (ns)", "standard cells (mW)", "of which clock network (mW)", "SRAM estimate (mW)", "share of full load"
   :widths: 14, 16, 18, 20, 16, 16

   "idle", "3,680 to 6,182", "6.42", "4.72", "0.00", "21.0% (target at most 15%)"
   "partial", "3,615 to 11,350", "14.12", "6.07", "1.94", "46.1% (target at most 40%)"
   "workload", "3,331 to 46,268", "30.60", "8.46", "6.68", "100%"

Run R3 missed both targets. Before the clock tree, with ideal clocks on the
placed database of the same flow, its shares were 8.5% and 37.3%, so the
difference was the clock tree. Its 1,372 buffers ran from the root to every one
of the 488 clock gates, so the tree toggled in full while 482 of them were
closed, and every closed gate still burned internal power on its clock pin.

Run R4 gives each lane one clock gate ahead of all its registers and stage
gates, open only while the lane starts, runs or drains a token. An idle lane's
whole branch then stops: in idle the clock network fell from 4.72 to 2.43 mW
and the flops' internal power from 1.43 to 0.50 mW. The wait counters of the
arbiter and the activation buffer got gates too, and 98.6% of the flops are now
gated. Both targets are met::

    PASS idle power: standard cells 3.23 mW is 9.4% of full load 34.46 mW (limit 15%), routed, build/flow/lora_delta.final.odb
    PASS partial power: standard cells 12.92 mW is 37.5% of full load 34.46 mW (limit 40%), routed, build/flow/lora_delta.final.odb

Full load rose by 3.86 mW, nearly all of it in the clock network (8.46 to
11.90 mW). The tree builder now gives each lane gate's output its own tree
down to the stage gates and the lane's flops, with a root buffer on every gated
net, so the tree has 1,691 buffers against 1,372. Part of the gain in the
shares therefore comes from a larger full load: against R3's full load of 30.60
mW, R4's idle and partial figures would be 10.6% and 42.2%. Partial load is the
tighter of the two targets. Smaller buffers on the lane trees and fewer root
buffers on small gated nets would cut full-load clock power, and were not tried.
