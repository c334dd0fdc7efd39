020: first release attempt for 1.2
==================================

A fresh clone of b5f4d34, beside the locked limits and with an empty
``build/``, ran ``make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``
from 04:41. The base gave SIGNOFF FAIL on one check, the clock pin slew,
and revision 1 failed the same check on its frozen tree, so no release was
made. Release 1.1 stays the last one with SIGNOFF PASS.

What failed
-----------

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 943 s
         fail slew/func/typ_1p20V_25C: 160.64 ps (at most 150), u_up.u_capture.read_word1[29]$_DFF_PN0_/CLK; 9 of 4598 pins over
   SIGNOFF FAIL echo_canceller (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

All nine pins hang from two leaves of the up capture read gate
(``clkbuf_4_11__f`` and ``clkbuf_4_6__f``), both ``sg13g2_buf_4``, which
read 0.262 and 0.252 ns at the slow corner once routed. Their registers lie
on both sides of an SRAM pair, and the routed wire runs round the macro,
which the clock tree stage sees only as placement parasitics. With both
leaves swapped to ``sg13g2_buf_8`` on the same wires, the worst clock pin of
the design reads 0.225 ns at the slow corner.

Fix (after b5f4d34): the repair stage, which has the routed parasitics,
gives a clock leaf whose register pins see more than 0.21 ns at the slow
corner (about 135 ps at the typical corner) the next larger buffer. Run 022
checked it on this run's routed database: 1 pin stays at 150.6 ps.

What passed
-----------

Every other check of the base passed: lock, design, bench, coverage,
mutants, gatesim, size, equivalence, RTL against the netlist, structure,
crossings, placement, macros, grid, routing, antennas, DRC, LVS, power, IR
drop, corners, parasitics, slack, electrical, SDC, constraints and
exceptions. The own checks on the base passed too: scan shift through all
eight chains, the four-state check, the floorplan and scan targets, the
SRAM input report (at least 77.0% slew margin) and the path reports.

================================== ================ ================
Base                               Release 1.1      Run 020
================================== ================ ================
power on the workload              59.967 mW        52.708 mW
flops                              30.156 mW        27.643 mW
clock tree buffers                 14.771 mW        10.002 mW
logic and data buffers             9.333 mW         9.370 mW
hold and delay buffers (count)     0.177 mW (1297)  0.142 mW (1226)
setup WNS, slow                    +0.088 ns        +0.054 ns
hold WNS, fast                     +0.033 ns        +0.023 ns
clock pin slew, typical            100 ps           160.6 ps
port register skew                 0.175 ns         0.166 ns
cell area                          657,252 um2      650,867 um2
utilization                        45.5%            45.3%
IR drop                            0.104%           0.109%
``clk_smp`` spread, slow           1.021 ns         0.903 ns
worst gated group vs main          +0.707 ns        +0.483 ns
worst gate enable                  +0.421 ns        +0.229 ns
rounding path                      +0.236 ns        +0.521 ns
update engine paths                +0.584 ns        +0.624 ns
select and swap paths              +0.683 ns        +0.378 ns
================================== ================ ================

Leaves: 756 in all, 261 of them with eight sinks, and none with eight in
the late-change regions (37 full leaves there handed a sink to a sibling
and 18 were split, 0 were left full).

Revision 1 on this base added 24 cells, removed 4, resized 9 and moved 3
(40 in all, against 250), and its rounding path ended at +0.122 ns.
Revision 2 on revision 1 added 152 cells and removed 79 (231, against 250),
and its patch paths ended at +0.077 ns. Both gave SIGNOFF FAIL on the same
clock pins alone (29 checks passed each), and took 52.79 and 52.80 mW.

Other misses
------------

* The downstream correlator's gate enable read +0.229 ns, below the
  +0.306 ns that release 1.1 left (review case P2). Its enable comes through
  logic, and it read +0.367 to +0.499 ns in runs 018 and 019 with the same
  flow. A trial that gave the flow constraints 0.3 ns more setup uncertainty
  at every gate's clock pin, from run 020's placement, read -0.441 ns after
  the global-route repair (against -0.204 ns) and stopped in the repair
  stage (run 022), so it was not kept.
* The register latency targets are missed: spread 0.903 ns against 0.40,
  and six gated groups more than 0.15 ns from the main tree's mean, the
  worst the up ``u_read1_gate`` at +0.483 ns (run 021 has the cause).
* The select and swap paths lost 0.31 ns against release 1.1 (P1).

The make target went on to the views and the bad-input tests, whose
results were not read for this record, apart from the power report's bad
inputs, which failed as intended. Not run: ``signoff run --release``, since
no configuration passed.
