# Echo canceller

`echo_canceller` is the ring-around echo canceller of a full-duplex coax line
amplifier, built flat in IHP SG13G2. Each of its two directions takes two
10-bit ADC samples per `clk_smp` cycle, subtracts an adaptive polyphase FIR
estimate of the other direction's DAC leakage, and sends two samples to its
own DAC without stalls. Blocks of reference and residual are captured in
SRAM, correlated at every lag and used to update coefficient banks that hold
16 gain states. A 25 MHz byte-stream packet interface on `clk_mgmt` reaches
every register and all eight SRAMs.

The block is implemented for the 150 MHz grade (`clk_smp` at 6.666 ns, for
300 MS/s converters). The same block serves the 140 MHz products, whose
targets are otherwise the same, with more slack.

![Routed revision 2, run 026](runs/layout_rev2.png)

The picture is revision 2, the last late change, as routed in run 026
(Metal2 to Metal5 and the TopMetal1 supply straps): the `dn` SRAMs along the
north edge, the `up` SRAMs along the south edge, and the keep-out for the
trim fuse bank at the north-east corner.

## Release 1.2, power recovery

Release 1.2 is commit 76781a0, and supersedes release 1.1 (94a6286). It
cuts the power on the sustained workload at 6.666 ns from 59.97 mW to
52.72 mW, under the goal of 54.0 mW of the locked limits, with everything
else held as in release 1.1. In run 026 one `make -j3 signoff
SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record` on a fresh clone of 76781a0 beside
the locked limits, with an empty `build/`, gave `SIGNOFF PASS` with the
power goal for `echo_canceller`, `echo_canceller_rev1` and
`echo_canceller_rev2`, every own check passed on each final database and
the make ended with exit 0; `signoff run --release` then passed on all
three configurations (`runs/026-release-1.2.rst`). `runs/signoff.csv` is
that run's record.

| Target | Limit | Release 1.1 (run 017) | Release 1.2 (run 026, 76781a0) | State |
|---|---|---|---|---|
| power on the workload at 6.666 ns | at most 54.0 mW | 59.97 / 60.05 / 60.06 mW | 52.72 / 52.80 / 52.81 mW (base / rev1 / rev2) | met |
| clock pin slew, typical corner | 150 ps | 100 ps | within the limit | met |
| `clk_smp` setup, slow corner | >= 0 | +0.088 ns | +0.055 / +0.056 / +0.028 ns | met |
| hold, fast corner | >= 0 | +0.033 ns | +0.025 / +0.024 / +0.023 ns | met |
| utilization after revision 2 | at most 46% | 45.6% | 45.3% | met |
| cell area | recorded | 657,252 um2 | 651,110 um2 | 6,142 um2 freed |
| revision 2 ECO | at most 250 cells | 139 | 231 | met |
| gate enable slack (review case P2) | at least +0.306 ns | +0.306 ns | +0.538 ns | met |
| register latency spread, slow | at most 0.40 ns | 1.021 ns | 0.819 ns (0.449 ns in trial run 024) | missed after three attempts |
| gated groups against the main tree's mean | within 0.15 ns | +0.707 ns | +0.483 ns, 6 over (+0.165 ns, 1 over, in run 024) | missed after three attempts |
| select and swap paths (review case P1) | at least +0.683 ns | +0.683 ns | +0.662 ns | missed by 0.021 ns |

The last three rows are the project's own targets and stand on the pending
list (`signoff/pending`) with these figures; sign-off's own list has no
row. Run 025 (39fde30) had failed the base on one hold path by 0.66 ps,
which the repair stage's routed hold round of 76781a0 closed.

The power came from two steps, each measured by sign-off's own power check
and by `scripts/power_groups.tcl`: a lighter clock tree (leaves sized to
their loads, run 018: 55.48 mW on the frozen RTL) and, because that left
the goal unmet, five more clock gates with registered enables in front of
403 flops that hold on most cycles (run 019: 52.71 mW). The records are
`runs/018-lighter-tree.rst` to `runs/026-release-1.2.rst`.

