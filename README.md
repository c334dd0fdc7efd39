# Echo canceller

`echo_canceller` is the ring-around echo canceller of a full-duplex coax line
amplifier, built flat in IHP SG13G2. Each of its two directions takes two
10-bit ADC samples per 140 MHz `clk_smp` cycle, subtracts an adaptive
polyphase FIR estimate of the other direction's DAC leakage, and sends two
samples to its own DAC without stalls. Blocks of reference and residual are
captured in SRAM, correlated at every lag and used to update coefficient
banks that hold 16 gain states. A 25 MHz byte-stream packet interface on
`clk_mgmt` reaches every register and all eight SRAMs.

![Routed revision 2, run 015](runs/layout_rev2.png)

The picture is revision 2, the last late change, as routed in run 015
(Metal2 to Metal5 and the TopMetal1 supply straps): the `dn` SRAMs along the north edge, the `up` SRAMs
along the south edge, and the keep-out for the trim fuse bank at the
north-east corner.

## Targets and results

Release 1.0 is commit 30acb7a. The base design and both late changes are
**signed off**: in run 015 one `make signoff` on a fresh clone of that commit
with an empty `build/` gave `SIGNOFF PASS` for `echo_canceller`,
`echo_canceller_rev1` and `echo_canceller_rev2`, every own check passed on
each final database, and `signoff run --release` then passed on all three
configurations with nothing on the pending list. Revision 1 is the base with
the estimate rounded half to even, and revision 2 is revision 1 with the
update guard. Both are ECO scripts on the routed database in the unchanged
outline of 2,134 x 1,334 um (frozen RTL of 2c50b12).

Every figure below comes from run 015 at commit 30acb7a. The same figures
stand in `runs/signoff.csv`.

| Target | Limit | Base | Revision 1 | Revision 2 | State |
|---|---|---|---|---|---|
| `clk_smp` setup, slow corner, 5% OCV, 200 ps | >= 0 | +0.054 ns | +0.059 ns | +0.053 ns | met |
| hold and removal, every mode and corner | >= 0 | +0.033 ns | +0.033 ns | +0.033 ns | met |
| registers on port paths | within 0.5 ns of the mean clock arrival | 0.097 ns | 0.096 ns | 0.095 ns | met |
| ADC to DAC latency | at most 4 cycles | 3 | 3 | 3 | met |
| reference to estimate latency | at most 8 cycles | 7 | 7 | 7 | met |
| samples per cycle per direction | 2 | 2 | 2 | 2 | met |
| interval between updates | at least 4,096 cycles | 4,096 | 4,096 | 4,096 | met |
| utilization | at most 46% | 45.1% | 45.1% | 45.1% | met |
| cell area | recorded | 646,638 um2 | 646,786 um2 | 647,394 um2 | |
| logic cells | about 32,000, corrected to about 35,400 at `TAPS` = 6 | 35,442 | 35,431 | 35,501 | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | met |
| static IR drop | 3% per rail | 0.095% | 0.095% | 0.095% | met |
| slew, capacitance, fanout | Liberty and SDC | within limits | within limits | within limits | met |
| worst SRAM input slew | 0.5952 ns | 0.1425 ns | 0.1425 ns | 0.1425 ns | met |
| clock slew, typical corner | 150 ps | 125 ps | 125 ps | 125 ps | met |
| DRC, LVS, antennas (also the strict deck) | clean | clean | clean | clean | met |
| cells added plus cells moved by the ECO | at most 250 | | 20 | 140 | met |
| SRAMs, pins, pin order, outline, clock tree | unchanged | | unchanged | unchanged | met |
| equivalence with the changed RTL | no undecided point | proved | proved | proved | met |
| power on the workload | recorded | 54.7 mW | 54.8 mW | 54.8 mW | |

The planned size follows the specification's sizing section: the first
synthesis gave 42,623 logic cells at 8 taps and 35,640 at 6, so `TAPS` is 6,
the allowed value nearest the estimate of 32,000. The `cells` setting of the
limits (64,000) bounds the synthesized count.

