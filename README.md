# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Final layout of run18 on the 45% outline, cells coloured by unit, SRAMs in blue](runs/run18/layout.png)

The picture is run18's final database of the base revision. The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.

Release 1.1 is commit `7b6e112` (tag `1.1`), which adds run18's records to `a2cc057`. It
revises the core clock tree and nothing else: the RTL, constraints, outline, SRAM
places, pins, power grid and scan are release 1.0's, and the ECO revision is rebuilt on the new
base by the same ECO stage. Its figures come from run18, one `make signoff SIGNOFF_ARGS=--record`
in a clean clone of `a2cc057` with an empty build folder (record in `runs/run18.rst`); the commit
that adds run18's records changes no flow script, check, constraint or RTL (only the report
script `scripts/clock_breakdown.py` and the text of the pending row). Release 1.0 is commit `536e710`
(tag `1.0`), which adds run14's records to `8d0e7c9`, and stays buildable from its tag.
In run18 both revisions gave SIGNOFF PASS, every target of the revised tree was met on both
(insertion, skew, SRAM pins, slew, readout port registers, clock power), and `make views` built and
read back the views of both. One own check of the ECO revision still fails (its clock arrivals
against the base, see Status), so the block is not signed off.

## Targets and results

The table gives each target of the specification against run14 (release 1.0, flow at `9f2f5f5`,
sign-off at `8d0e7c9`, record in `runs/run14.rst`) and run18 (release 1.1, `a2cc057`). The bench
figures are from the RTL of commit `5fbe714`, the frozen RTL, and the same in both releases. The
SRAM has a typical-only Liberty view, so every slack that passes through it is an estimate.

| Target | Specification | `trac` 1.0 (run14) | `trac` 1.1 (run18) | `trac_eco` 1.0 (run14) | `trac_eco` 1.1 (run18) |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| Outline | 7.90 to 8.08 mm² (4:1 strip) | 5,611.5 x 1,425.3 um, 8.00 mm² | same | same (frozen) | same (frozen) |
| Utilization (cells, taps and SRAMs over core) | 45% within 1 point, placed | 45.19% placed, 46.50% final | 45.19% placed, 46.19% final | 46.45% final | 46.14% final |
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | +0.605 ns | +0.441 ns | +0.605 ns | +0.441 ns |
| Hold at ss, tt and ff | >= 0 | +0.262, +0.109, +0.051 ns | +0.278, +0.116, +0.056 ns | +0.262, +0.109, +0.052 ns | +0.278, +0.108, +0.037 ns |
| Readout ports at ss (setup from inputs, to outputs) | >= 0 against 4.85/4.85 ns (base), 6.06/6.67 ns (ECO) | +1.138, +3.509 ns | +1.462, +3.422 ns | +0.678, +2.955 ns | +1.039, +2.843 ns |
| Clock checks of the sign-off (clock-pin slew at tt, port registers) | 150 ps, 300 ps of the mean | pass | pass | pass | pass |
| Mean register insertion delay at ss (own check, extracted) | at most 5.0 ns (release 1.1; about 4 ns planned in 1.0) | 6.43 ns (3.64 tt, 2.42 ff) | 4.79 ns (2.72 tt, 1.81 ff) | 6.41 ns | 4.78 ns (2.72 tt, 1.81 ff) |
| Register skew at ss (own check) | at most 0.40 ns base, 0.5 ns ECO (1.1); 0.5 ns (1.0) | 0.418 ns | 0.357 ns (0.204 tt, 0.135 ff) | 0.482 ns (hand run of the check) | 0.377 ns (0.207 tt, 0.136 ff) |
| SRAM clock pins (own check) | within 0.5 ns of the register mean | -0.168 ns at ss | -0.155 ns at ss | -0.213 ns at ss | -0.142 ns at ss |
| Clock-path transition (own check) | 0.22 ns at ss, tt and ff (SDC) | worst 0.207 ns at ss | worst 0.213 ns at ss | worst 0.205 ns at ss | worst 0.213 ns at ss |
| Readout port registers against the register mean at ss (own check) | no earlier than in release 1.0 (-0.089 ns base, -0.103 ns ECO) | -0.089 ns | -0.026 ns | -0.103 ns | -0.014 ns |
| Clock network power (sign-off, workload, tt) | at most 36 mW (1.1) | 40.5 mW of 163.0 mW | 27.4 mW of 149.9 mW | 40.4 mW of 162.4 mW | 27.3 mW of 149.2 mW |
| Clock wires and arrivals against the base (own check) | unchanged | | | wires unchanged on 4,223 nets; 8,423 arrivals over 1 ps, up to 96 ps (fails) | wires unchanged on 3,527 nets; 8,192 arrivals over 1 ps, up to 66 ps (fails) |
| Slew, capacitance | within Liberty and SDC limits | pass | pass | pass | pass |
| Antennas | none | none | none | none | none |
| Routing, DRC, LVS | clean | pass (DRC 1,846 s) | pass (DRC 1,722 s) | pass (DRC 1,835 s) | pass (DRC 1,887 s) |
| Static IR drop | 3% per rail, block keeps 1% | 0.091% | 0.048% | 0.091% | 0.048% |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 (bench) | 165.00 (bench) | same RTL | same RTL |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 (bench) | 0 (bench) | same RTL | same RTL |
| Readout latency, uncontended | <= 6 cycles | 5 | 5 | 5 (final netlist) | 5 (final netlist) |
| Scan shift | every chain shifts in order | 8 chains, 8,463 registers | 8 chains, 8,463 registers | same | same |
| Cells | about 36,000 | 66,982 at synthesis (57,290 without buffers and ties); 81,301 placed | 66,982 at synthesis; 80,745 placed | | |
| ECO revision | at most 2,000 cells added or moved | | | 154 added, 80 moved, 234 of 2,000 | 142 added, 80 moved, 222 of 2,000 (plus 316 antenna diodes, which that count leaves out, and 376 buffers removed) |
| Hand-off views | built and read back for both revisions | within 0.01 ps of the block at each corner | within 0.01 ps | within 0.01 ps | within 0.01 ps |
| Release bars (`signoff run --release`) | pass | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| CI (`make test`) | about 20 minutes | 15 min 5 s (clean clone of `579bfdb`, empty HOME) | 16 min 57 s (clean clone of `a2cc057`, empty HOME, beside sign-off runs) | | |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), formal
proofs of the three mutants that the testbench cannot catch (`make formal`), the bank pipeline and
readout message models (`make model`), the constraints of both modes, scan stitching with its shift
simulation, the 45% outline with the ECO pin site held open, port buffers at every pin, the
designed clock tree as revised for release 1.1, routing without overflow and with no detailed-route
violation, and both revisions: in run18 one `make signoff` from a clean clone gave SIGNOFF PASS of
`trac` and of `trac_eco`, every own check of the base passed, the clock-tree check held the release
1.1 targets on both revisions (mean insertion 4.79 and 4.78 ns at ss against 5.0 ns, skew 0.357 ns
against 0.40 ns and 0.377 ns against 0.5 ns, clock power 27.4 and 27.3 mW against 36 mW), and `make
views` built and read back the views of both; `signoff run --release` passed on both.

