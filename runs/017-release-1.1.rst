017: release 1.1 from a fresh clone of 94a6286
===============================================

A fresh clone of 94a6286 with an empty ``build/`` ran
``make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` once, at the
default 8 threads. It synthesized the base RTL and both patched copies at
6,666 ps, ran the base flow to GDS, the rounding ECO on the base's final
database and the update guard ECO on revision 1's, and then for each of
the three databases the whole sign-off run, the scan shift, four-state and
floorplan checks, the SRAM input report, the worst paths of each mode, the
register latency report and the strict antenna deck, and for the revisions
the fixed-SRAM check. It then built and read back the views of all three
and ran every bad-input test. The run started at 19:53 and ended at
23:44 (3 h 51 min, exit status 0). ``signoff run --release`` followed on each
configuration in the same clone, each once its sign-off run had passed.

.. code-block:: text

   SIGNOFF PASS echo_canceller: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS echo_canceller-rev1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS echo_canceller-rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS echo_canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS echo_canceller-rev1: 30 passed; not applicable: lock, rebuilt, levels, faults          (--release)
   SIGNOFF PASS echo_canceller-rev2: 30 passed; not applicable: lock, rebuilt, levels, faults          (--release)

The ``--record`` runs wrote the figures of all three configurations to
``runs/signoff.csv``, and the ``--release`` runs found them there (record
passed).

The clone lay outside the folder that holds the lock, so its lock check had
nothing to compare (N/A). The locked files of 94a6286 were compared in a
checkout of that commit beside the lock: ``LOCK PASS``, 0 of 4 locked files
missing or changed.


Timeline
--------

=============================================== =========== ===========
Step                                            Start       End
=============================================== =========== ===========
synthesis, base and both patched copies         19:53       19:57
base flow, floorplan to final                   19:57       21:11
revision 1 ECO script                           21:16       21:41
revision 2 ECO script                           22:05       22:40
sign-off run, base                              21:16       22:16
sign-off run, revision 1                        21:42       22:37
sign-off run, revision 2                        22:41       23:41
own checks, antenna, views, bad inputs          21:11       23:44
``--release``, base                             22:16       22:48
``--release``, revision 1                       22:37       23:06
``--release``, revision 2                       23:41       00:09
=============================================== =========== ===========

The revision 2 script waited 24 min for a job slot of ``make -j3``.

The base flow gave the same final report as run 016, whose floorplan and
clock tree stages ran at 4 and 6 threads: setup +0.088 ns, hold +0.030 ns
at the fast corner, 657,252 um2 of cells, chains of 633/633/634/632/633/
633/631/169 flops. Revision 1's ECO also repeated run 016's figures.

Late changes
------------

.. code-block:: text

   revision 1  ECO patch: 20 cells added, 4 cells removed, 8 pins moved
   revision 1  Patch paths after routing the patch: worst setup slack -0.617 ns at u_up.u_sub.residual_pair[17]$_DFF_PN0_/D
   revision 1  Repair round 1, setup margin 0.05 ns: added 0, removed 0, resized 6, moved 0
   revision 1  Patch paths after: worst setup slack 0.068 ns at u_up.u_sub.residual_pair[12]$_DFF_PN0_/D
   revision 1  Slack after: setup WNS 0.068 ns, hold WNS 0.045 ns at the slow corner
   revision 2  ECO patch: 34 endpoints changed, 0 tie nets rewired
   revision 2  ECO patch: reused start nets 157 proved, 4 refuted, 0 undecided
   revision 2  ECO patch: 138 cells added, 82 cells removed, 42 pins moved
   revision 2  Patch paths after routing the patch: worst setup slack 0.261 ns at u_dn.u_update.shift_used[0]$_DFFE_PN0P_/D
   revision 2  Repair round 1, setup margin 0.0476125841118865 ns: added 0, removed 0, resized 2, moved 0
   revision 2  Slack after: setup WNS 0.066 ns, hold WNS 0.048 ns at the slow corner

The rounding path of the base keeps +0.236 ns at 6.666 ns (run 016), against
+0.735 ns in release 1.0 timed at the same period. The patch costs 0.853 ns
on it before repair, so revision 1 needed one round of sizing.

Figures
-------

=============================== ============= ============= =============
Figure                          Base          Revision 1    Revision 2
=============================== ============= ============= =============
setup slack, slow corner        +0.088 ns     +0.068 ns     +0.066 ns
hold slack, every mode, corner  +0.033 ns     +0.033 ns     +0.033 ns
port skew, ``clk_smp``          0.175 ns      0.175 ns      0.175 ns
clock slew, typical corner      100 ps        100 ps        100 ps
register latency spread, slow   1.021 ns      1.011 ns      1.012 ns
logic cells                     35,442        35,431        35,501
cell area                       657,252 um2   657,422 um2   658,014 um2
utilization (own check)         45.5%         45.5%         45.6%
static IR drop, worst rail      0.104%        0.104%        0.104%
power on the workload           59.97 mW      60.05 mW      60.06 mW
wire length                     2.103 m       2.107 m       2.117 m
cells added / removed           \-            20 / 4        138 / 82
cells resized / moved           \-            4 / 0         2 / 1
nets rerouted                   \-            155           543
``cells_added + cells_moved``   \-            20            139
lines / branches covered        99.34 / 98.20 99.34 / 98.20 99.34 / 98.21
mutants killed                  29/30, 19/20  29/30, 19/20  29/30, 19/20
DRC markers, router violations  0, 0          0, 0          0, 0
=============================== ============= ============= =============

Release 1.0 at 140 MHz gave +0.054, +0.059 and +0.053 ns of setup slack
(run 015). The grade's repairs and register copies added 10,614 um2 of cells
to the base, and both late changes together add 762 um2 more, for
45.6% after revision 2, below the 46% limit. The workload at 6.666 ns
takes 59.97 mW, against 54.69 mW at 7.142 ns in release 1.0, and the IR drop
rose from 0.095% to 0.104% of the supply.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 4598 flops, 890 cycles              (base, rev1, rev2)
   FOUR STATE PASS: 1200 clk_smp cycles after release             (base, rev1, rev2)
   PASS  utilization        45.5% (limit 46%): cells 657252 um2, SRAMs 481354 um2, core less keep-out 2501072 um2, 0 unplaced
   PASS  utilization        45.6% (limit 46%): cells 658014 um2, SRAMs 481354 um2, core less keep-out 2501072 um2, 0 unplaced   (rev2)
   PASS  scan-chains        8 chains of 633/633/634/632/633/633/631/169 flops, 0 to 6 on clk_smp, 7 on clk_mgmt
   PASS  macros-fixed       8 SRAMs with the same master, location and orientation   (rev1 against base, rev2 against rev1)
   SRAMs with less than 10% slew margin: 0                        (base, rev1, rev2; worst 0.1467 ns, 75.4% margin)
   31 rules, 0 markers in build/antenna/base.lyrdb                (also rev1, rev2)
   VIEWS PASS: build/views/base                                   (also rev1, rev2)
   PASS  route-trial    128 nets to the block and the fuse buffer, no router violation   (base, rev1, rev2)

Each bad input failed as it should: one scan chain broken (``SCAN SHIFT
FAIL: 1 of 8 chains``), a flop's reset tied off (``cfg_tx_valid`` unknown),
one SRAM moved (``u_up.u_coef.u_ram1.u_macro moved to 1701680 217680``), a
kit inverter on a Metal1 strip of ratio 410 (14 markers), and every broken
view, the shift model that is a copy of the func one included
(``FAIL  lib-modes-slow``).

The register latency report of revision 2 still shows the weaknesses that
run 016 found: the up capture read gate's registers late (+0.706 ns), and
single-size enable drivers on long wires (the up correlator gate's enable
keeps +0.306 ns after the update guard patch, driven by a ``sg13g2_nand4_1``
with 0.855 ns of slew).

Worst paths
-----------

The ten worst setup paths of each mode at the slow corner and the ten worst
hold paths at the fast corner, from the path reports of the base (slack in
ns). The capture mode lists the same setup paths as func, and the hold lists
of the three modes are the same, so each is given once.

.. code-block:: text

   worst setup paths, func mode, slow corner
      0.088  u_dn.u_update.gain[2]$_DFFE_PN0P_/Q -> u_dn.u_coef.u_ram0.u_macro/A_DIN[6]
      0.197  u_up.u_sub.adc_pair[10]$_DFF_PN0_/Q -> u_up.u_sub.residual_pair[17]$_DFF_PN0_/D
      0.197  u_dn.u_update.gain[2]$_DFFE_PN0P_/Q -> u_dn.u_coef.u_ram0.u_macro/A_DIN[4]
      0.208  u_dn.u_update.gain[2]$_DFFE_PN0P_/Q -> u_dn.u_coef.u_ram0.u_macro/A_DIN[14]
      0.217  u_up.u_sub.adc_pair[10]$_DFF_PN0_/Q -> u_up.u_sub.residual_pair[13]$_DFF_PN0_/D
      0.226  u_up.u_sub.adc_pair[10]$_DFF_PN0_/Q -> u_up.u_sub.residual_pair[11]$_DFF_PN0_/D
      0.227  u_dn.u_update.gain[2]$_DFFE_PN0P_/Q -> u_dn.u_coef.u_ram0.u_macro/A_DIN[3]
      0.232  u_dn.u_update.gain[2]$_DFFE_PN0P_/Q -> u_dn.u_coef.u_ram0.u_macro/A_DIN[7]
      0.240  u_up.u_sub.adc_pair[10]$_DFF_PN0_/Q -> u_up.u_sub.residual_pair[10]$_DFF_PN0_/D
      0.276  u_up.u_sub.adc_pair[10]$_DFF_PN0_/Q -> u_up.u_sub.residual_pair[14]$_DFF_PN0_/D

.. code-block:: text

   worst setup paths, shift mode, slow corner
      2.977  u_bridge_mgmt.payload_data[23]$_DFFE_PP_/Q -> u_bridge_smp.copy_data_up[23]$_DFFE_PN0P_/D
      3.048  u_bridge_mgmt.payload_address[11]$_DFFE_PP_/Q -> u_bridge_smp.copy_address_dn[11]$_DFFE_PN0P_/D
      3.048  u_bridge_mgmt.payload_address[11]$_DFFE_PP_/Q -> u_bridge_smp.copy_address_up[11]$_DFFE_PN0P_/D
      3.049  u_bridge_mgmt.payload_address[11]$_DFFE_PP_/Q -> u_bridge_smp.copy_address[11]$_DFFE_PN0P_/D
      3.076  u_bridge_mgmt.payload_address[10]$_DFFE_PP_/Q -> u_bridge_smp.copy_address[10]$_DFFE_PN0P_/D
      3.076  u_bridge_mgmt.payload_address[10]$_DFFE_PP_/Q -> u_bridge_smp.copy_address_up[10]$_DFFE_PN0P_/D
      3.076  u_bridge_mgmt.payload_address[10]$_DFFE_PP_/Q -> u_bridge_smp.copy_address_dn[10]$_DFFE_PN0P_/D
      3.100  u_bridge_mgmt.payload_data[23]$_DFFE_PP_/Q -> u_bridge_smp.copy_data[23]$_DFFE_PN0P_/D
      3.718  u_bridge_mgmt.payload_data[11]$_DFFE_PP_/Q -> u_bridge_smp.copy_data_dn[11]$_DFFE_PN0P_/D
      3.723  u_bridge_mgmt.payload_data[13]$_DFFE_PP_/Q -> u_bridge_smp.copy_data_dn[13]$_DFFE_PN0P_/D

.. code-block:: text

   worst hold paths, every mode, fast corner
      0.033  cfg_rx_data[6] -> u_packet.request_body[6]$_DFFE_PN0P_/D
      0.035  u_up.u_capture.write_word[33]$_DFF_PN0_/Q -> u_up.u_capture.u_ram1.u_macro/A_DIN[33]
      0.035  u_up.u_capture.write_word[26]$_DFF_PN0_/Q -> u_up.u_capture.u_ram1.u_macro/A_DIN[26]
      0.036  u_dn.u_capture.write_address[2]$_DFF_PN0_/Q -> u_dn.u_capture.u_ram1.u_macro/A_ADDR[2]
      0.038  u_dn.u_capture.write_address[1]$_DFF_PN0_/Q -> u_dn.u_capture.u_ram1.u_macro/A_ADDR[1]
      0.039  u_up.u_update.new_state[19]$_DFFE_PN0P_/Q -> u_up.u_coef.u_ram1.u_macro/A_DIN[19]
      0.039  u_dn.u_capture.write_address[0]$_DFF_PN0_/Q -> u_dn.u_capture.u_ram1.u_macro/A_ADDR[0]
      0.040  u_up.u_update.new_state[10]$_DFFE_PN0P_/Q -> u_up.u_coef.u_ram1.u_macro/A_DIN[10]
      0.040  u_up.u_update.new_state[11]$_DFFE_PN0P_/Q -> u_up.u_coef.u_ram1.u_macro/A_DIN[11]
      0.040  u_up.u_corr.issue_address[7]$_DFF_PN0_/Q -> u_up.u_capture.u_ram1.u_macro/A_ADDR[7]

Not run
-------

- LVS and DRC of the view copies themselves. Sign-off checked the flow's
  streams, and the GDS view is a copy of that stream.
- Capture and shift models at the typical corner.
- A chip-level antenna or placement check with the fuse bank placed.
