# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Final layout of run12c on the 45% outline, cells coloured by unit, SRAMs in blue](runs/run12/layout.png)

The picture is run12c's final database. The specification is in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

Release 1.0 has not been made: no `make signoff` from a clean checkout at one commit has yet given
SIGNOFF PASS on both revisions with every own check passing (see Status).

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it (records in `runs/`). The bench figures are from the RTL of commit `5fbe714`, the
frozen RTL. Run12 is a `make signoff SIGNOFF_ARGS=--record` from a clean clone of `ca8e663` with
an empty build folder; run12c is run12's build folder after the repair round, with the repeater
step (two passes), final stage, `signoff` and own checks of `bf514e1`, and its ECO revision is the
ECO stage of `0727fac` on that base. Run13 is a trial of the designed clock tree
(`CLOCK_TREE=designed`) of `4aaa564` to `efb61a3` on run12's placement, with the ECO stage of
`0727fac`. The SRAM has a typical-only
Liberty view, so every slack that passes through it is an estimate.

| Target | Specification | run12c (tree builder's tree) | run13 (designed tree, trial) |
|---|---|---|---|
| Sign-off of `trac` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (run12, the clean run of `ca8e663`: SIGNOFF FAIL, one slew pin) | every design check passed (29), and the verdict is SIGNOFF FAIL on `record` alone: its figures differ from the recorded run's (cell area 0.721 against 0.810 mm², power 163 against 188 mW, setup +0.605 against +0.177 ns) since it ran without `--record` |
| Sign-off of `trac_eco` | SIGNOFF PASS | SIGNOFF FAIL on one setup endpoint: `rd_req_index[10]` to `u_sweep/request_pair[3]` at -0.069 ns at ss (29 checks passed; the stage's own estimate was +0.206 ns). Run10c's ECO revision, with the diode rule before `0727fac`, gave SIGNOFF PASS (30 passed, readout setup +0.005 ns) | SIGNOFF FAIL on one met3 spacing marker at (2848.56, 639.67) um between the held clock net `clock_tree_net_2040` and the rerouted readout net `net293` (routing and DRC); slack, electrical, antenna, frozen, LVS and the rest passed (28), and `record` failed as for the base |
| Outline | 7.90 to 8.08 mm² (4:1 strip) | 5,611.5 x 1,425.3 um, 8.00 mm² | same |
| Utilization (cells, taps and SRAMs over core) | 45% within 1 point, placed | 45.19% placed, 47.62% final | 45.19% placed, 46.50% final |
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | +0.209 ns | +0.605 ns |
| Hold at ss, tt and ff | >= 0 | +0.174, +0.089, +0.001 ns | +0.262, +0.109, +0.051 ns |
| Clock checks of the sign-off (clock-pin slew at tt, port registers) | 150 ps, 300 ps of the mean | pass | pass |
| Register skew at ss (own check, extracted) | at most 0.5 ns | 1.225 ns (fails) | 0.418 ns |
| SRAM clock pins (own check) | within 0.5 ns of the register mean | -0.235 ns at ss | -0.168 ns at ss |
| Clock-path transition (own check) | 0.22 ns at ss and tt (SDC) | 34 tree pins over at ss and 12 at tt, worst 0.445 ns (fails) | none over, worst 0.207 ns at ss |
| Insertion delay at ss | about 4 ns planned | 9.71 ns | 6.43 ns |
| Slew, capacitance | within Liberty and SDC limits | pass at every corner and mode | pass at every corner and mode |
| Antennas | none | none | none |
| Routing, DRC, LVS | clean | routing, DRC (1,810 s) and LVS pass | routing, DRC (2,408 s) and LVS pass |
| Static IR drop | 3% per rail, block keeps 1% | 0.048% on each rail | 0.091% on each rail |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 (bench) | |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 (bench) | |
| Readout latency, uncontended | <= 6 cycles | 5 (RTL, synthesized and final netlists) | 5 (final netlist) |
| Scan shift | every chain shifts in order | 8 chains, 8,463 registers | 8 chains, 8,463 registers |
| Cells | about 36,000 | 66,982 at synthesis, `QUEUE_DEPTH` 7 (57,290 without buffers and ties) | same netlist at synthesis |
| ECO revision | at most 2,000 cells added or moved | 162 added and 80 moved by sign-off's count, 242 of 2,000 (plus 247 antenna diodes, which that count leaves out); ECO checks: SRAM places and grid, scan shift, four-state and latency pass, clock wires fail (every clock net's wires unchanged, 4,056 arrivals moved by up to 108 ps at ss) | 154 added and 80 moved, 234 of 2,000; the same ECO checks pass, clock wires fail (8,423 arrivals moved by up to 96 ps at ss, wires unchanged) |
| Hand-off views | built and read back for both revisions | base of run12c: Liberty within 0.01 ps of the block's timing at every corner; ECO views not built this session (run10c's were built and read back within 0.01 ps) | not built |
| CI (`make test`) | about 20 minutes | 13 min 36 s in a clean clone of `737ebae` with an empty HOME (15 min 58 s at `284b416`) | |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), formal
proofs of the three mutants that the testbench cannot catch (`make formal`), the bank pipeline and
readout message models (`make model`), the constraints of both modes, scan stitching with its shift
simulation, the 45% outline with the ECO pin site held open, port buffers at every pin, the
placement, routing without overflow and with no detailed-route violation, and the base revision `trac`: run12c's `signoff` gave SIGNOFF PASS (29 checks passed), and run13, with the designed clock tree, passed every design check of `signoff` and every own check, the clock-tree check among them (0.418 ns of register skew at ss against 0.5 ns). The ECO stage routes its nets with every clock net held, and `make views` built and read back the base views of run12c.

