Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and 200 ps setup uncertainty, from the flow
constraints. Hold is at the fast corner. Area is standard-cell area without
fill, taps or SRAMs.

=== =============== ======= ===== ============ ========= ========== ======= ============ ======== ==================================
Run Commit          TAPS    Stage WNS (ns)     TNS (ns)  Hold (ns)  GR ovfl DRC markers  Area um2 Record                       
=== =============== ======= ===== ============ ========= ========== ======= ============ ======== ==================================
001 00037f8         8       place -0.015       -0.0      not run    not run not run      697,419  `001-trial-taps8.rst`_
002 7721d99         6       place -0.101       -0.2      not run    not run not run      600,423  `002-taps6-place.rst`_
003 2441731         6       synth \-            \-        \-         \-      \-           \-       `003-eco-sizing.rst`_
004 1b881dd         6       bench \-            \-        \-         \-      \-           \-       `004-bench-mutants.rst`_
005 2c50b12\*       6       final +0.051       0         -0.110     0       2 (NW.b1)    642,042  `005-first-signoff.rst`_
006 2441731\*       6       final +0.028       0         -0.041     0       0 (router)   641,185  `006-clock-tree-and-route.rst`_
007 2c50b12         6       final -0.225       -0.4      -0.069     0       56 (grid)    645,618  `007-freeze-signoff.rst`_
008 75d10d5\*\*     6       final +0.074       0         +0.021     0       56 (grid)    645,730  `008-repair-signoff.rst`_
009 5ebbac2         6       final +0.132       0         +0.040     0       0            647,126  `009-head-signoff.rst`_
010 d271a74         6       final +0.125       0         +0.034     0       0            647,109  `010-sram-inputs-gain-register.rst`_
011 9e0934c         6       final +0.054       0         +0.033     0       0            646,638  `011-clock-leaves-signoff.rst`_
012 271cb85         6       final +0.054       0         +0.033     0       0            646,638  `012-clean-rebuild-signoff.rst`_
013 c486450         6       rev1  +0.059       0         +0.033     0       0            646,786  `013-rev1-rounding.rst`_
014 bc12747         6       rev2  +0.053       0         +0.033     0       0            647,394  `014-rev2-update-guard.rst`_
015 30acb7a         6       final +0.054       0         +0.033     0       0            646,638  `015-release.rst`_
015 30acb7a         6       rev1  +0.059       0         +0.033     0       0            646,786  `015-release.rst`_
015 30acb7a         6       rev2  +0.053       0         +0.033     0       0            647,394  `015-release.rst`_
016 94a6286         6       final +0.088       0         +0.033     0       0            657,252  `016-grade-150-base.rst`_
016 94a6286         6       rev1  +0.068       0         +0.045     \-      0            \-       `016-grade-150-base.rst`_
017 94a6286         6       final +0.088       0         +0.033     0       0            657,252  `017-release-1.1.rst`_
017 94a6286         6       rev1  +0.068       0         +0.033     0       0            657,422  `017-release-1.1.rst`_
017 94a6286         6       rev2  +0.066       0         +0.033     0       0            658,014  `017-release-1.1.rst`_
018 f0c9baa         6       final +0.208       0         +0.035     0       0            646,038  `018-lighter-tree.rst`_
019 d45245b         6       final +0.261       0         +0.012     0       0            650,631  `019-gated-registers.rst`_
020 b5f4d34         6       final +0.054       0         +0.023     0       0            650,867  `020-release-1.2-attempt.rst`_
020 b5f4d34         6       rev1  +0.055       0         +0.023     0       0            \-       `020-release-1.2-attempt.rst`_
021 d45245b         6       trial \-            \-        \-         0       0 (router)   \-       `021-gate-retap-trial.rst`_
022 b5f4d34\*\*\*   6       final +0.054       0         +0.023     0       0 (router)   \-       `022-leaf-upsizing.rst`_
023 a152e3c\*\*\*   6       trial \-            \-        \-         \-      \-           \-       `023-repair-margins-trial.rst`_
024 39fde30\*\*\*   6       trial +0.052       0         -0.003     0       0 (router)   \-       `024-gate-own-buffers-trial.rst`_
025 39fde30         6       final +0.055       0         -0.001     0       0            651,060  `025-release-1.2-attempt-2.rst`_
025 39fde30         6       rev1  +0.056       0         +0.021     0       0            651,300  `025-release-1.2-attempt-2.rst`_
025 39fde30         6       rev2  +0.048       0         +0.019     0       0            652,030  `025-release-1.2-attempt-2.rst`_
026 76781a0         6       final +0.055       0         +0.025     0       0            651,110  `026-release-1.2.rst`_
026 76781a0         6       rev1  +0.056       0         +0.024     0       0            651,330  `026-release-1.2.rst`_
026 76781a0         6       rev2  +0.028       0         +0.023     0       0            652,060  `026-release-1.2.rst`_
027 d0b722a         6       final +0.075       0         +0.017     0       0            663,285  `027-spares-decap.rst`_
027 d0b722a         6       rev1  +0.018       0         +0.017     0       0            \-       `027-spares-decap.rst`_
028 8aecc46\*\*\*\* 6       final -0.685       -189.0    +0.046     0       0 (router)   \-       `028-spare-restore.rst`_
029 215f766         6       final +0.183       0         +0.032     0       0            663,452  `029-rebuild-revisions.rst`_
029 e4d89e2         6       rev1  +0.081       0         +0.031     0       0 (router)   \-       `029-rebuild-revisions.rst`_
029 e4d89e2         6       rev2  +0.083       0         +0.032     0       0 (router)   \-       `029-rebuild-revisions.rst`_
029 e4d89e2         6       rev3  -0.345       -0.3      +0.031     0       0 (router)   664,410  `029-rebuild-revisions.rst`_
030 e4d89e2         6       final +0.183       0         +0.032     0       0            663,452  `030-release-1.3.rst`_
030 e4d89e2         6       rev1  +0.151       0         +0.031     0       0            663,660  `030-release-1.3.rst`_
030 e4d89e2         6       rev2  +0.151       0         +0.032     0       0            664,410  `030-release-1.3.rst`_
030 e4d89e2         6       rev3  -0.345       -0.3      \-         0       \-           664,410  `030-release-1.3.rst`_
031 f7b79aa         6       final +0.063       0         +0.033     0       0            663,466  `031-release-1.4.rst`_
031 f7b79aa         6       rev1  +0.063       0         +0.033     0       0            663,669  `031-release-1.4.rst`_
031 f7b79aa         6       rev2  +0.003       0         +0.031     0       0            664,482  `031-release-1.4.rst`_
=== =============== ======= ===== ============ ========= ========== ======= ============ ======== ==================================