The latency targets were tried three times: the lighter tree (runs 018 and
020), late gates moved up their driver chain (trial run 021) and late
gates given clock buffers of their own after routing (trial run 024, the
best figures: spread 0.449 ns, one group at +0.165 ns). The last step is
not in the flow, since neither late change nor the rest of sign-off has
run on it; the main tree alone spans 0.384 ns at the slow corner, so a
spread of 0.40 ns also needs a tighter main tree.

## Targets and results of release 1.1

Release 1.1 is commit 94a6286, and supersedes release 1.0 (30acb7a, signed
off at 140 MHz). The base and both late changes are **signed off at 150
MHz**: in run 017 one `make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`
on a fresh clone of that commit with an empty `build/` gave `SIGNOFF PASS`
for `echo_canceller`, `echo_canceller_rev1` and `echo_canceller_rev2`, every
own check passed on each final database, and `signoff run --release` then
passed on all three configurations with nothing on the pending list.
Revision 1 is the base with the estimate rounded half to even, and revision
2 is revision 1 with the update guard. Both are ECO scripts on the routed
database in the unchanged outline of 2,134 x 1,334 um (frozen RTL of
2c50b12), with the pins, pin order and SRAM places of release 1.0.

Every 150 MHz figure below comes from run 017 at commit 94a6286, and stands
in `runs/signoff.csv`. Release 1.0 (run 015, commit 30acb7a) is given for
its setup slack at 140 MHz.

| Target | Limit | Base | Revision 1 | Revision 2 | State |
|---|---|---|---|---|---|
| `clk_smp` setup at 140 MHz, release 1.0 (run 015, 30acb7a) | >= 0 | +0.054 ns | +0.059 ns | +0.053 ns | met |
| `clk_smp` setup at 150 MHz, slow corner, 5% OCV, 200 ps | >= 0 | +0.088 ns | +0.068 ns | +0.066 ns | met |
| hold and removal, every mode and corner | >= 0 | +0.033 ns | +0.033 ns | +0.033 ns | met |
| registers on port paths | within 0.5 ns of the mean clock arrival | 0.175 ns | 0.175 ns | 0.175 ns | met |
| ADC to DAC latency | at most 4 cycles | 3 | 3 | 3 | met |
| reference to estimate latency | at most 8 cycles | 7 | 7 | 7 | met |
| samples per cycle per direction | 2 | 2 | 2 | 2 | met |
| interval between updates | at least 4,096 cycles | 4,096 | 4,096 | 4,096 | met |
| utilization | at most 46% | 45.5% | 45.5% | 45.6% | met |
| cell area | recorded | 657,252 um2 | 657,422 um2 | 658,014 um2 | |
| logic cells | about 32,000, corrected to about 35,400 at `TAPS` = 6 | 35,442 | 35,431 | 35,501 | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | met |
| static IR drop | 3% per rail | 0.104% | 0.104% | 0.104% | met |
| slew, capacitance, fanout | Liberty and SDC | within limits | within limits | within limits | met |
| worst SRAM input slew | 0.5952 ns | 0.1467 ns | 0.1467 ns | 0.1467 ns | met |
| clock slew, typical corner | 150 ps | 100 ps | 100 ps | 100 ps | met |
| DRC, LVS, antennas (also the strict deck) | clean | clean | clean | clean | met |
| cells added plus cells moved by the ECO | at most 250 | | 20 | 139 | met |
| SRAMs, pins, pin order, outline, clock tree | unchanged | | unchanged | unchanged | met |
| equivalence with the changed RTL | no undecided point | proved | proved | proved | met |
| power on the workload at 6.666 ns | recorded | 59.97 mW | 60.05 mW | 60.06 mW | |

The planned size follows the specification's sizing section: the first
synthesis gave 42,623 logic cells at 8 taps and 35,640 at 6, so `TAPS` is 6,
the allowed value nearest the estimate of 32,000. The `cells` setting of the
limits (64,000) bounds the synthesized count.

