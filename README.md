# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Final layout of run10c on the 45% outline, cells coloured by unit, SRAMs in blue](runs/run10/layout.png)

The picture is run10c's final database. The specification is in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it (records in `runs/`). The bench figures are from the RTL of commit `5fbe714`, the
frozen RTL. Run10 is a `make signoff SIGNOFF_ARGS=--record` from a clean clone of `06dabec` with an
empty build folder: synthesis, placement, the clock tree and routing are those of that commit (they
repeat run9's exactly), and the repair round's passes ran the scripts of `8fc2d4c`, `3295e2c` and
`0895300` (the record gives which pass ran which). Run10c is run10's build folder after the round,
with the repeater step, final stage, `signoff` and own checks of `63b4b2c` (`e22353c`'s pending
list); its ECO revision is the ECO stage of `4354ebd` on that base. The SRAM has a
typical-only Liberty view, so every slack that passes through it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off of `trac` | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | run10c, `signoff` |
| Sign-off of `trac_eco` | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | run10c, `signoff` |
| Outline | 7.90 to 8.08 mm² (4:1 strip) | 5,611.5 x 1,425.3 um, 8.00 mm² | run10c |
| Utilization (cells, taps and SRAMs over core) | 45% within 1 point, placed | 45.19% placed, 47.63% final | run10c |
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | +0.177 ns | run10c, `signoff` |
| Hold at ss, tt and ff | >= 0 | +0.174, +0.073, +0.029 ns | run10c, `signoff` |
| Clock checks of the sign-off (clock-pin slew at tt, port registers) | 150 ps, 300 ps of the mean | pass | run10c, `signoff` |
| Register skew at ss (own check) | at most 0.5 ns | 1.18 ns, extracted (0.61 ns estimated at the tree stage) | run10c |
| SRAM clock pins (own check) | within 0.5 ns of the register mean | -0.23 ns at ss | run10c |
| Clock-path transition (own check) | 0.22 ns at ss and tt (SDC) | 34 tree pins over at ss and 11 at tt, worst 0.445 ns | run10c |
| Slew, capacitance | within Liberty and SDC limits | pass at every corner and mode | run10c, `signoff` |
| Antennas | none | none | run10c, `signoff` |
| Insertion delay at ss | about 4 ns planned | 9.71 ns | run10c |
| Routing, DRC, LVS | clean | routing, DRC (2,055 s) and LVS pass | run10c, `signoff` |
| Static IR drop | 3% per rail, block keeps 1% | 0.05% on each rail | run10c, `signoff` |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 | bench |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 | bench |
| Readout latency, uncontended | <= 6 cycles | 5 (RTL, synthesized and final netlists) | bench, own check (run10c) |
| Scan shift | every chain shifts in order | 8 chains, 8,463 registers | run10c, own check |
| Cells | about 36,000 | 66,982 at synthesis, `QUEUE_DEPTH` 7 (57,290 without buffers and ties) | run10c |
| ECO revision | signed off, at most 2,000 cells added or moved | SIGNOFF PASS, 30 checks passed; 162 cells added and 80 moved by sign-off's count, 242 of 2,000 (the stage also placed 277 antenna diodes, which that count leaves out); readout setup from the inputs +0.005 ns at ss (-0.354 ns on the base with the new budgets, stage's own timing), hold +0.140 ns at ff; every clock wire unchanged, 4,056 register arrivals moved by up to 109 ps at ss by coupling (own check fails) | run10c, `signoff` on `trac_eco` |
| Hand-off views | built and read back for both revisions | Liberty within 0.02 ps (base) and 0.01 ps (ECO revision) of the block's timing at every corner | run10c, `make views` |
| CI (`make test`) | about 20 minutes | 15 min 58 s in a clean clone with an empty HOME, beside a flow run (16 min 15 s at `63b4b2c`) | `284b416` |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), formal
proofs of the three mutants that the testbench cannot catch (`make formal`), the bank pipeline and
readout message models (`make model`), the constraints of both modes, scan stitching with its shift
simulation, the 45% outline with the ECO pin site held open, port buffers at every pin, the
placement, routing without overflow and with no detailed-route violation, and the base revision
`trac` and the ECO revision `trac_eco`: run10c's `signoff` gave SIGNOFF PASS on both (29 and 30
checks passed), and the project's scan shift, four-state, latency and utilization checks pass on
them. The ECO stage routes its nets with every clock net held, and `make views` built and read back
the views of both revisions.

RTL freeze: the RTL is frozen at commit `5fbe714`. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

Open:
- The project's clock-tree check fails on run10c: register skew 1.18 ns at ss against 0.5 ns, and
  34 tree pins over the SDC's 0.22 ns, from a trunk of 15 to 18 `clkbuf_16` stages and delay-cell
  balancing at about 9.7 ns of insertion against the 4 ns planned. The latest registers are the
  input FIFO's gated entries and bank 0's outer-channel registers, whose trunk nets run round the
  SRAM (run10 record). Sign-off's own clock checks pass.
- The ECO revision's own clock-wire check fails: none of its 10,277 clock nets differs in its
  wires, but 4,056 register arrivals move by over 1 ps at ss, up to 109 ps, from the coupling of
  the deleted readout buffer nets beside the trunks.
- Run10 and run10c are not one `make signoff` from a clean checkout at a single commit: the repair
  round's scripts changed while they ran, and make was resumed twice after its stamps were
  rewritten by hand (run10 record). No such run of the current commit exists yet, and release 1.0
  has not been made.

Each known miss stands in `signoff/pending` with its figure. The figures in this README come from
run10c (commits named above).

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
| `make signoff` | rebuild from a clean checkout, then `signoff` and the project's own checks for the base, then the ECO revision (`make signoff-eco`) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views` | hand-off views of the base from its final database (`VIEWS_REVISION=trac_eco` and its results for the ECO revision) |

The test command is `make test`.