.. _001-trial-taps8.rst: 001-trial-taps8.rst
.. _002-taps6-place.rst: 002-taps6-place.rst
.. _003-eco-sizing.rst: 003-eco-sizing.rst
.. _004-bench-mutants.rst: 004-bench-mutants.rst
.. _005-first-signoff.rst: 005-first-signoff.rst
.. _006-clock-tree-and-route.rst: 006-clock-tree-and-route.rst
.. _007-freeze-signoff.rst: 007-freeze-signoff.rst
.. _008-repair-signoff.rst: 008-repair-signoff.rst
.. _009-head-signoff.rst: 009-head-signoff.rst
.. _010-sram-inputs-gain-register.rst: 010-sram-inputs-gain-register.rst
.. _011-clock-leaves-signoff.rst: 011-clock-leaves-signoff.rst
.. _012-clean-rebuild-signoff.rst: 012-clean-rebuild-signoff.rst
.. _013-rev1-rounding.rst: 013-rev1-rounding.rst
.. _014-rev2-update-guard.rst: 014-rev2-update-guard.rst
.. _015-release.rst: 015-release.rst
.. _016-grade-150-base.rst: 016-grade-150-base.rst
.. _017-release-1.1.rst: 017-release-1.1.rst
.. _018-lighter-tree.rst: 018-lighter-tree.rst
.. _019-gated-registers.rst: 019-gated-registers.rst
.. _020-release-1.2-attempt.rst: 020-release-1.2-attempt.rst
.. _021-gate-retap-trial.rst: 021-gate-retap-trial.rst
.. _022-leaf-upsizing.rst: 022-leaf-upsizing.rst
.. _023-repair-margins-trial.rst: 023-repair-margins-trial.rst
.. _024-gate-own-buffers-trial.rst: 024-gate-own-buffers-trial.rst
.. _025-release-1.2-attempt-2.rst: 025-release-1.2-attempt-2.rst
.. _026-release-1.2.rst: 026-release-1.2.rst
.. _027-spares-decap.rst: 027-spares-decap.rst
.. _028-spare-restore.rst: 028-spare-restore.rst
.. _029-rebuild-revisions.rst: 029-rebuild-revisions.rst
.. _030-release-1.3.rst: 030-release-1.3.rst
.. _031-release-1.4.rst: 031-release-1.4.rst

\* Run 005 had the RTL and flow of 2c50b12 without that commit's floorplan and
scan fixes, on the first outline. Run 006 had the RTL of 2441731 and the clock-tree and routing stages as
first committed in 2c50b12, on the first outline. Its figures are the flow's
own report, not a sign-off run.

\*\* Run 008 had the flow of 75d10d5 without the scan change of b1162f1 and
the keep-out rounding, on run 007's database.

From run 016 on, ``clk_smp`` is 6.666 ns (150 MHz). Run 016 had the
flow of faea259, run stage by stage outside ``make``, and its base was judged
at 94a6286, whose flow is the same. Its revision 1 row is the flow's timing
after the ECO, since that sign-off run was stopped.

Runs 018 and 019 were judged by sign-off's power, timing and electrical
checks alone. Their DRC column is the router's count, and their area counts
the antenna diodes as sign-off does.

\*\*\* Run 022 is run 020's routed database through the repair stage of
HEAD, judged by sign-off's clocks, slack, electrical and power checks.

Run 023 is a trial on run 020's routed database that gave no figures. Run
024 is              run 025's routed database through the repair stage of 39fde30 with
a step that gives each late gate a clock buffer of its own, judged by
sign-off's clocks, slack, electrical and power checks. Run 025's areas are
sign-off's cell area, antenna diodes included.

\*\*\*\* Run 028's WNS is the flow's own bound on the scan enable tree,
which sign-off's modes do not time. Runs 027 to 030 carry the spare cells
and decap. Their revision rows from run 029 are the ECO's own report where
no area is given; run 030's rows are sign-off's.

Run 031's slack and area figures are sign-off's. The base's own final
report gives -1.000 ns there, on the flow's bound of one period on the
scan enable tree, which sign-off's modes do not time (see its record).
