031: release 1.4, bounded loader (f7b79aa)
==========================================

The testbench of the locked limits gained two cases in ``test=conflicts``,
PACKETS AGAINST RESTARTED LOADS and UPDATE AGAINST RESTARTED LOADS, in which
``agc_gain`` toggles between two gain states of one bank every ``TAPS`` - 1
cycles. On release 1.3's RTL (0b39195 with that testbench) the bench failed:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 15 s
           fail run/test=conflicts: BENCH FAIL request not answered 100000 ns after it
           started (reply byte 0 waiting)

Cause: in ``coef_bank``, ``restart`` starts the load again at tap 0 in every
cycle in which the gain differs from the load's, so a change every fewer than
``TAPS`` cycles keeps ``loader_issue`` high for good, and the fixed priority
(clear, loader, update, packet) then holds ``update_on_bank*`` and
``packet_bank_free`` low on that bank for as long.

Fix (c717e29): the loader counts its reads without a break and leaves one
cycle free after 2 x ``TAPS`` of them (``load_streak``, ``load_yield``,
registered, so the SRAM enable gains one AND term behind a flop). A load
restarted once never reaches the count. After the fix the bench passed (14 of
14), as did the benches of revisions 1, 2 and 3 on their patched copies, and
coverage and mutants on the base. The bounds that follow, and the longest
reply of every kind of request, were derived from the RTL and measured in a
directed simulation outside the project at 6 and 12 taps; they stand in the
interface note, section Requests that meet.

Then one ``make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` on a
fresh clone of f7b79aa beside the locked limits, with an empty ``build/``,
at 8 threads, started at 12:17. Revision 3 is outside the build from this
commit.

Verdicts
--------

======================= ================================= =====================================
Configuration           ``make signoff``                  ``signoff run --release -j 4``
======================= ================================= =====================================
``echo_canceller``      SIGNOFF PASS, 29 checks           SIGNOFF PASS, 30 checks
``echo_canceller_rev1`` SIGNOFF PASS, 30 checks           SIGNOFF PASS, 31 checks
``echo_canceller_rev2`` SIGNOFF PASS, 30 checks           SIGNOFF PASS, 31 checks
======================= ================================= =====================================

Every own check passed on all three: scan shift through 8 chains and 4,684
flops, the four-state check, the floorplan targets (45.8% utilization), the
SRAM inputs, the paths of each mode and of each class, the register latency
report, the power by group, the spare report (no spare used or moved by
either revision) and the strict antenna deck. The views of all three were
built and read back, and every broken view failed its read-back.

Figures
-------

======================================= ============ ============ ============ ============
Figure                                  Release 1.3  Base         Revision 1   Revision 2
======================================= ============ ============ ============ ============
power on the workload, mW               53.439       53.655       53.732       53.739
setup WNS, slow, ns                     +0.183       +0.063       +0.063       +0.003
hold WNS, fast, ns                      +0.032       +0.033       +0.033       +0.031
cell area, um2 (sign-off)               663,452      663,466      663,669      664,482
utilization (specification)             45.8%        45.8%        45.8%        45.8%
ECO cells (sign-off's count)                                      28           159
static IR drop                          0.096%       0.134%       0.134%       0.134%
``clk_smp`` latency spread, slow, ns    0.815        0.549        0.548        0.552
select and swap paths, ns               +0.662 (1.2) +0.769       +0.768       +0.163
======================================= ============ ============ ============ ============

The base's setup slack fell from +0.183 to +0.063 ns, on an SRAM input
(``u_bridge_smp.copy_address_up[6]`` to ``A_MEN`` of ``u_up.u_coef.u_ram0``)
in the new placement of the changed netlist. Power rose by 0.22 mW, within the goal of 54.0 mW. Decap: 10,370 ``sg13g2_decap_8``, 367.9 pF,
all LOCKED. Spares: 760 cells in 40 clusters, 11,467 um2, none used.

Revision 2 keeps the least slack on the paths that its update guard
lengthens: the update engine class +0.028 ns (``u_dn.u_update.gain[2]`` to
``shift_used[2]``) and the select and swap class +0.163 ns, against +0.119
and +0.607 ns in run 025. Review case P1 sets its target of +0.683 ns on the
base, which keeps +0.769 ns. The rounding class keeps +0.081 ns in revision 1
and +0.080 ns in revision 2.

Not met, as in the pending list: the register latency spread (0.549 ns
against 0.40) and two gated groups over 0.15 ns (``u_up.u_coef.u_read1_gate``
+0.281 ns, ``u_up.u_capture.u_gate_read`` +0.170 ns).

The flow's own bound on the scan enable tree (one ``clk_smp`` period from
``scan_en``) failed in the base's final report, which sign-off's modes do
not time:

.. code-block:: text

   Setup WNS -1.000 ns, TNS -187.8 ns at the slow corner
   u_bridge_smp.copy_data_dn[7]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)    6.31    7.31   -1.00 (VIOLATED)
        5    0.155    0.978    0.768    4.454 ^ fanout15991/X (sg13g2_buf_1)

A 1x buffer of the load repair drives 0.155 pF. Revision 1's ECO repair
resized it (its report: setup WNS +0.011 ns after). Not fixed in the base.

.. image:: layout_release_1_4.png

Revision 2 of this run with the spare clusters outlined.