In run 015 the bench, coverage (99.34% of lines, 98.20% of branches in the
base and revision 1, 98.21% in revision 2), mutants (29 of 30 and 19 of 20 in
each configuration, the two survivors being those of run 004 that no port or
register can show), gate-level simulation, equivalence, RTL against the
netlist, structure and crossings passed. The own checks passed on each of
the three final databases: the scan shift through all eight chains, the
four-state reset check, the floorplan and scan targets, the SRAM input
report (at least 76.1% slew margin), the worst paths of each mode and the
strict antenna deck, and for each revision the check that no SRAM moved.
In the same run the scan shift, four-state, strict antenna, fixed-SRAM and
view checks each failed on their bad inputs. The floorplan check's bad input
runs in CI, and the SRAM input report failed on run 009's database (run 010).
The path reports only list paths, and fail only when the registers of a late change are missing. The
revision 1 ECO added 20 cells and removed 4 (149 nets rerouted), and the
revision 2 ECO added 137, removed 82, resized 3 and moved 3 (544 nets
rerouted). Neither adds a flop, so the scan chains and clock tree are the
base's.

## What is closed and what is open

Closed:
- Specification, interface note, integration notes and design review table
  (`doc/`), with every review finding covered by a bench run or flow run.
- Bit-accurate reference model with self-checks and loop vectors (`model/`).
- Full RTL at `TAPS` = 6 (`rtl/`) and a self-checking ten-run bench written
  from the interface note (`tb/`).
- Constraints for the `func`, `capture` and `shift` modes.
- Own floorplan, scan, grid, placement, clock-tree, routing, repair and final
  stages (`flow/`), to GDS, netlist and SPEF.
- RTL freeze at commit 2c50b12, with the outline of 2,134 x 1,334 um.
- Both late changes as patches in `eco/` and ECO scripts on the routed
  database: revision 1 (round half to even) on the base, revision 2 (update
  guard) on revision 1.
- `SIGNOFF PASS` of the base and both revisions from one `make signoff` on a
  fresh clone, with every own check on each final database, and
  `signoff run --release` on all three (run 015, commit 30acb7a).
- Hand-off views of the base and both revisions (`make views`), each read
  back by the tool that uses it, and their bad-input test (run 015).

Open:
- Nothing is on the pending list. The integration notes list what was not
  run at the chip level: Liberty at the typical corner, timing models of
  the capture and shift modes, and a chip-level antenna and placement check
  with the fuse bank in the keep-out.

## Use

Tools: the `signoff` command (required: it is the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, signoff's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and its bad-input test, and `signoff run --early` |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make final` | every stage to the routed database, GDS, netlist and SPEF |
| `make -j3 signoff SIGNOFF_JOBS=6` | every level to GDS (base, `rev1`, `rev2`), the whole sign-off run of each, and on each final database the scan shift, four-state and floorplan checks, the SRAM input report, the worst paths of each mode, the strict antenna deck and, for a revision, the fixed SRAMs; then the views and every bad-input test (3 h 39 min in run 015) |
| `make antenna-base`, `antenna-rev1`, `antenna-rev2` | the kit's antenna deck without diode credit on the design's GDS, failing on any marker; `make antenna-bad-test` requires it to fail on a wire of ratio 410 |
| `make views` | hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) of the base and both revisions into `build/views/`, each read back by the tool that consumes it |
| `make views-bad-test` | breaks each view once and requires its read-back to fail |
| `make rev1`, `make rev2` | the late changes as ECO scripts on the routed database, into `build/rev1/` and `build/rev2/` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model-test` | the reference model's self-checks |

A release is made on a fresh clone with an empty `build/`: one
`make -j3 signoff SIGNOFF_JOBS=6`, then
`signoff run signoff/NAME.toml --release --out build/release/NAME` for
`echo_canceller`, `echo_canceller_rev1` and `echo_canceller_rev2`.

Every stage saves its database under `build/flow/` and runs again only when
the content of its inputs changes. `NUM_CORES` sets the thread count
(default 8).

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
| `scripts/` | floorplan, scan-shift and four-state checks, CI driver, feed points, layout picture |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `runs/` | run table, run records and pictures |
