# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Final layout of run6 on the 45% outline, cells coloured by unit, SRAMs in blue](runs/run6/layout.png)

The picture is run6's final database. The specification is in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it (records in `runs/`). The bench figures are from the RTL of commit `5fbe714`, the
frozen RTL. Run6 is a `make signoff` from a clean checkout on the 45% outline: its placement is that
of `5eddcaf` and its tree and routing those of `10e9230`. Run8 is a `make signoff` from a clean
checkout at `d1be59a`, whose repair round takes the fix of `9e44413`. Figures before routing are
estimates from placement parasitics. The SRAM has a typical-only Liberty view, so every slack that
passes through it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | 7.90 to 8.08 mm² (4:1 strip) | 5,611.5 x 1,425.3 um, 8.00 mm² | run6, run8 |
| Utilization (cells, taps and SRAMs over core) | 45% within 1 point, placed | 45.13% placed | run6 |
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | -0.577 ns (27 endpoints, worst a clock-gating check in bank 0) | run6, `signoff` |
| Hold at ss, tt and ff | >= 0 | met (+0.249, +0.102, +0.015 ns) | run6, `signoff` |
| Register skew at ss (own check) | at most 0.5 ns | 0.76 ns final, extracted (run6); 1.25 ns at the tree stage with the net splitting, estimated (run8) | run6, run8 |
| SRAM clock pins (own check) | within 0.5 ns of the register mean | -0.10 ns at ss, estimated at the tree stage | run8 |
| Clock-path transition | 0.22 ns at ss (SDC), 150 ps at tt (sign-off) | 73 register clock pins over 150 ps at tt, final (run6); 14 tree pins over 0.22 ns at ss and none over at tt, estimated at the tree stage (run8) | run6, run8 |
| Slew, capacitance | within Liberty and SDC limits | 833 slew and 6 capacitance misses at ss | run6, `signoff` |
| Antennas | none | 6 nets | run6, `signoff` |
| Insertion delay at ss | about 4 ns planned | 9.55 ns, estimated | run8 |
| Routing, DRC, LVS | clean | routing, DRC and LVS pass | run6, `signoff` |
| Static IR drop | 3% per rail, block keeps 1% | 0.10% (VPWR), 0.04% (VGND) on the 108.56 um met4 pitch | run6, `signoff` |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 | bench |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 | bench |
| Readout latency, uncontended | <= 6 cycles | 5 (RTL, synthesized and final netlists) | bench, own check |
| Cells | about 36,000 | 66,982 at synthesis, `QUEUE_DEPTH` 7 (57,290 without buffers and ties); 72,475 placed | run4, run6 |
| ECO revision | signed off, at most 2,000 cells added or moved | 28 added and 80 moved (64 resized), readout setup +0.162 ns in and +3.212 ns out at ss, hold +0.158 ns in at ff, from the stage's own timing; not yet through `signoff` | ECO stage on run6 |
| CI (`make test`) | about 20 minutes | 18 min 18 s in a clean clone | `6abdb16` |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), formal
proofs of the three mutants that the testbench cannot catch (`make formal`), the bank pipeline and
readout message models (`make model`), the constraints of both modes, scan stitching with its shift
simulation, the 45% outline with the ECO pin site held open, port buffers at every pin, the
placement, the clock tree's clustering, net splitting and leaf balancing, routing without overflow
and with no detailed-route violation, the hand-off view target (`make views`), and the ECO stage and
its sign-off configuration.

RTL freeze: the RTL is frozen at commit `5fbe714`. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

Open: the design is not signed off. Run6's `signoff` (tree without the net splitting) gave SIGNOFF
FAIL with 25 checks passed, DRC and LVS among them, the record check failed (`runs/signoff.csv`
holds run5's figures), and open items in slack (setup -0.577 ns at ss), clocks (73
clock pins over 150 ps at tt), electrical (833 slew misses, left by the repair round's repair, which
read wire-load parasitics) and antenna (6 nets). Run8, with the net
splitting, was in its repair round. Each known miss stands in `signoff/pending` with its figure. The clock tree meets its slew limit only since the net splitting,
at an insertion delay of about 9.5 ns at ss against the 4 ns planned, and run8's balancing had not
converged (1.25 ns of skew at ss, estimated). The ECO stage reroutes six leaf clock nets, which its
own check fails. `runs/signoff.csv` still holds run5's figures. The figures in this README come from runs at the commits named above; the current commit adds the fanout trees of `6455042` to placement and the balancing changes of `13f89d4` to the tree, which no full run has used yet.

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
