013: revision 1, round half to even, as an ECO on run 011's database
======================================================================

``make rev1`` at c486450 read run 011's final database (the same as run
012's) and the flat netlist of the base RTL with ``eco/01_rounding``
applied. ``scripts/eco_patch.py`` compared the two netlists, proved every
net it reused with ABC, and wrote a patch of five cells per phase (nor4,
nor3, nor2, nand3, nand2), which drive the carry-in of each subtract stage
in place of its kept tie cell. ``eco/01_rounding/eco.tcl`` placed the 20
cells between their drivers and loads, locked every other cell, rerouted
the changed nets incrementally and repaired. The whole sign-off run of
``signoff/echo_canceller_rev1.toml`` with ``--record`` followed, then the own
checks on the revision's database.

.. code-block:: text

   Patch cells added: 20
   Nets rerouted: 60, wires removed: 40
   Detailed route: 0 violations, 0 antenna violations
   Patch paths after routing the patch: worst setup slack -0.248 ns at u_dn.u_sub.residual_pair[8]$_DFF_PN0_/D
   Repair round 1, setup margin 0.034 ns: added 0, removed 0, resized 1, moved 0
   Patch paths after repair round 1: worst setup slack 0.100 ns at u_dn.u_sub.residual_pair[14]$_DFF_PN0_/D
   Slack after: setup WNS 0.059 ns, hold WNS 0.096 ns at the slow corner
   Slack after: setup WNS 2.904 ns, hold WNS 0.038 ns at the fast corner

   SIGNOFF PASS echo_canceller-rev1: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ===================== =====================
Figure                          Base (run 012)        Revision 1
=============================== ===================== =====================
setup slack                     +0.054 ns             +0.059 ns
hold slack                      +0.033 ns             +0.033 ns
port skew, ``clk_smp``          0.097 ns              0.096 ns
cells added / removed           \-                    20 / 4 (the ties)
cells resized / moved           \-                    0 / 0
nets rerouted                   \-                    149
``cells_added + cells_moved``   \-                    20 (goal at most 250)
logic cells                     35,442                35,431
cell area                       646,638 um2           646,786 um2
wire length                     2.08 m                2.09 m
power on the workload           54.7 mW               54.8 mW
DRC markers                     0                     0
=============================== ===================== =====================

Equivalence proved all 4,523 registers, 50 outputs and 1,488 SRAM inputs
equal to the changed RTL's netlist, with no undecided point. The frozen
check found no change of ports, pins, pin order, outline or clock tree. The
changed bench with its half-way cases, gate-level simulation, coverage
(99.34% of lines, 98.20% of branches) and mutants (29 of 30, 19 of 20)
passed on the revision's configuration.

Own checks on the revision's database, all passed: the scan shift through
all eight chains (no flop was added, so the lengths are the base's), the
four-state reset check, the floorplan check (utilization 45.1%), and the
check that every SRAM keeps its master, location and orientation
(``scripts/check_macros_fixed.tcl``, whose bad input, a copy with one SRAM
moved by 2 um, fails). The hand-off views of the revision were built and
read back.

Room and timing
---------------

Run 011 measured 1.211 ns of setup slack from the tree 2 register to the
subtract register. That path starts at the integer bits. The patch adds a
new path from the fraction bits through the compare into the carry-in,
which then ripples through the whole 12-bit subtraction, and it came out at
-0.248 ns once routed. One repair round upsized a patch cell and left the
patch paths at +0.100 ns.

What failed on the way
----------------------

* The first sign-off run failed the bench: ``tests/cases/rounding_setup.memh
  is missing``. The bench runs from the project's root and read the base's
  cases, not those of the patched copy. Since c486450 every run of a
  revision passes ``+cases`` with its copy's folder.
* A rebuild of revision 1 in the working checkout picked up ECO scripts that
  were being changed and was discarded. This run was made in a clean
  checkout of c486450.

The ECO scripts changed twice after c486450 (proved reuse and arrival-based
placement at 2fd3900, new nets ahead of cells at bc12747). At both commits
``make rev1`` rebuilt the revision from run 011's database byte for byte
(DEF and netlist equal), so this sign-off run holds for it.

Not run: the revision has not yet been rebuilt by ``make signoff`` from a
clean checkout; the sign-off run read the databases through ``-D work`` and
``-D base`` from the folder where ``make rev1`` had built them.