RTL freeze: the RTL is frozen at commit `5fbe714`. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

Open:
- The ECO revision's own clock-wire check fails, so the block is not signed off. No clock net's
  wires change, but in run18 8,192 register arrivals move by over 1 ps at ss, up to 66 ps (96 ps in
  run14), since trunk nets along the spine lose the coupling of the readout buffer chains that the
  ECO removes from beside and under them. The check's 1 ps stands. Three attempts missed it in
  release 1.0: the held route of every clock wire (run9), the held clock-wire patches (run14) and,
  in run17, the trunk's long nets kept 1.7 um from other wires on met3 and met4
  (`CLOCK_SPACING=trunk`, off by default, 44 ps on a routed base). The rest comes from readout
  wires on met1 under the met3 trunk, which no spacing rule on the trunk's own layers reaches.
- Hold at ff is +0.056 ns on the base and +0.037 ns on the ECO revision, whose worst hold path runs
  from a readout input (run14: +0.051 and +0.052 ns).
- The ECO's readout timing is judged by the stage on placement estimates; in run18 its +1.017 ns at
  ss became +1.039 ns at sign-off.
- The base's register skew at ss is 0.357 ns, 43 ps under its 0.40 ns: the balancing is set on
  placement estimates (0.214 ns of skew there), and extraction moves the leaves apart.

Each known miss stands in `signoff/pending` with its figure. The figures of release 1.1 in this
README come from run18 at `a2cc057`, those of release 1.0 from run14 (commits named above). Earlier
runs are in `runs/README.rst`.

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
| `make signoff CLOCK_TREE=builder` | the same with the tree builder's tree for the core clock (run10c, run12c) in place of the designed tree of `flow/clock_tree.tcl`, which is the default (`CLOCK_TREE=designed`, run13, run14) |
| `make signoff CLOCK_SPACING=trunk` | the same with the upper clock tree's long nets kept 1.7 um from other wires on met3 and met4 (run17, not signed off) |
| `python3 scripts/clock_breakdown.py --odb DB [--spef SS.spef] [--power-table T \| --activity A]` | the core clock tree's stages, balancing and power by cell kind (run18's record) |
| `make views` | hand-off views of the base from its final database (`VIEWS_REVISION=trac_eco` and its results for the ECO revision) |
| `make metal metal-checks` | metal-only ECO of `METAL_PATCHES` on the spare cells of the base's final database as flow variant `trial`, then the cell and mask comparisons with the input (`doc/metal_eco.rst`) |
| `make signoff-trial metal-timing` | `signoff` of that variant with the checks of a metal-only change, then the slack of the patched paths at ss and ff |

The test command is `make test`.
