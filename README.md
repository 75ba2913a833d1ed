# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Final layout of run5, cells coloured by unit, SRAMs in blue](runs/run5/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the
review table in `doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Targets and results

The table gives each target of the specification against the latest measured figure, with the run
that measured it (records in `runs/`). The bench figures are from the RTL of commit `5fbe714`, the
frozen RTL. Run5's figures are from `signoff` on its final database with extracted parasitics: its
stages through the clock tree are those of run4 (`make signoff` in a clean checkout at `b5e23f0`),
routing ran at `d860d4e` and the repair round at `7a9b43e`. Run5 is read twice, before and after the
repair round. The SRAM has a typical-only Liberty view, so every slack that passes through it is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | met before the repair round; -5.077 ns after it (327 endpoints in bank 0, rerouted nets) | run5 |
| Hold at ss, tt and ff | >= 0 | met after the repair round; -0.208 ns at ss before it | run5 |
| Port-register skew, clock slew | 0.5 ns from the mean, 150 ps at tt | 1.047 ns (one register), 382 ps (90 pins) | run5 |
| SRAM clock pins against the registers (own check) | within 0.5 ns of the register mean | +0.354 ns at ss, +0.136 ns at ff | run5 |
| Slew and capacitance | within Liberty and SDC limits | 1,398 slew and 24 capacitance misses at ss | run5 |
| Routing, DRC, LVS | clean | router 0, DRC 0, LVS clean; 21 antenna nets | run5 |
| Static IR drop | 3% per rail, SRAMs at 5 mW | 0.048% (0.86 mV) | run4 |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 | bench |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 | bench |
| Readout latency, uncontended | <= 6 cycles | 5 (RTL, synthesized and final netlists) | bench, own check |
| Utilization (cells, taps and SRAMs over core) | 45% | 47.46% placed, 48.25% final | run4 |
| Cells | about 36,000 | 66,982 at synthesis, `QUEUE_DEPTH` 7 (57,290 without buffers and ties); 79,963 placed | run4 |
| ECO revision | signed off | not started | |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), the
bank pipeline and readout message models (`make model`), the constraints of both modes, scan
stitching with its shift simulation, placement within the trial bar, and the flow through the clock
tree, with the SRAM clock pins on local buffers.

RTL freeze: the RTL is frozen at commit `5fbe714`. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

Open: the design is not signed off. Run4 (`runs/run4.rst`) was the first `make signoff` from a
clean checkout to the GDS and a `signoff` verdict. Run5 (`runs/run5.rst`) routed without the detours
that cost run4 8.6 ns, and met setup at every corner before the repair round on the routed database.
That round mended hold and most antennas, but its reroute ran without the project's global-route
settings and detoured 36 nets, so setup misses again by 5.08 ns. The round now sources those
settings, which has not been run yet. Slew at the `rd_data` ports and clock slew at the typical
corner also miss. Routing, DRC, LVS, IR drop, equivalence, crossings, gate-level simulation, the own clock-tree check, the scan
shift simulation, the four-state simulation and the latency run pass. Each miss stands in
`signoff/pending` with its figure. `runs/signoff.csv` holds run5's main figures, written by
`make signoff SIGNOFF_ARGS=--record`. The hand-off views and the ECO revision are open.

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
| `make signoff` | rebuild from a clean checkout, then `signoff` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

The test command is `make test`.
