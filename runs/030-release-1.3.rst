030: release 1.3 (e4d89e2)
==========================

One ``make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` on a fresh
clone of e4d89e2 beside the locked limits, with an empty ``build/``, at 8
threads, started at 00:46. The base stage by stage repeated run 029 (the
same final report and repair report, byte for byte).

Verdicts
--------

======================= ==================================================
Configuration           ``make signoff``
======================= ==================================================
``echo_canceller``      SIGNOFF PASS, 29 checks
``echo_canceller_rev1`` SIGNOFF PASS, 30 checks
``echo_canceller_rev2`` SIGNOFF PASS, 30 checks
``echo_canceller_rev3`` SIGNOFF FAIL: slack, antenna
======================= ==================================================

Revision 3 failed as in run 029:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net11878 on Metal3 at _62661_/B (ratio 211.01, at most 200.00),
        eco3_n2613 on Metal3 at spare_regs_1_nor1/B (ratio 200.54, at most 200.00)
   fail setup/func/slow_1p08V_125C: -0.34541 ns (at least 0), u_dn.u_coef.mem_done_reg$_DFF_PN0_/Q to
        u_bridge_smp.payload_data[6]$_DFFE_PP_/D; 1 of 9638 endpoints miss, by 0.3454 ns in all

Run 029's record gives the cause. The other 28 checks of revision 3
passed, frozen (0 cells added, removed, resized or moved, 237 nets
rerouted), equivalence, DRC, LVS, power (53.539 mW) and IR drop (0.096%)
among them. The strict antenna deck failed on revision 3 for the same
nets.

On the base and both earlier revisions every own check passed: scan shift
through 8 chains and 4,678 flops, the four-state check, the floorplan
targets (45.8% utilization in each), the SRAM inputs, the paths of each
mode, the register latency report, the power by group and the spare
report. Two report targets did not run, the class report and the layout
picture with the spares, because of faults in their make rules (the
picture ran before its database existed, and the class report was left
out of the per-design list); both are fixed after e4d89e2.

Figures
-------

======================================= ============ ============ ============ ============
Figure                                  Release 1.2  Base         Revision 1   Revision 2
======================================= ============ ============ ============ ============
power on the workload, mW               52.720       53.439       53.521       53.529
setup WNS, slow, ns                     +0.055       +0.183       +0.151       +0.151
hold WNS, fast, ns                      +0.025       +0.032       +0.031       +0.032
cell area, um2 (sign-off)               651,110      663,452      663,660      664,410
utilization (specification)             45.3%        45.8%        45.8%        45.8%
ECO cells (sign-off's count)                                      25           151
static IR drop                          passed       0.096%       0.096%       0.096%
``clk_smp`` latency spread, slow, ns    0.819        0.815
======================================= ============ ============ ============ ============

Power by group (base, ``scripts/power_groups.tcl``):

================================ ============== ==============
Group                            Run 026        Run 030
================================ ============== ==============
spare flops                                     0.508 mW (80)
spare logic and ties                            0.000 mW (680)
decap                                           7.9 uW leakage (9,928)
total                            52.720 mW      53.439 mW
================================ ============== ==============

Spares: 760 cells in 40 clusters, 11,467 um2. Revisions 1 and 2 used none
and moved none. Decap: 9,928 ``sg13g2_decap_8``, 352.2 pF, all LOCKED.

.. image:: layout_rev3.png

Revision 3 of this run with the spare clusters outlined.

The views of all four configurations were built and read back, and every
broken view failed its read-back. The make ended with exit 2, on
revision 3 and the two report targets.

Then ``signoff run signoff/NAME.toml --release -j 4`` in the same clone:

======================= ==================================================
Configuration           ``signoff run --release``
======================= ==================================================
``echo_canceller``      SIGNOFF PASS, 30 checks (lock and record included)
``echo_canceller_rev1`` SIGNOFF PASS, 31 checks
``echo_canceller_rev2`` SIGNOFF PASS, 31 checks
======================= ==================================================

``--release`` was not run on revision 3.