RTL freeze: the RTL is frozen at commit `5fbe714`. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

Open:
- Release 1.0 has not been made. Run12, the clean `make signoff SIGNOFF_ARGS=--record` of
  `ca8e663`, failed electrical on one pin (bank 0's SRAM `addr1[1]`, 0.8465 ns at ss against
  0.75 ns); the repeater step now runs twice (`bf514e1`). Run12c and run13 reused run12's stages
  and had stamps rewritten by hand (records), so neither is a clean run of one commit.
- The default flow changed after the runs: from `2220dde` on, `make` builds the designed clock
  tree (`CLOCK_TREE=designed`), which run13 tried, and the ECO places two diodes at each sink of a
  readout net over 500 um (`0727fac`). No run has yet gone through the current commit from an
  empty build folder.
- The ECO revision is not signed off on either of this session's bases: run12c's misses setup
  from `rd_req_index[10]` by 69 ps at ss, and run13's has one met3 spacing marker between a held
  clock net and a rerouted readout net. The last ECO revision signed off is run10c's.
- The tree builder's tree (`CLOCK_TREE=builder`, run12c) fails the project's clock-tree check:
  register skew 1.225 ns at ss against 0.5 ns, 34 tree pins over the SDC's 0.22 ns, insertion
  9.71 ns. The designed tree passes it in run13 (0.418 ns, no pin over, 6.43 ns), still over the
  4 ns of insertion delay planned.
- The ECO revision's own clock-wire check fails on both: no clock net's wires change, but
  thousands of register arrivals move by up to about 0.1 ns at ss from the coupling of the deleted
  readout buffer nets beside the trunks.
- Hold at ff on run12c's base is +0.001 ns (run13: +0.051 ns).

Each known miss stands in `signoff/pending` with its figure. The figures in this README come from
run12, run12c and run13 (commits named above).

The block is one flat level, so no flat-timing script across levels is needed.

## Tools

The project needs the installed tools of a sky130 implementation machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3, the
sky130A PDK with its SRAM macros (`$PDK_ROOT`), Murphi via the Debian package rumur (for
`make model` only), and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration set: unit benches, generated-case check, `signoff` function checks and the formal proofs, beside the flow through placement, floorplan check and early sign-off |
| `make units` | unit testbenches |
| `make bench` | the top-level testbench through `signoff` |
| `make model` | Murphi models of the bank pipeline and readout messages |
| `make final` | the flow to GDS (several hours) |
| `make formal` | the formal proofs of the mutants that survive the testbench |
| `make signoff` | rebuild from a clean checkout, then `signoff` and the project's own checks for the base while the ECO revision is built, then the ECO revision's `signoff` and checks (`make signoff-eco`) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make signoff CLOCK_TREE=builder` | the same with the tree builder's tree for the core clock (run10c, run12c) in place of the designed tree of `flow/clock_tree.tcl`, which is the default (`CLOCK_TREE=designed`, run13) |
| `make views` | hand-off views of the base from its final database (`VIEWS_REVISION=trac_eco` and its results for the ECO revision) |

The test command is `make test`.