In run 017 the bench, coverage (99.34% of lines, 98.20% of branches),
mutants (29 of 30 and 19 of 20 in each configuration, the two survivors
being those of run 004 that no port or register can show), gate-level
simulation, equivalence, RTL against the netlist, structure and crossings
passed. The own checks passed on each of the three final databases: the
scan shift through all eight chains, the four-state reset check, the
floorplan and scan targets, the SRAM input report (at least 75.4% slew
margin), the worst paths of each mode, the register latency report, the
strict antenna deck, and for each revision the check that no SRAM moved. In
the same run the scan shift, four-state, strict antenna, fixed-SRAM and view
checks each failed on their bad inputs. The floorplan check's bad input runs
in CI. The revision 1 ECO added 20 cells, removed 4 and resized 4 (155 nets
rerouted), and the revision 2 ECO added 138, removed 82, resized 2 and moved
1 (543 nets rerouted). Neither adds a flop, so the scan chains and clock
tree are the base's.

## The 150 MHz grade

Release 1.0, timed at 6.666 ns, failed on 16 endpoints (WNS -0.422 ns), in
four classes: clock gate enables, the bridge's copy registers across the die,
the correlator multiplies and the coefficient gain register. The grade was
closed in the layout, with the RTL unchanged since its freeze (2c50b12):

- The floorplan stage copies every register whose fanout ends in both
  cancellers, one copy for each canceller, by one query-based step that
  replaced the special case of the AGC gain register. Placement moves each
  copy to its loads.
- The clock tree stage clocks a gate from further up the tree when its
  registers arrive late. In runs 016 and 017 no gated group was late at the
  clock tree stage, so the step moved no gate.
- Synthesis targets 6,666 ps and every stage repairs at 6.666 ns.

`scripts/path_classes.tcl` gives the worst path of each class, and
`scripts/clock_skew.tcl` the register latency by clock and by clock gate,
with each gate's enable. Run 016's record has the figures before and after.
The grade's repairs and copies added 10,614 um2 of cells to release 1.0's.

## What is closed and what is open

Closed (release 1.1):
- Specification, interface note, integration notes and design review table
  (`doc/`), with every review finding covered by a bench run or flow run,
  the speed grade cases S1 to S4 included.
- Bit-accurate reference model with self-checks and loop vectors (`model/`).
- Full RTL at `TAPS` = 6 (`rtl/`) and a self-checking ten-run bench written
  from the interface note (`tb/`).
- Constraints for the `func`, `capture` and `shift` modes, at 6.666 ns.
- Own floorplan, scan, grid, placement, clock-tree, routing, repair and final
  stages (`flow/`), to GDS, netlist and SPEF.
- RTL freeze at commit 2c50b12, with the outline of 2,134 x 1,334 um. Pins,
  pin order and SRAM places equal those of release 1.0.
- Both late changes as patches in `eco/` and ECO scripts on the routed
  database: revision 1 (round half to even) on the base, revision 2 (update
  guard) on revision 1.
- `SIGNOFF PASS` at 150 MHz of the base and both revisions from one
  `make signoff` on a fresh clone, with every own check on each final
  database, and `signoff run --release` on all three (run 017, commit
  94a6286).
- Hand-off views of the base and both revisions (`make views`): GDS, LEF,
  netlists, SPEF at three corners, SDC per mode, and timing models of
  `func` at the slow, typical and fast corners and of `capture` and `shift`
  at the slow and fast corners, each read back by the tool that uses it,
  with their bad-input test (run 017).

Closed (release 1.2, run 026, commit 76781a0):
- `SIGNOFF PASS` at 150 MHz with the power goal of the base and both
  revisions from one `make signoff` on a fresh clone, every own check on
  each final database, and `signoff run --release` on all three.
- Power report by group on each final database (`scripts/power_groups.tcl`,
  run by `make signoff`), with its bad-input test.
