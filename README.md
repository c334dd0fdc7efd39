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
targets are otherwise the same, with more slack. Its base layers carry 40
clusters of spare cells, so that a late change can be made in metal and
vias only, and decap beside the clock buffers and the FIR products.

![Routed revision 2 of release 1.4 with the spare clusters outlined](runs/layout_release_1_4.png)

The picture is revision 2 as routed in run 031 (Metal2 to Metal5 and the
TopMetal1 supply straps), with every spare cluster outlined: the eight of
the register file at the centre, three at each update engine and subtract
stage, two at the packet engine and 18 on a grid. The `dn` SRAMs lie along
the north edge, the `up` SRAMs along the south edge, and the keep-out for
the trim fuse bank at the north-east corner.

## Release 1.4, bounded loader

Release 1.4 mends the coefficient loader. A gain state that changed faster
than a load completes restarted the loader in every cycle, and its fixed
priority then kept packet access and the update engine off that SRAM for
as long as the changes lasted. The loader now leaves one cycle free after
2 x `TAPS` reads without a break, so every request is answered and every
update reaches its swap within a bound. The interface note gives each
bound and the longest reply time of every kind of request. The change is
in the base RTL (`rtl/coef_bank.v`), so the base was laid out again and
revisions 1 and 2 were made again on it by their ECO scripts.

Release 1.4 is made from commit f7b79aa. In run 031 one `make -j3 signoff
SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record` on a fresh clone of f7b79aa beside
the locked limits, with an empty `build/`, gave `SIGNOFF PASS` with the
power goal for `echo_canceller`, `echo_canceller_rev1` and
`echo_canceller_rev2`, and `signoff run --release` then passed on all
three in the same clone. Every own check passed (see below). The commits
after f7b79aa change documents, records and the pending list only: the
interface note's bounds and reply times, eleven further statements of the
interface note, and this file. The figures below come from run 031.

| Target | Limit | Base | Revision 1 | Revision 2 | State |
|---|---|---|---|---|---|
| power on the workload at 6.666 ns | at most 54.0 mW | 53.66 mW | 53.73 mW | 53.74 mW | met |
| `clk_smp` setup, slow corner | >= 0 | +0.063 ns | +0.063 ns | +0.003 ns | met |
| hold, fast corner | >= 0, at least release 1.2's +0.025 ns | +0.033 ns | +0.033 ns | +0.031 ns | met |
| utilization | at most 46% | 45.8% | 45.8% | 45.8% | met |
| cell area | recorded | 663,466 um2 | 663,669 um2 | 664,482 um2 | |
| spare cells | at most 12,000 um2 | 11,467 um2, 760 cells in 40 clusters | unused | unused | met |
| decap | placed once, LOCKED, DRC clean | 10,370 cells, 367.9 pF | same | same | met |
| ECO cells (added plus moved) | at most 250 | | 28 | 159 | met |
| static IR drop | 3% per rail | 0.134% | 0.134% | 0.134% | met |
| DRC, LVS | clean | clean | clean | clean | met |
| packet reply, longest (capture read behind the correlator) | bounded | 6 `clk_mgmt` + 521 `clk_smp` cycles, 3.71 us | same | same | met |
| register latency spread, slow | at most 0.40 ns | 0.549 ns | 0.548 ns | 0.552 ns | missed, pending |
| gated groups against the main tree | at most 0.15 ns | two over: +0.281 ns, +0.170 ns | +0.281 ns, +0.168 ns | +0.278 ns, +0.171 ns | missed, pending |
| select and swap paths (review case P1, a target of the base) | at least release 1.1's +0.683 ns | +0.769 ns | +0.768 ns | +0.163 ns | met |

The reply bound is derived from the RTL in the interface note, section
Requests that meet, and was measured in a directed simulation of the
worst cases outside the project's bench; the locked bench checks that a
read of the bank being loaded is answered while the gain changes every
`TAPS` - 1 cycles, and that an update swaps meanwhile.

The own checks of `make signoff` passed on all three in run 031: scan
shift through the eight chains, the four-state check, the floorplan and
scan targets, the SRAM inputs, the paths of each mode and of each class,
the register latency report, the power by group, the spare report, the
strict antenna deck and the fixed SRAMs, with every bad-input test failing
as intended. The views of all three were built and read back.

Revision 3, the guard skip count made in metal and vias only on the spares
of release 1.3's layout, is left out of the build, the views, sign-off and
CI, because the new layout of the base voids that metal-only patch. It was
never signed off (setup -0.345 ns and two antenna nets in run 030). Its
patches (`eco/03_guard_count/`), its ECO script and generator
(`scripts/eco_spare_patch.py`) and its configuration
(`signoff/echo_canceller_rev3.toml`) stay in the tree and run at commit
0b39195 (`make rev3`, `make signoff-rev3`); run 030 is their last record.
Its document patch is kept applying to the current documents.

