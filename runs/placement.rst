First placements
================

Runs P1 and P2 take the netlist of run S1 through the floorplan, scan
replacement, global placement, chain stitching, repair and detailed
placement (``make place``). Both end well inside the 42 ps that the period
allows before the clock tree, so no RTL change was needed for setup.

P1 placed the adapter banks with bank 2p and 2p+1 at the bottom of pair p
and banks 2p+8 and 2p+9 above them. The gather crossbar, however, forms its
first selection level from banks 4c to 4c+3, one channel each. Those four
banks then sat in two different channels, so every first-level selection
had to be built between the pairs. P2 stacks banks 4p and 4p+1 in the
west column of pair p and banks 4p+2 and 4p+3 in the east column, so each
first level faces its own channel.

.. csv-table::
   :header: "figure", "P1", "P2"
   :widths: 50, 25, 25

   "die (um)", "284.6 x 177.7", "284.6 x 177.7"
   "starting utilisation", "62.0%", "62.0%"
   "utilisation after placement", "64.7%", "64.6%"
   "placed cells, taps excluded", "82,302", "82,577"
   "setup WNS at SS, ideal clocks (ps)", "+29.8", "+33.2"
   "setup TNS (ps)", "0", "0"
   "SRAM inputs missing hold at FF", "763", "521"
   "worst hold at an SRAM input (ps)", "-15.3", "-17.2"
   "router threads", "4", "8"

The worst setup path of P2 runs from the core reset synchroniser to
``feed_tready`` (+33 ps), followed by the normalise stage of the lanes'
FP32 adders. The hold misses are all on SRAM data and address inputs, fed
straight from flops in the channels. The views ask for 50 ps of hold at
every corner, which the clock tree stage must repair with delay cells.
That repair was not run here.

Both placements pass the floorplan check (``make check``) and the early
sign-off check (``make early``: lock, placement taps, sdc, constrained and
exceptions).
