# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Layout of run2 after the clock tree, cells coloured by unit](runs/run2/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
review table in `doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it (records in `runs/`). The bench figures are from the RTL of commit `5fbe714`, the
frozen RTL, run2's from that RTL with the flow of commit `7a0dc36`, and run3's from commit `656cbb4` with the routing settings of `3b0f51d`. No figure here is from a
routed database, and the SRAM timing rests on its typical-only Liberty, so every slack below is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 after routing | 0.00 ns WNS after the tree, estimated parasitics; no extracted figure | run3 |
| Placed setup slack at ss (trial netlist bar) | >= -0.61 ns | +0.209 ns, no failing endpoint (run3); -0.092 ns, TNS -0.110 ns (run2); bank modify loop +4.83 ns | run3, run2 |
| Hold at ff_n40C_1v95 | >= 0 | +0.05 ns after the tree, estimated parasitics | run2 |
| Global routing | no overflow | 189 tracks, all at SRAM top edges; detailed routing 0 violations | run3 |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 | bench |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 | bench |
| Readout latency, uncontended | <= 6 cycles | 5 (RTL and synthesized netlist) | bench, own check |
| Utilization (cells, taps and SRAMs over core) | 45% | 47.45% placed (standard cells 0.6121 mm2, taps 0.0758 mm2, SRAMs 2.8454 mm2, core 7.4462 mm2) | run2 |
| Cells | about 36,000 | 66,992 at synthesis, `QUEUE_DEPTH` 7 (57,290 without buffers and ties) | run2 |
| Static IR drop | 3% per rail | not measured | |
| ECO revision | signed off | not started | |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), the
bank pipeline and readout message models (`make model`), the constraints of both modes, scan
stitching with its shift simulation, placement within the trial bar, and the flow through the clock
tree, with the SRAM clock pins on local buffers.

RTL freeze: the RTL is frozen at commit `5fbe714`. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

Open: the design is not signed off. Run3 (`runs/run3.rst`) routed in detail with no violations, but
its antenna repair after routing stopped with GRT-0183 (715 antenna violations), so no final
database, GDS or `signoff` verdict exists yet, and the IR drop, the clock-tree checks on a final database, the hand-off views and the
ECO revision are open. The own clock-tree check fails on run2 by 0.19 ns (an SRAM `clk1` pin 0.69 ns
after the register mean, against 0.5 ns), and the register skew is 1.95 ns at ss.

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