## Earlier releases

| Release | Commit | Run | Grade | What it closed |
|---|---|---|---|---|
| 1.3 | e4d89e2 | 030 | 150 MHz, power goal | spare clusters and decap in the base, revisions 1 and 2 again on it; revision 3 not signed off |
| 1.2 | 76781a0 | 026 | 150 MHz, power goal | 52.72 / 52.80 / 52.81 mW against 54.0 mW, by a lighter clock tree and five more clock gates |
| 1.1 | 94a6286 | 017 | 150 MHz | the grade, by register copies for both cancellers and repair at 6.666 ns, with the RTL frozen at 2c50b12 |
| 1.0 | 30acb7a | 015 | 140 MHz | the base and both late changes, with the outline of 2,134 x 1,334 um fixed at RTL freeze |

Each was signed off from one `make signoff` on a fresh clone, with
`signoff run --release` passing on every signed-off configuration. Their
figures stand in their run records.

## What is closed and what is open

Closed in release 1.4 (commit f7b79aa, run 031):
- The loader leaves a free cycle after 2 x `TAPS` reads without a break;
  the locked bench's two cases of restarted loads pass on the base and on
  both revisions, and failed before the change ("request not answered
  100000 ns after it started").
- Every wait of requests that meet has its bound in the interface note,
  with the longest reply time of every kind of request in `clk_mgmt` and
  `clk_smp` cycles.
- The base and revisions 1 and 2 are signed off again with the power goal
  on the new layout.

Open:
- Register latency spread (0.549 ns against 0.40), gated groups beyond
  0.15 ns (two), as in the pending list.
- The flow's own bound of one `clk_smp` period on the scan enable tree is
  missed by 1.00 ns in the base's final report, through a 1x buffer that
  the routed load repair made (0.155 pF, 0.98 ns slew). Sign-off's modes
  hold `scan_en` constant and shift at 25 MHz, so no sign-off check sees
  it; the revisions' ECO repair sized it away (+0.003 ns in revision 2's
  ECO report).
- Revision 3 is not signed off and stands outside the build, as above.
- In `rtl/canceller.v` the DENIED reply for a write to a capture bank can
  never fire, because the register file answers such writes itself; the
  logic is dead RTL and has not been removed.

## Use

Tools: the `signoff` command (required: it is the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, signoff's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and its bad-input test, and `signoff run --early` (about 6 minutes at 4 threads) |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make final` | every stage to the routed database, GDS, netlist and SPEF |
| `make -j3 signoff SIGNOFF_JOBS=5` | every level to GDS (base, `rev1`, `rev2`), the whole sign-off run of each, and on each final database the scan shift, four-state and floorplan checks, the SRAM input report, the worst paths of each mode and of each class, the register latency report, the power by group, the spare report, the strict antenna deck and, for a revision, the fixed SRAMs; the layout picture of each with the spares outlined; then the views and every bad-input test |
| `make antenna-base` (and `rev1`, `rev2`) | the kit's antenna deck without diode credit on the design's GDS, failing on any marker; `make antenna-bad-test` requires it to fail on a wire of ratio 410 |
| `make power-base` (and `rev1`, `rev2`) | power of the sign-off workload by group (flops by unit, spare flops, spare logic, clock buffers by drive and level, clock gates, delay buffers, logic, SRAMs, decap with its capacitance, physical cells) and the clock leaves by sink count and region; `make power-bad-test` requires it to fail on a table with one row deleted, on one with a figure replaced by text and on a capacitance table without the decap master |
| `make spares-base` (and `rev1`, `rev2`) | spares by region, master and clock, their distances to each late-change region, tie loads, the spares each revision used, and the decap count and capacitance; fails on a region under its plan, a spare moved, resized or off its supply or clock, or a tie net over eight pins; `make spare-report-bad-test` requires one failure on each of five broken databases |
| `make decap-capacitance` | simulates the kit's decap cells again and requires the committed table to match |
| `make views` | hand-off views of the base and both revisions into `build/views/`, each read back by the tool that consumes it |
| `make views-bad-test` | breaks each view once and requires its read-back to fail |
| `make rev1`, `rev2` | the late changes as ECO scripts on the previous routed database, into `build/rev1/` and `build/rev2/` |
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
| `eco/` | the late changes as patches and ECO scripts; revision 3's run at commit 0b39195 only |
| `scripts/` | floorplan, scan-shift and four-state checks, path, class, latency, power and spare reports, ECO patch generators, CI driver, feed points, decap capacitance, layout picture |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `runs/` | run table, run records and pictures |
