011: clock leaves beside their registers, whole sign-off run
=============================================================

The flow of 9e0934c was rebuilt from the clock tree to GDS on run 010's
placement and judged by a whole sign-off run with ``--record``. Against run
010, the tree stage moves each leaf clock buffer whose straight way to its
registers meets a macro to the centre of those registers (25 moved), and
the repair at global route keeps a 10% margin on slew and load.

Every check passed. The run still ends in ``SIGNOFF FAIL``, because the
pending list held the two rows of run 010 and sign-off fails a row under
which nothing fails:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row echo_canceller:electrical: remove the row
   FAIL  clocks       24 of 25 items passed
         fail pending/*: nothing fails under the pending row echo_canceller:clocks: remove the row
   SIGNOFF FAIL echo_canceller (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Both rows are removed, ``runs/signoff.csv`` holds this run's figures, and the
clean rebuild that follows is the run that has to give ``SIGNOFF PASS``.

=============================== ===================== =====================
Figure                          Run 010               Run 011
=============================== ===================== =====================
setup slack                     +0.125 ns             +0.054 ns
hold slack                      +0.034 ns             +0.033 ns
port skew, ``clk_smp``          0.161 ns              0.097 ns
clock slew, typical corner      154 ps                125 ps
worst load on extracted nets    313.5 fF of 300       within limits
cell area                       647,109 um2           646,638 um2
wire length                     2.09 m                2.08 m
static IR drop                  0.089%                0.095%
power on the workload           54.7 mW               54.7 mW
DRC markers                     0                     0
=============================== ===================== =====================

At global route the repair left one hold miss of -0.211 ns, on a scan
input of a capture read register, and one port-buffer net at 310 fF of the
estimate. The post-route repair took the hold miss, and the extraction read
the net within its limit, so neither reached sign-off.

The own checks passed on this database: the scan shift through all eight
chains (621, 621, 621, 621, 621, 621, 618 and 169 flops, 877 cycles), the
four-state reset check, and the floorplan check (utilization 45.1% by the
specification's definition), each with its bad input failing as it should.
Every SRAM input keeps at least 76.1% of its slew limit at the slow corner
(worst 0.1425 ns at ``u_up.u_capture.u_ram1`` ``A_ADDR[6]``).

Worst paths
-----------

From ``scripts/path_report.tcl`` with sign-off's extraction, setup at the
slow corner and hold at the fast corner. The capture mode gives the same
paths as the functional one. In shift mode the worst setup path has
3.585 ns (bridge payload into the other domain's copy).

.. code-block:: text

   worst setup paths, func mode, slow corner (slack ns, start unit, end unit)
      0.054  u_up.u_update          u_up.u_corr            u_up.u_update.gain[0] -> u_up.u_corr.u_gate.u_cell/GATE
      0.327  u_bridge_smp           u_up.u_coef            u_bridge_smp.copy_address[6] -> u_up.u_coef.u_ram0.u_macro/A_MEN
      0.339  u_bridge_smp           u_up.u_capture         u_bridge_smp.copy_address[8] -> u_up.u_capture.u_ram0.u_macro/A_MEN
      0.353  u_up.u_corr            u_up.u_corr            u_up.u_corr.operand_a[5] -> u_up.u_corr.product_a[18]
      0.356  u_up.u_corr            u_up.u_corr            u_up.u_corr.operand_residual[2] -> u_up.u_corr.product_b[15]
      0.379  u_dn.u_corr            u_dn.u_corr            u_dn.u_corr.operand_residual[9] -> u_dn.u_corr.product_b[19]
      0.400  u_dn.u_coef            u_dn.u_coef            u_dn.u_coef.gain_reg[2] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[8]
      0.407  u_up.u_corr            u_up.u_corr            u_up.u_corr.operand_a[5] -> u_up.u_corr.product_a[17]
      0.424  u_dn.u_coef            u_dn.u_coef            u_dn.u_coef.gain_reg[2] -> u_dn.u_coef.u_ram0.u_macro/A_DIN[7]
      0.425  u_up.u_corr            u_up.u_corr            u_up.u_corr.operand_residual[2] -> u_up.u_corr.product_b[14]

   worst hold paths, func mode, fast corner (the same in capture and shift mode)
      0.033  u_bridge_mgmt          port                   u_bridge_mgmt.reply_data_copy[7] -> cfg_tx_data[7]
      0.038  u_bridge_smp           u_dn.u_coef            u_bridge_smp.copy_data[9] -> u_dn.u_coef.u_ram1.u_macro/A_DIN[9]
      0.039  u_dn.u_update          u_dn.u_coef            u_dn.u_update.new_state[20] -> u_dn.u_coef.u_ram1.u_macro/A_DIN[20]
      0.044  u_up.u_capture         u_up.u_capture         u_up.u_capture.write_address[4] -> u_up.u_capture.u_ram1.u_macro/A_ADDR[4]
      0.055  port                   u_packet               cfg_tx_ready -> u_packet.state[3]
      0.055  u_dn.u_update          u_dn.u_coef            u_dn.u_update.new_state[23] -> u_dn.u_coef.u_ram1.u_macro/A_DIN[23]
      0.059  u_up.u_capture         u_up.u_capture         u_up.u_capture.write_word[27] -> u_up.u_capture.u_ram1.u_macro/A_DIN[27]
      0.059  u_up.u_capture         u_up.u_capture         u_up.u_capture.write_word[25] -> u_up.u_capture.u_ram1.u_macro/A_DIN[25]
      0.060  port                   u_packet               cfg_tx_ready -> u_packet.state[0]
      0.061  u_up.u_capture         u_up.u_capture         u_up.u_capture.write_word[35] -> u_up.u_capture.u_ram1.u_macro/A_DIN[35]

The merged ``agc_gain`` register no longer leads. Since run 010 each
direction has its own register, made again at the floorplan, so the fix is
in placement and the frozen RTL stays as it is. The downstream register
still starts the seventh path, into its coefficient SRAM, within its own
direction.

Room for the late changes
-------------------------

=================================================== =============== ===============
Path (worst of both directions)                     setup, slow     hold, fast
=================================================== =============== ===============
tree 2 register to subtract register (rounding)     +1.211 ns       +0.262 ns
stored saturation counts, to any endpoint (guard)   +4.009 ns       +0.117 ns
into the update engine's state register (guard)     +1.639 ns       +0.223 ns
into the guard flag of the status register          +2.121 ns       +0.240 ns
=================================================== =============== ===============

Every path that either change alters keeps more than 0.5 ns of setup slack,
so no room was made ahead of the changes.
