# Echo canceller

`echo_canceller` is the ring-around echo canceller of a full-duplex coax line
amplifier, built flat in IHP SG13G2. Each of its two directions takes two
10-bit ADC samples per 140 MHz `clk_smp` cycle, subtracts an adaptive
polyphase FIR estimate of the other direction's DAC leakage, and sends two
samples to its own DAC without stalls. Blocks of reference and residual are
captured in SRAM, correlated at every lag and used to update coefficient
banks that hold 16 gain states. A 25 MHz byte-stream packet interface on
`clk_mgmt` reaches every register and all eight SRAMs.

![Routed design, run 011](runs/layout_final.png)

The picture is the routed design of run 011 (Metal2 to Metal5 and the
TopMetal1 supply straps): the `dn` SRAMs along the north edge, the `up` SRAMs
along the south edge, and the keep-out for the trim fuse bank at the
north-east corner.

## Targets and results

The base design is **signed off**, and both revisions passed their own
whole sign-off runs (runs 013 and 014); the release is not yet made. Run 012, one `make signoff` from a clean
checkout of 271cb85 (frozen RTL of 2c50b12, outline 2,134 x 1,334 um), gave
`SIGNOFF PASS` for `echo_canceller`, and the own checks passed on the same
final database. Its figures equal those of run 011 and stand in
`runs/signoff.csv`.

| Target | Limit | Measured (run 012) | State |
|---|---|---|---|
| `clk_smp` setup, slow corner, 5% OCV, 200 ps | >= 0 | +0.054 ns | met |
| hold and removal, every mode and corner | >= 0 | +0.033 ns | met |
| registers on port paths | within 0.5 ns of the mean clock arrival | 0.097 ns | met |
| ADC to DAC latency | at most 4 cycles | 3 cycles | met |
| reference to estimate latency | at most 8 cycles | 7 cycles | met |
| samples per cycle per direction | 2 | 2 | met |
| interval between updates | at least 4,096 cycles | 4,096 cycles | met |
| utilization | at most 46% | 45.1% (646,638 um2 of cells) | met |
| logic cells | about 32,000, corrected to about 35,400 at `TAPS` = 6 | 35,442 | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | met |
| static IR drop | 3% per rail | 0.095% | met |
| slew, capacitance, fanout | Liberty and SDC | within limits; SRAM inputs at most 0.1425 ns of 0.5952 | met |
| clock slew, typical corner | 150 ps | 125 ps | met |
| DRC, LVS, antennas | clean | clean | met |
| power on the workload | recorded | 54.7 mW | |

The planned size follows the specification's sizing section: the first
synthesis gave 42,623 logic cells at 8 taps and 35,640 at 6, so `TAPS` is 6,
the allowed value nearest the estimate of 32,000. The `cells` setting of the
limits (64,000) bounds the synthesized count.

Bench, coverage (99.34% of lines, 98.20% of branches), mutants (29 of 30 and
19 of 20), gate-level simulation, equivalence, RTL against the netlist,
structure and crossings passed in run 012. The project's own checks passed on
run 012's final database: the scan shift through all eight chains, the
four-state reset check and the floorplan check, each of whose bad inputs
fails as it should, and the SRAM input report with at least 76.1% slew
margin.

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
- `SIGNOFF PASS` of the base design from one `make signoff` on a clean
  checkout (run 012), with the own checks on its final database.
- Hand-off views (`make views`), each read back by the tool that uses it.
- RTL freeze at commit 2c50b12, with the outline of 2,134 x 1,334 um.

Open:
- Both late changes gave `SIGNOFF PASS` as ECO scripts on the routed
  database, in the unchanged outline, with every own check passing: revision
  1 (round half to even, 20 cells, run 013) and revision 2 (update guard,
  137 cells, no flop added, run 014). Neither has yet been rebuilt by one
  `make signoff` from a clean checkout; their sign-off runs read the
  databases that `make rev1` and `make rev2` had built in a clean checkout.
- Views of revision 2, and the release run: a fresh clone, one
  `make signoff` over base, `rev1` and `rev2`, then `signoff run --release`
  on each configuration.

## Use

Tools: the `signoff` command (required: it is the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, signoff's lock, design, bench, coverage and mutant checks, the flow through placement, the floorplan check and its bad-input test, and `signoff run --early` |
| `make place` | synthesis, floorplan, scan, grid and placement into `build/flow/` |
| `make final` | every stage to the routed database, GDS, netlist and SPEF |
| `make signoff` | every level to GDS (base, `rev1`, `rev2`), the whole sign-off run of each, and on each final database the scan shift, four-state and floorplan checks, the SRAM input report, the worst paths of each mode and, for a revision, the fixed SRAMs; then the views |
| `make views` | hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) of the base and both revisions into `build/views/`, each read back by the tool that consumes it; `VIEW_DESIGNS=base` until the revisions are built |
| `make views-bad-test` | breaks each view once and requires its read-back to fail |
| `make rev1`, `make rev2` | the late changes as ECO scripts on the routed database, into `build/rev1/` and `build/rev2/` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model-test` | the reference model's self-checks |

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
