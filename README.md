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

![Routed revision 3 with the spare clusters outlined](runs/layout_rev3.png)

The picture is revision 3, the metal-only change, as routed in run 030
(Metal2 to Metal5 and the TopMetal1 supply straps), with every spare
cluster outlined: the eight of the register file at the centre, three at
each update engine and subtract stage, two at the packet engine and 18 on
a grid. The `dn` SRAMs lie along the north edge, the `up` SRAMs along the
south edge, and the keep-out for the trim fuse bank at the north-east
corner.

## Release 1.3, spare cells and a metal-only change

Release 1.3 adds spare cells and decap to the base, makes revisions 1 and 2
again on the new base, and adds revision 3 (a guard skip count in
`STATUS[7:4]`) as a change in metal and vias only, on spare cells. The RTL
of the base and both earlier late changes is that of release 1.2.

Release 1.3 is made from commit e4d89e2 for the base and revisions 1 and
2, and revision 3 is **not signed off**. In run 030 one `make -j3 signoff
SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record` on a fresh clone of e4d89e2 beside
the locked limits, with an empty `build/`, gave `SIGNOFF PASS` with the
power goal for `echo_canceller`, `echo_canceller_rev1` and
`echo_canceller_rev2`, with the spare report passing on all four final
databases. `echo_canceller_rev3` failed two checks, in run 030 as in the
development run 029 of the same commit:

- slack: -0.345 ns at the slow corner, from `u_dn.u_coef.mem_done_reg` to
  `u_bridge_smp.payload_data[6]`. The read path of `STATUS[7:4]` is joined
  to the bridge payload behind its own late read data (7.79 ns arrival),
  through a spare `inv_2` and a spare `o21ai` of the grid, about 200 um
from where the patch wanted it, since the register file region's eight
`o21ai` went to the count logic.
- antenna: two rerouted Metal3 nets at ratios 211.0 and 200.5 against 200,
  which three rounds of jumper repair did not clear. Diodes are not
  allowed in a metal-only change.

Every other check of revision 3 passed in run 030 (28 checks): the frozen
check (base layers, clock tree, pins, pin order and outline unchanged, 0
cells added, removed, resized or moved, 237 nets rerouted), equivalence
with the resynthesized RTL, the bench with its guard count cases,
mutants, gate-level simulation, DRC, LVS, power (53.54 mW) and IR drop. It uses 99 spares (8 flops, 91
gates) against the limit of 250. A second attempt, which let the gates
that drive a changed endpoint choose their spares first,
gave the same patch and the same two failures, and was taken back. The
figures below come from run 030 unless marked. `signoff run --release`
then passed in the same clone on the base (30 checks, the lock and the
record included), revision 1 (31) and revision 2 (31); `runs/signoff.csv`
of that run holds their figures.

| Target | Limit | Base | Revision 1 | Revision 2 | Revision 3 | State |
|---|---|---|---|---|---|---|
| power on the workload at 6.666 ns | at most 54.0 mW | 53.44 mW | 53.52 mW | 53.53 mW | 53.54 mW | met |
| `clk_smp` setup, slow corner | >= 0 | +0.183 ns | +0.151 ns | +0.151 ns | -0.345 ns | rev3 missed |
| hold, fast corner | >= 0, at least release 1.2's +0.025 ns | +0.032 ns | +0.031 ns | +0.032 ns | +0.031 ns | met |
| utilization | at most 46% | 45.8% | 45.8% | 45.8% | 45.8% | met |
| cell area | recorded | 663,452 um2 | 663,660 um2 | 664,410 um2 | 664,410 um2 | |
| spare cells | at most 12,000 um2 | 11,467 um2, 760 cells in 40 clusters | unused | unused | 99 used | met |
| spares by region | regs 12 flops and 8 mux2 within 150 um; update engines and subtract stages 6 flops; packet engine 4 `clk_mgmt` flops | 16 and 8 within 63 um; 6 each; 4 | same | same | same | met |
| decap | placed once, LOCKED, DRC clean | 9,928 cells, 352.2 pF | same | same | same | met |
| ECO cells (added plus moved) | at most 250 | | 25 | 151 | 0 | met |
| static IR drop | 3% per rail | 0.096% | 0.096% | 0.096% | 0.096% | met |
| DRC, LVS | clean | clean | clean | clean | clean | met |
| antennas | none | none | none | none | 2 nets | rev3 missed |
| guard flag and count paths (review case M3) | recorded | | | +1.977 ns (run 029) | +1.074 ns, +1.304 ns through the count selects (run 029) | |
| register latency spread, slow | at most 0.40 ns | 0.815 ns | 0.814 ns | 0.817 ns | | missed, pending |

The own checks of `make signoff` passed on the base and revisions 1 and 2
in run 030: scan shift through the eight chains (the 80 spare flops
included), the four-state check, the floorplan and scan targets, the SRAM
inputs, the paths of each mode, the power by group, the spare report, the
strict antenna deck and the fixed SRAMs, with every bad-input test
failing as intended. The class report and the layout pictures did not run
in run 030, because of two faults in their make targets, fixed after
e4d89e2.

Power by group (base, run 030): spare flops 0.51 mW for 80 flops, spare
logic and ties nothing measurable, decap 7.9 uW of leakage. The base costs
0.72 mW more than release 1.2's 52.72 mW, within the goal of 54.0 mW.

