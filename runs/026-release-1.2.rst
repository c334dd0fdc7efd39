026: release 1.2 (76781a0)
==========================

One ``make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` on a fresh
clone of 76781a0 beside the locked limits, with an empty ``build/``, at 8
threads, from 16:12 to 17:53 (exit 0), then ``signoff run signoff/NAME.toml
--release --out build/release/NAME`` for the three configurations, each
started as its sign-off run had passed. The flow is run 025's with the
repair stage's routed hold round.

Verdicts
--------

======================= =============================== ========================================
Configuration           ``make signoff``                ``signoff run --release``
======================= =============================== ========================================
``echo_canceller``      SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks (lock, record)
``echo_canceller_rev1`` SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
``echo_canceller_rev2`` SIGNOFF PASS, 30 checks         SIGNOFF PASS, 31 checks
======================= =============================== ========================================

``make signoff`` also ran, on each final database, the scan shift, the
four-state check, the floorplan and scan targets, the SRAM input report,
the worst paths of each mode, the register latency report, the power by
group, the strict antenna deck and, for the revisions, the fixed SRAMs,
then the views with their read-back and every bad-input test; the make
ended with exit 0.

The repair stage's hold round:

.. code-block:: text

   Repair: 121 nets rerouted
   Detailed route: 0 violations, 0 antenna violations
   Routed hold WNS -0.001 ns (both corners), setup WNS -0.005 ns at the slow corner with the repair's margins
   Hold round 1: 8 nets rerouted
   Detailed route: 0 violations, 0 antenna violations
   Routed hold WNS 0.025 ns (both corners), setup WNS -0.005 ns at the slow corner with the repair's margins

(The setup figure carries the session-only uncertainties of the repair's
margin pass, 0.5 ns at the gates and 0.85 ns at the select and swap
registers, and is not the design's slack.)

Figures
-------

======================================= ============ ============ ============ ============
Figure                                  Release 1.1  Base         Revision 1   Revision 2
======================================= ============ ============ ============ ============
power on the workload, mW               59.97        52.720       52.801       52.812
setup WNS, slow, ns                     +0.088       +0.055       +0.056       +0.028
hold WNS, fast, ns                      +0.033       +0.025       +0.024       +0.023
cell area, um2 (sign-off)               657,252      651,110      651,330      652,060
utilization (specification)             45.5%        45.3%                     45.3%
ECO cells (sign-off's count)                                      27           151
======================================= ============ ============ ============ ============

The revision 1 ECO added 24 cells, removed 4, resized 8 and moved 3; the
revision 2 ECO added 152 and removed 79 (231 against the goal of 250). The
base freed 6,142 um2 of cells against release 1.1. Utilization of revision
2 is (652,060 + 481,354 um2 of SRAMs) over 2,501,072 um2 of core less the
keep-out. Static IR drop passed sign-off's check in each configuration.

Power by group (base, ``scripts/power_groups.tcl``), against release 1.1:

================================ ============== ==============
Group                            Release 1.1    Run 026
================================ ============== ==============
flops                            30.16 mW       27.644 mW (4,598)
clock tree buffers               14.77 mW       10.013 mW (1,070)
clock gates                      0.05 mW (12)   0.073 mW (23)
hold and delay buffers                          0.143 mW (1,229)
logic and data buffers           9.51 mW        9.369 mW
SRAMs                            5.48 mW        5.478 mW
total                            59.97 mW       52.720 mW
================================ ============== ==============

Register latency (``scripts/clock_skew.tcl`` with sign-off's parasitics,
base, slow corner): ``clk_smp`` 1.734 / 2.012 / 2.553 ns, spread 0.819 ns
(fast 0.391 ns); six gated groups beyond 0.15 ns from the main tree's mean,
the worst up ``u_read1_gate`` at +0.483 ns. Least gate enable slack
+0.538 ns (down capture write gate, ``sg13g2_nand2_1``), against +0.306 ns
in release 1.1.

Worst setup path by class (``scripts/path_classes.tcl``, slow corner):

================================= ========= =========
Class                             Base      Rev 1
================================= ========= =========
clock gate enables                +0.538    +0.548
rounding (tree 2 to subtract)     +0.521    +0.117
update engine (update guard)      +0.624    +0.624
select and swap (update guard)    +0.662    +0.662
================================= ========= =========

Worst paths: base setup +0.055 ns (``u_dn.u_update.gain[0]`` to
``u_dn.u_coef.u_ram0`` ``A_DIN[15]``), base hold +0.025 ns
(``u_dn.u_capture.write_word[37]`` to its SRAM's ``A_DIN[37]``), revision 2
setup +0.028 ns on the same path as the base's. The ten worst of each mode
and configuration stand in the run's ``build/signoff/*_paths/``.

Insertion delay of the views (``clk_smp``, func, mean): 1.890 ns slow,
1.191 ns typical, 0.807 ns fast.

.. image:: layout_rev2.png

Revision 2 as routed in this run.

Not run: the class report on revision 2's database.
