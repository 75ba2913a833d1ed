# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Placed layout of run1](runs/run1/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
review table in `doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it. Figures come from commit `3e30cf5` unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | not yet measured after routing | |
| Placed setup slack at ss (trial netlist bar) | >= -0.61 ns (5% of the period) | -0.59 ns, TNS -4.72 ns (QUEUE_DEPTH 8) | place0 |
| Hold at ff_n40C_1v95 | >= 0 | not yet measured | |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.0 | bench |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 | bench |
| Readout latency, uncontended | <= 6 cycles | 5 | bench |
| Utilization (cells, taps and SRAMs over core) | 45% | 47.7% (QUEUE_DEPTH 8) | place0 |
| Cells | about 36,000 | 65,510 at QUEUE_DEPTH 8 (55,510 without buffers and ties) | synth0 |
| Static IR drop | 3% per rail | not yet measured | |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs, the unit benches, the top-level
testbench (eleven runs, passing on RTL with mutants caught), the bank pipeline model checks
(`make model`), the constraints of both modes, and the flow through detailed placement.

Open: the design is not signed off. The first full run to GDS is in progress, and the clock tree,
routing, sign-off verdict, IR drop and the ECO revision are open. Every known miss is listed in
`signoff/pending` and in `runs/`.

## Tools

The project needs the installed tools of a sky130 implementation machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3, the
sky130A PDK with its SRAM macros (`$PDK_ROOT`), Murphi via the Debian package rumur (for
`make model` only), and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration set: unit benches, generated-case check, `signoff` function checks, flow through global placement, floorplan check, early sign-off |
| `make units` | unit testbenches |
| `make bench` | the top-level testbench through `signoff` |
| `make model` | Murphi models of the bank pipeline and readout messages |
| `make final` | the flow to GDS (several hours) |
| `make signoff` | rebuild from a clean checkout, then `signoff` and the project's own checks |

The test command is `make test`.