## Earlier releases

| Release | Commit | Run | Grade | What it closed |
|---|---|---|---|---|
| 1.2 | 76781a0 | 026 | 150 MHz, power goal | 52.72 / 52.80 / 52.81 mW against 54.0 mW, by a lighter clock tree and five more clock gates |
| 1.1 | 94a6286 | 017 | 150 MHz | the grade, by register copies for both cancellers and repair at 6.666 ns, with the RTL frozen at 2c50b12 |
| 1.0 | 30acb7a | 015 | 140 MHz | the base and both late changes, with the outline of 2,134 x 1,334 um fixed at RTL freeze |

Each was signed off from one `make signoff` on a fresh clone, with
`signoff run --release` passing on every configuration. Their figures
stand in their run records and, for the last release, in
`runs/signoff.csv`.

## What is closed and what is open

Closed in release 1.3 (commit e4d89e2, run 030):
- Spare clusters in the base, regions first, then a 260 um grid, made
  after global placement, supplied before `dont_touch`, legalized and FIRM
  (`flow/spares.tcl`). Spare flops are clock-tree sinks in the scan chains.
- Spare report on every final database, with five bad inputs
  (`scripts/spare_report.tcl`).
- Decap placed once before detailed routing and LOCKED, DRC clean, with its
  capacitance from the kit's models (`flow/decap_capacitance.tcl`,
  generated).
- Revisions 1 and 2 on the new base with the same frozen tables, no spare
  used or moved, signed off with the power goal.
- Revision 3's specification, model, RTL, bench cases and mutants as
  patches in `eco/03_guard_count/`, running in CI.
- Design review cases M1 to M5 in `doc/design_review.rst`.

Open:
- Revision 3 fails setup (-0.345 ns) and two antenna nets, as above. It
  stands on the pending list with both figures.
- In revision 3 the skip reaches each count flop through a spare `nor2`
  and the count `mux2`, not through the mux alone as review case M3 asks,
  because revision 2 has no net that carries the skip by itself. The path
  keeps +1.304 ns (run 029).
- Revision 3's views were built and read back in run 030, and
  `signoff run --release` was not run on it.
- The open rows of release 1.2 stand with their figures: register latency
  spread (0.815 ns in run 030 against 0.40), gated groups beyond 0.15 ns,
  and the select and swap paths. Trial run 024's gate buffers did not join
  the flow.
- Run 027's spare flop resizing and run 028's scan enable miss were fixed
  in the flow; their records say how.

## Use

Tools: the `signoff` command (required: it is the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, signoff's lock, design, bench, coverage and mutant checks, revision 3's bench and mutants on its patched copy, the flow through placement, the floorplan check and its bad-input test, and `signoff run --early` (about 10 minutes at 4 threads) |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make final` | every stage to the routed database, GDS, netlist and SPEF |
| `make -j3 signoff SIGNOFF_JOBS=5` | every level to GDS (base, `rev1`, `rev2`, `rev3`), the whole sign-off run of each, and on each final database the scan shift, four-state and floorplan checks, the SRAM input report, the worst paths of each mode and of each class, the register latency report, the power by group, the spare report, the strict antenna deck and, for a revision, the fixed SRAMs; the layout pictures of the base and revision 3 with the spares outlined; then the views and every bad-input test |
| `make antenna-base` (and `rev1` to `rev3`) | the kit's antenna deck without diode credit on the design's GDS, failing on any marker; `make antenna-bad-test` requires it to fail on a wire of ratio 410 |
| `make power-base` (and `rev1` to `rev3`) | power of the sign-off workload by group (flops by unit, spare flops, spare logic, clock buffers by drive and level, clock gates, delay buffers, logic, SRAMs, decap with its capacitance, physical cells) and the clock leaves by sink count and region; `make power-bad-test` requires it to fail on a table with one row deleted, on one with a figure replaced by text and on a capacitance table without the decap master |
| `make spares-base` (and `rev1` to `rev3`) | spares by region, master and clock, their distances to each late-change region, tie loads, the spares each revision used, and the decap count and capacitance; fails on a region under its plan, a spare moved, resized or off its supply or clock, or a tie net over eight pins; `make spare-report-bad-test` requires one failure on each of five broken databases |
| `make decap-capacitance` | simulates the kit's decap cells again and requires the committed table to match |
| `make views` | hand-off views of the base and the three revisions into `build/views/`, each read back by the tool that consumes it |
| `make views-bad-test` | breaks each view once and requires its read-back to fail |
| `make rev1`, `rev2`, `rev3` | the late changes as ECO scripts on the previous routed database, into `build/rev1/` to `build/rev3/`; `rev3` changes metal and vias only |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model-test` | the reference model's self-checks |

A release is made on a fresh clone with an empty `build/`: one
`make -j3 signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`, then
`signoff run signoff/NAME.toml --release --out build/release/NAME` for
`echo_canceller` and `echo_canceller_rev1` to `echo_canceller_rev3`.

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
| `eco/` | the three late changes as patches and ECO scripts |
| `scripts/` | floorplan, scan-shift and four-state checks, path, class, latency, power and spare reports, ECO patch generators, CI driver, feed points, decap capacitance, layout picture |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `runs/` | run table, run records and pictures |