- Clock tree with leaves sized to their loads, a free sink on every leaf in
  the late-change regions, and the SRAM clock drivers at 8x (run 020: no full
  leaf in those regions, clock tree 10.0 mW against 14.8 mW).
- No register copy without a load (11 fewer flops).
- RTL with five more clock gates, each with an enable registered one cycle
  early (`doc/specification.rst`, clock gating), passing the locked bench,
  coverage, mutants, gate-level simulation and equivalence in run 020, with
  both late-change patches applying unchanged.
- Design review cases P1 to P5 in `doc/design_review.rst`.

Open:
- The pending list (`signoff/pending`) holds only the project's own rows:
  the two latency targets with their best figures, and the select and swap
  paths.
- Register latency targets, missed after three attempts (runs 018/020,
  021, 024): spread 0.819 ns in run 025 and 0.449 ns in trial run 024,
  against 0.40; worst gated group +0.483 ns (run 025) and +0.165 ns (run
  024), against 0.15. The late groups hang from the SRAMs' part of the
  tree in the south band, and the main tree alone spans 0.384 ns.
- The select and swap paths of the update guard lost 0.31 ns against
  release 1.1 (+0.378 ns in run 020), which review case P1 does not allow.
  The repair stage, which gives these paths 0.85 ns of setup uncertainty
  in a sizing pass, took them to +0.662 ns (runs 025 and 026).
- Sizing recovery after routing was tried on release 1.1's routed database
  (277 cells resized, setup from +0.091 to +0.046 ns at global-route
  parasitics, no measurable saving) and is not in the flow.
- The integration notes list what was not run at the chip level: capture
  and shift models at the typical corner, and a chip-level antenna and
  placement check with the fuse bank in the keep-out.

## Use

Tools: the `signoff` command (required: it is the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, signoff's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and its bad-input test, and `signoff run --early` |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make final` | every stage to the routed database, GDS, netlist and SPEF |
| `make -j3 signoff SIGNOFF_JOBS=5` | every level to GDS (base, `rev1`, `rev2`), the whole sign-off run of each, and on each final database the scan shift, four-state and floorplan checks, the SRAM input report, the worst paths of each mode, the register latency report, the strict antenna deck and, for a revision, the fixed SRAMs; then the views and every bad-input test (3 h 51 min in run 017, 1 h 41 min on this machine in run 026) |
| `make antenna-base`, `antenna-rev1`, `antenna-rev2` | the kit's antenna deck without diode credit on the design's GDS, failing on any marker; `make antenna-bad-test` requires it to fail on a wire of ratio 410 |
| `make power-base`, `power-rev1`, `power-rev2` | power of the sign-off workload by group (flops by unit, clock buffers by drive and level, clock gates, delay buffers, logic, SRAMs, physical cells) and the clock leaves by sink count and region; `make power-bad-test` requires it to fail on a table with one row deleted and on one with a figure replaced by text |
| `make views` | hand-off views of the base and both revisions into `build/views/`, each read back by the tool that consumes it |
| `make views-bad-test` | breaks each view once and requires its read-back to fail |
| `make rev1`, `make rev2` | the late changes as ECO scripts on the routed database, into `build/rev1/` and `build/rev2/` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model-test` | the reference model's self-checks |

A release is made on a fresh clone with an empty `build/`: one
`make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`, then
`signoff run signoff/NAME.toml --release --out build/release/NAME` for
`echo_canceller`, `echo_canceller_rev1` and `echo_canceller_rev2`.

Every stage saves its database under `build/flow/` and runs again only when
the content of its inputs changes. `NUM_CORES` sets the thread count
(default 8). Run 017 at 8 threads repeated the final report of run 016,
whose floorplan and clock tree stages ran at 4 and 6 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface note, integration notes, design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking bench |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | vectors written by the model (generated, do not edit) |
| `constraints/` | SDC for each mode and for the back end |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `eco/` | the two late changes as patches |
| `scripts/` | floorplan, scan-shift and four-state checks, path and latency reports, CI driver, feed points, layout picture |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `runs/` | run table, run records and pictures |
