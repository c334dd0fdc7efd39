025: release 1.2, second attempt (39fde30)
==========================================

One ``make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` on a fresh
clone of 39fde30 beside the locked limits, with an empty ``build/``, at 8
threads. It ran from 11:36 to 12:58 (1 h 22 min on this machine). The
repair stage carried run 023's additions (enable buffers, the sizing pass
with release 1.1's margins, 16x buffers for slow tree nets).

Verdicts
--------

============================ ==================================================
Configuration                Verdict
============================ ==================================================
``echo_canceller``           SIGNOFF FAIL: slack (hold, one path, -0.66 ps)
``echo_canceller_rev1``      SIGNOFF PASS, 30 checks
``echo_canceller_rev2``      SIGNOFF PASS, 30 checks
============================ ==================================================

The base failed hold in the three modes at the fast corner on one path:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.000631 ns (at least 0),
        u_dn.u_capture.write_word[38]$_DFF_PN0_/Q to
        u_dn.u_capture.u_ram1.u_macro/A_DIN[38]; 1 of 9545 endpoints miss

Every other check of the base passed, the clock pin slew included (24 of
24). The revisions pass because each ECO repairs hold on its own extraction,
which took this path positive (+0.021 ns after revision 1).

Cause of the hold miss
----------------------

The same path read +0.047 ns (falling edge) on the routed database with the
flow's extraction, and -0.001 ns (rising edge) after the repair stage: the
register's output net went from 83 to 61 fF once rerouted, which sped up
its output. The repair stage's hold pass had reported +0.031 ns at the
least, because it times the nets that it changes from global-route
estimates. The fix (76781a0) extracts the repair stage's own result and
repeats the hold repair on it; on this run's routed database it took the
routed hold from -0.001 to +0.025 ns with 3 buffers and 8 nets rerouted,
0 router violations.

Figures
-------

======================================= ============ ============ ============ ============
Figure                                  Run 020 base Base         Revision 1   Revision 2
======================================= ============ ============ ============ ============
power on the workload, mW               52.708       52.720       52.801       52.812
setup WNS, slow, ns                     +0.054       +0.055       +0.056       +0.048
hold WNS, fast, ns                      +0.023       -0.001       +0.021       +0.019
cell area, um2                          650,867      651,060      651,300      652,030
ECO cells (sign-off's count)                                      28           151
clock pin slew, typical                 160.6 ps     pass         pass         pass
======================================= ============ ============ ============ ============

The revision 1 ECO added 25 cells, removed 4, resized 9 and moved 3;
revision 2 added 152 and removed 79 (231 cells against the goal of 250).

Register latency and enables (base, ``scripts/clock_skew.tcl`` with
sign-off's parasitics):

======================================= ============ ============
Slow corner                             Run 020      Run 025
======================================= ============ ============
``clk_smp`` spread                      0.903 ns     0.819 ns
main tree                               1.757-2.135  1.757-2.135
worst gated group vs main tree          +0.483 ns    +0.483 ns
groups beyond 0.15 ns                   6            6
least gate enable slack                 +0.229 ns    +0.538 ns
======================================= ============ ============

The enable buffers brought every gate enable above release 1.1's +0.306
ns; the least is the downstream capture write gate at +0.538 ns, behind a
``sg13g2_nand2_1``.

Power by group (base, ``scripts/power_groups.tcl``): flops 27.644 mW (4,598),
clock tree buffers 10.013 mW (1,070: 554 ``buf_2``, 176 ``buf_4``, 336
``buf_8``, 4 ``buf_16``), clock gates 0.073 mW (23), hold and delay
buffers 0.142 mW (1,226), logic and data buffers 9.370 mW, SRAMs 5.478 mW.

Worst paths of the base, slow corner setup and fast corner hold (func):

.. code-block:: text

   setup  0.055  u_dn.u_update.gain[0] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[15]
   setup  0.185  u_dn.u_update.gain[0] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[12]
   setup  0.199  u_dn.u_update.gain[0] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[9]
   setup  0.200  u_dn.u_update.gain[0] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[13]
   setup  0.239  u_dn.u_update.gain[0] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[10]
   setup  0.245  u_up.u_update.gain[2] -> u_up.u_coef.read0_enable/D
   setup  0.289  u_up.u_update.gain[2] -> u_up.u_coef.pending_reg[6]/D
   setup  0.292  u_dn.u_update.gain[0] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[14]
   setup  0.295  u_up.u_corr.operand_residual[3] -> u_up.u_corr.product_a[16]/D
   setup  0.297  u_dn.u_update.gain[0] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[11]
   hold  -0.001  u_dn.u_capture.write_word[38] -> u_dn.u_capture.u_ram1.u_macro/A_DIN[38]
   hold   0.021  u_dn.u_capture.write_word[36] -> u_dn.u_capture.u_ram0.u_macro/A_DIN[36]
   hold   0.026  u_dn.u_capture.write_word[35] -> u_dn.u_capture.u_ram0.u_macro/A_DIN[35]
   hold   0.030  u_dn.u_update.new_state[18] -> u_dn.u_coef.u_ram1.u_macro/A_DIN[18]
   hold   0.031  u_up.u_capture.write_word[12] -> u_up.u_capture.u_ram1.u_macro/A_DIN[12]
   hold   0.034  u_dn.u_capture.write_word[34] -> u_dn.u_capture.u_ram1.u_macro/A_DIN[34]
   hold   0.035  u_bridge_smp.copy_data_dn[9] -> u_dn.u_coef.u_ram1.u_macro/A_DIN[9]
   hold   0.038  u_bridge_smp.copy_data_dn[11] -> u_dn.u_coef.u_ram1.u_macro/A_DIN[11]
   hold   0.042  u_up.u_capture.write_word[7] -> u_up.u_capture.u_ram1.u_macro/A_DIN[7]
   hold   0.043  u_up.u_capture.write_word[13] -> u_up.u_capture.u_ram1.u_macro/A_DIN[13]

The capture mode has the same worst setup and hold paths; in the shift mode
the worst setup is +3.571 ns (``u_bridge_mgmt.payload_data[18]`` to
``u_bridge_smp.copy_data_dn[18]``) and the worst hold is the same -0.001 ns
path. The full lists stand in ``build/signoff/base_paths/`` of the run.

Worst setup path by class (``scripts/path_classes.tcl`` with sign-off's
slow-corner parasitics, run after the make on the three final databases):

================================= ========= ========= =========
Class                             Base      Rev 1     Rev 2
================================= ========= ========= =========
clock gate enables                +0.538    +0.548    +0.446
rounding (tree 2 to subtract)     +0.521    +0.118    +0.118
update engine (update guard)      +0.624    +0.624    +0.119
select and swap (update guard)    +0.662    +0.662    +0.607
SRAM inputs                       +0.055
SRAM read registers               +0.813
================================= ========= ========= =========

The select and swap paths gained 0.28 ns against run 020 (+0.378 ns) and
stay 0.021 ns under release 1.1's +0.683 ns in the base (review case P1).

Not run: ``signoff run --release``, since the base did not pass.
