016: the base at 150 MHz, and revision 1 on it
==============================================

This run took the frozen RTL to a routed database at 6.666 ns with the flow
of faea259, stage by stage in a folder of its own: floorplan at 4 threads,
grid and placement at 8, clock tree at 6, routing, repair and final at 8.
The clock tree stage ran with a copy of ``flow/cts.tcl`` that differs from
faea259 in one comment. Its databases were then put under ``build/flow``
with content stamps, and ``make signoff-base`` and ``make signoff-rev1``
judged them at 94a6286, whose flow equals faea259.

Starting point
--------------

Release 1.0 (run 015's database) timed with the functional constraints at
6.666 ns and run 015's slow-corner parasitics gives WNS -0.422 ns, TNS
-1.441 ns on 16 endpoints. ``scripts/path_classes.tcl`` gives the worst
path of each class:

.. code-block:: text

   clock gate enables            -0.422  u_up.u_update.gain[0]$_DFFE_PN0P_/Q -> u_up.u_corr.u_gate.u_cell/GATE
   bridge copy registers         -0.149  u_bridge_smp.copy_address[6]$_DFFE_PN0P_/Q -> u_up.u_coef.u_ram0.u_macro/A_MEN
   correlator multiplies         -0.123  u_up.u_corr.operand_a[5]$_DFF_PN0_/Q -> u_up.u_corr.product_a[18]$_DFF_PN0_/D
   coefficient gain register     -0.076  u_dn.u_coef.gain_reg[2]$_DFF_PN0_/Q -> u_dn.u_coef.u_ram0.u_macro/A_DIN[8]

The worst path starts behind the update engine's clock gate, whose registers
arrive 0.19 ns after the mean, and ends at the correlator's gate, whose
clock pin arrives about 0.85 ns before the registers it clocks. Its last cell
is a ``sg13g2_nand4_1`` that drives 62 fF with 1.114 ns of slew. The bridge's
copy registers sit beside the bridge in the south-west and drive the SRAM
enables of both bands through the shared address decode.

Changes
-------

* Registers that serve both directions (floorplan stage). 89 registers were
  copied for the other canceller: the 16 address, 24 data, write and access
  registers of the bridge for each direction, the four bits of the merged
  AGC gain register and one merged FIR tree register. The copies took 542
  loads and 76 copied inverters and buffers. Placement moved 78 copies to
  the centre of their loads. The other 11 copies took no load (see below).
* Gated branches (clock tree stage). A gate whose registers arrive more than
  50 ps after the mean of the main tree's registers is clocked from further
  up the tree. At the clock tree stage of this run every gated group was
  within 50 ps of that mean or earlier, so the step moved no gate.
* Synthesis targets 6,666 ps, and every stage repairs at 6.666 ns.

Results
-------

.. code-block:: text

   4_place   WNS -0.647 ns, TNS -2.4 ns at the slow corner (ideal clocks)
   5_cts     Setup WNS 0.054 ns, hold WNS 0.028 ns (placement parasitics)
   6_route   Global route, first pass: setup WNS -0.873 ns, TNS -67.0 ns, 0 congested gcells
   6_route   Global route, after repair: setup WNS -0.036 ns, hold WNS 0.006 ns, 0 congested gcells
   6_route   Detailed route: 0 violations, 0 antenna violations
   6_repair  No setup violations found (margin 0.05 ns); 17 hold buffers; 34 nets rerouted
   6_final   Setup WNS 0.088 ns (slow), hold WNS 0.030 ns (fast), 0 slew and capacitance violations

============================== ================= =================
Worst setup path, slow corner  Release 1.0       Run 016
============================== ================= =================
clock gate enables             -0.422 ns         +0.421 ns
bridge copy registers          -0.149 ns         +0.435 ns
correlator multiplies          -0.123 ns         +0.350 ns
coefficient gain register      -0.076 ns         +0.143 ns
FIR tree 2                     +0.301 ns         +0.509 ns
rounding path (tree 2 to       +0.735 ns         +0.236 ns
subtract)
SRAM inputs                    -0.149 ns         +0.088 ns
SRAM read registers            +0.374 ns         +0.523 ns
whole design                   -0.422 ns, 16     +0.088 ns, 0
                               endpoints
============================== ================= =================

Both columns come from ``scripts/path_classes.tcl`` with one corner loaded.
The run 016 column uses the sign-off run's slow parasitics.

Register latency, from ``scripts/clock_skew.tcl`` (midway between early and
late arrival, SRAM pins and gates left out):

=================================== ============= =============
``clk_smp``, slow corner            Release 1.0   Run 016
=================================== ============= =============
registers                           4,344         4,429
minimum / mean / maximum            1.741 / 1.964 1.824 / 2.039
                                    / 2.889 ns    / 2.844 ns
spread                              1.148 ns      1.021 ns
fast corner spread                  0.423 ns      0.394 ns
worst gated group against the mean  +0.801 ns     +0.715 ns
                                    (up capture   (up capture
                                    read)         read)
other gated groups                  -0.112 to     -0.167 to
                                    +0.591 ns     +0.138 ns
``clk_mgmt`` spread, slow / fast    0.060 /       0.046 /
                                    0.024 ns      0.016 ns
=================================== ============= =============

The cell area at the final stage is 657,252 um2, 10,614 um2 more than
release 1.0, for 45.5% utilization. That leaves 11,887 um2 below 46% for
both late changes (release 1.0's took 148 and 608 um2).

The whole sign-off run of the base at 94a6286, with ``--record`` and 3 jobs,
gave:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack +0.088 ns (func and capture, slow corner), hold +0.033 ns (fast
corner), registers on port paths within 0.175 ns of the mean arrival, clock
slew 100 ps at the typical corner, IR drop 0.104%, 59.97 mW on the workload
at 6.666 ns, wire length 2.103 m. The scan shift passed through all eight
chains (4,598 flops), the four-state check and the floorplan check passed,
and no SRAM input has less than 10% slew margin (worst 75.4%, 0.1467 ns on
``u_up.u_capture.u_ram1`` ``A_ADDR[6]``). The scan shift and four-state
checks each failed on their bad inputs in the same make run.

Revision 1
----------

``make rev1`` ran the rounding ECO on this database at 4 threads. The patch
added 20 cells and removed 4, reusing 40 start nets that ABC proved equal.
After the patch was routed its paths read -0.617 ns at
``u_up.u_sub.residual_pair[17]``, against +0.236 ns for the rounding path
of the base. One repair round resized 6 cells and estimated +0.064 ns.

After rerouting, the flow's timing of the revision read setup WNS +0.068
ns and hold WNS +0.045 ns at the slow corner, with the patch paths at +0.068
ns. Its sign-off run was stopped before its end to free cores for run 017,
which repeats it.

Weaknesses found
----------------

* 11 of the 89 copies took no load: ``copy_address`` bits 10 to 15 of the
  bridge (both copies of bits 10, 11, 14 and 15, the ``dn`` copy of 13 and
  the ``up`` copy of 12) and the ``dn`` copy of ``access_pulse``. Every
  load of those registers has fanout in both cancellers or in the shared
  units, and none is a single inverter or buffer, so the split moved
  nothing. The copies are flops on the scan chains whose outputs drive no
  net. They change no function, and the structure and equivalence checks
  do not flag them. The step should drop a copy that takes no load.
* The registers behind the up capture read gate arrive 0.715 ns after the
  mean on the routed database, against +0.043 ns at the clock tree stage.
  The ``sg13g2_slgcp_1`` drives 101 fF to the first buffer of its own tree
  with 0.643 ns of slew. The gate sits away from its tree's root, and the
  step above judges placement parasitics only. Timing is met, since the
  SRAM read path gains that skew and the read data go straight into those
  registers.
* Clock gate enables are still driven by single-size cells over long wires
  (up update gate: ``sg13g2_nand2_1`` on 116 fF, 1.080 ns of slew; up
  correlator gate: ``sg13g2_nand4_1`` on 47 fF, 0.860 ns), with at least
  +0.421 ns of setup slack. A trial placement that put a ``sg13g2_buf_8``
  beside every enable driver more than 50 um from its gate buffered 4 of
  the 12 enables and left the placed WNS at -0.647 ns. It was not taken
  further in this run.
