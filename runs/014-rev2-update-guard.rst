014: revision 2, update guard, as an ECO on revision 1
=======================================================

``make rev2`` at bc12747 read revision 1's final database (run 013's, rebuilt
byte for byte) and the flat netlist of the base RTL with ``eco/01_rounding``
and ``eco/02_update_guard`` applied. The whole sign-off run of
``signoff/echo_canceller_rev2.toml`` with ``--record`` followed, then the own
checks on the revision's database.

.. code-block:: text

   ECO patch: 34 endpoints changed, 0 tie nets rewired
   ECO patch: flops added: none
   ECO patch: reused start nets 157 proved, 4 refuted, 0 undecided
   ECO patch: 137 cells added, 82 cells removed, 41 pins moved
   Detailed route: 0 violations, 0 antenna violations
   Patch paths after routing the patch: worst setup slack 0.523 ns at u_dn.u_update.shift_used[0]$_DFFE_PN0P_/D
   Patch paths after routing the patch: worst hold slack 0.222 ns at u_dn.u_capture.reference_d1[1]$_DFF_PN0_/SCD
   Repair round 1, setup margin 0.039 ns: added 0, removed 0, resized 3, moved 0
   Slack after: setup WNS 0.053 ns, hold WNS 0.094 ns at the slow corner
   Slack after: setup WNS 2.903 ns, hold WNS 0.034 ns at the fast corner

The patch changes the next state of 34 registers: the update engines'
state, lock, shift and last-entry registers, the capture units' flight
flags and the register file's guard, adapt and single bits. It adds no flop,
because the guard flag of each direction is the kept ``STATUS.GUARD`` flop,
so the clock tree and the scan chains are those of revision 1. The layout
counts 144 added cells: the 137 of the patch and 7 antenna diodes that
global routing inserted for two rerouted nets.

.. code-block:: text

   SIGNOFF PASS echo_canceller-rev2: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ===================== =====================
Figure                          Revision 1 (run 013)  Revision 2
=============================== ===================== =====================
setup slack                     +0.059 ns             +0.053 ns
hold slack                      +0.033 ns             +0.033 ns
port skew, ``clk_smp``          0.096 ns              0.095 ns
cells added / removed           20 / 4                137 / 82
cells resized / moved           0 / 0                 3 / 3
nets rerouted                   149                   544
``cells_added + cells_moved``   20                    140 (goal at most 250)
logic cells                     35,431                35,501
cell area                       646,786 um2           647,394 um2
wire length                     2.09 m                2.10 m
power on the workload           54.8 mW               54.8 mW
DRC markers                     0                     0
=============================== ===================== =====================

Equivalence proved every register, output and SRAM input equal to the
changed RTL's netlist, with no undecided point. The frozen check found no
change of ports, pins, pin order, outline or clock tree. The changed bench
with its guard run (32 and 33 saturated samples in each direction, the flag
read and cleared by packet, a gain change and each reset alone while it is
set, an update after a skipped one), gate-level simulation, coverage
(99.34% of lines, 98.21% of branches) and mutants (29 of 30, 19 of 20)
passed on the revision's configuration. The patch paths kept 0.523 ns of
setup and 0.222 ns of hold slack.

Own checks on the revision's database, all passed: the scan shift through
all eight chains (lengths unchanged), the four-state reset check, the
floorplan check and the fixed-SRAM check against revision 1.

What failed on the way
----------------------

* The first patch reused start nets that random simulation had matched.
  One was the hold mux in front of ``u_dn.u_capture.sat_store0[1]``, whose
  enable is almost never true on random patterns, and equivalence failed on
  all 34 changed registers. Since 2fd3900 a reused net must be proved equal
  by ABC over registers and ports, earliest arrival first; 4 candidates were
  refuted and copied instead.
* The first patch also placed its cells at the mean of their drivers and
  reached -4.164 ns on the patch paths. Cells now go between their drivers
  and loads, and nets over the fanout limit of 8 get a buffer.
* The first whole run at 2fd3900 failed ``structure`` on 20 undriven pins:
  the fanout buffers' nets were created after cells that read them, and the
  patch left those pins open without an error. Since bc12747 every new net
  is made first and a missing net stops the patch.

Not run: the revision has not yet been rebuilt by ``make signoff`` from a
clean checkout, and its views were not built.
