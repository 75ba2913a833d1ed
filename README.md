# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Layout of run1 after the clock tree, cells coloured by unit](runs/run1/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
review table in `doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it (records in `runs/`). The bench figures are from commit `3e30cf5` and later, run1's
from `3e30cf5`, place0's from the RTL before it at `QUEUE_DEPTH` 8. No figure here is from a routed
database, and the SRAM timing rests on its typical-only Liberty, so every slack below is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 after routing | -0.07 ns WNS, -0.48 ns TNS after the tree, estimated parasitics; no routed figure | run1 |
| Placed setup slack at ss (trial netlist bar) | >= -0.61 ns | -0.59 ns (place0); -0.020 ns, TNS -0.070 ns (run1); -0.743 ns, TNS -13.49 ns (place2, `rd_ready` paths); bank modify loop +4.50 to +4.95 ns | place0, run1, place2 |
| Hold at ff_n40C_1v95 | >= 0 | +0.05 ns after the tree, estimated parasitics | run1 |
| Global routing | no overflow | 29,637 tracks of overflow, stopped | run1 |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 | bench |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 | bench |
| Readout latency, uncontended | <= 6 cycles | 5 (RTL and synthesized netlist) | bench, own check |
| Utilization (cells, taps and SRAMs over core) | 45% | 46.7% placed, 48% after the tree | run1 |
| Cells | about 36,000 | 64,115 at `QUEUE_DEPTH` 7 (54,661 without buffers and ties) | run1 |
| Static IR drop | 3% per rail | not measured | |
| ECO revision | signed off | not started | |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), the
bank pipeline and readout message models (`make model`), the constraints of both modes, scan
stitching with its shift simulation, and the flow through the clock tree.

Open: the design is not signed off. Global routing of run1 did not converge (overflow over the
SRAMs, see `runs/run1.rst`), so no routed database, GDS or `signoff` verdict exists yet, and the
IR drop, the clock-tree skew check, the hand-off views and the ECO revision are open. RTL freeze
has not been declared. Placed timing met the trial bar in run1 (-0.020 ns) but not in place2 at the
current flow settings (-0.743 ns against -0.61 ns), on the paths from `rd_ready` into the sweep
unit's output buffer. The last commit takes `rd_ready` off the buffer's 384 write enables, which
was the fanout on those paths, but no placement has measured the change yet.

The block is one flat level, so no flat-timing script across levels is needed.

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
