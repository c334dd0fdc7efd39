012: make signoff from a clean checkout of 271cb85
==================================================

A fresh clone of 271cb85 with an empty ``build/`` and an empty ``HOME`` ran
``make signoff NUM_CORES=8`` once. It rebuilt synthesis, floorplan, grid,
placement, clock tree, routing, repair and the final stage to GDS, ran the
whole sign-off, and then on the same final database the scan shift, the
four-state reset check, the floorplan check, the SRAM input report and the
worst paths of each mode. It took 1 h 17 min of wall time (4.7 GB at most),
about 40 min of it the flow and 30 min the sign-off run.

.. code-block:: text

   SIGNOFF PASS echo_canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 4513 flops, 877 cycles
   FOUR STATE PASS: 1200 clk_smp cycles after release
   PASS  utilization        45.1% (limit 46%): cells 646638 um2, SRAMs 481354 um2, core less keep-out 2501072 um2, 0 unplaced
   PASS  scan-chains        8 chains of 621/621/621/621/621/621/618/169 flops, 0 to 6 on clk_smp, 7 on clk_mgmt
   SRAMs with less than 10% slew margin: 0

Each bad input of the own checks failed as it should (chain 3 cut, the reset
of the flop behind ``cfg_tx_valid`` tied off). The lock check is not
applicable in a clone that has no locked copy beside it; the clone's limits
file is the committed one, which equals the locked limits (lock passed in
runs 010 and 011 in the working checkout).

Every figure equals run 011's, whose flow came from the same files at
9e0934c: the flow repeats exactly at 8 threads.

=============================== ===================== =====================
Figure                          Run 009               Run 012
=============================== ===================== =====================
setup slack                     +0.132 ns             +0.054 ns
hold slack                      +0.040 ns             +0.033 ns
port skew, ``clk_smp``          0.303 ns              0.097 ns
clock slew, typical corner      129 ps                125 ps
worst SRAM input slew           0.6005 ns (limit      0.1425 ns
                                0.5952)
static IR drop                  0.089%                0.095%
cell area                       647,126 um2           646,638 um2
wire length                     2.13 m                2.08 m
power on the workload           55.4 mW               54.7 mW
DRC markers                     0                     0
verdict                         FAIL (electrical,     PASS
                                record)
=============================== ===================== =====================

Setup slack fell from run 009 because the leaf clock buffers of the capture
read clocks now sit beside their registers (run 011), which moved the
clock-gate enable of the upstream correlator to the front of the list. The
ten worst paths of each mode and the room left for the late changes are in
the record of run 011, and this run's path reports are identical.

Not run: the late changes and the hand-off views were not part of
``make signoff`` at 271cb85.
