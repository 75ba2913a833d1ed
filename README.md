# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Final layout of run14 on the 45% outline, cells coloured by unit, SRAMs in blue](runs/run14/layout.png)

The picture is run14's final database of the base revision. The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.

Release 1.0 is commit `536e710` (tag `1.0`), which adds run14's records to `8d0e7c9` and changes no
script, constraint or RTL. In run14 one `make signoff` from a clean clone gave SIGNOFF PASS for
both revisions, and `signoff run --release` passed for both. One own check of the ECO revision
fails (its clock arrivals against the base, see Status), so the block is not signed off, and the
release is made with that miss open after three attempts at it.

## Targets and results

The table gives each target of the specification against run14, the latest measured run (record
in `runs/run14.rst`). Run14 is a `make signoff SIGNOFF_ARGS=--record` in a clean clone with an
empty build folder: the flow to GDS ran at `9f2f5f5`, and the sign-off, the ECO stage and the own
checks at `8d0e7c9`, whose changes since `9f2f5f5` touch no input of a flow stage, so every stage
stamp matched and no stage ran again. The bench figures are from the RTL of commit `5fbe714`, the
frozen RTL. The SRAM has a typical-only Liberty view, so every slack that passes through it is an
estimate.

| Target | Specification | `trac`, run14 | `trac_eco`, run14 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed |
| Outline | 7.90 to 8.08 mm² (4:1 strip) | 5,611.5 x 1,425.3 um, 8.00 mm² | same (frozen) |
| Utilization (cells, taps and SRAMs over core) | 45% within 1 point, placed | 45.19% placed, 46.50% final | 46.45% final |
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | +0.605 ns | +0.605 ns |
| Hold at ss, tt and ff | >= 0 | +0.262, +0.109, +0.051 ns | +0.262, +0.109, +0.052 ns |
| Readout ports at ss (setup from inputs, to outputs) | >= 0 against 4.85/4.85 ns (base), 6.06/6.67 ns (ECO) | +1.138, +3.509 ns | +0.678, +2.955 ns |
| Clock checks of the sign-off (clock-pin slew at tt, port registers) | 150 ps, 300 ps of the mean | pass | pass |
| Register skew at ss (own check, extracted) | at most 0.5 ns | 0.418 ns (0.209 at tt, 0.149 at ff) | 0.482 ns (0.263 at tt, 0.168 at ff), from the check on the revision with its sign-off parasitics, run by hand on run14 and part of `make signoff-eco` from `ec53a78` on (not at the release commit) |
| SRAM clock pins (own check) | within 0.5 ns of the register mean | -0.168 ns at ss | -0.213 ns at ss (same hand run) |
| Clock-path transition (own check) | 0.22 ns at ss and tt (SDC) | none over, worst 0.207 ns at ss | none over, worst 0.205 ns at ss (same hand run) |
| Insertion delay at ss | about 4 ns planned | 6.43 ns | 6.41 ns |
| Clock wires and arrivals against the base (own check) | unchanged | | wires unchanged on 4,223 nets; 8,423 arrivals moved by over 1 ps, up to 96 ps (fails) |
| Slew, capacitance | within Liberty and SDC limits | pass at every corner and mode | pass at every corner and mode |
| Antennas | none | none | none |
| Routing, DRC, LVS | clean | pass (DRC 1,846 s) | pass (DRC 1,835 s) |
| Static IR drop | 3% per rail, block keeps 1% | 0.091% on each rail | 0.091% on each rail |
| Power (workload, tt) | reported | 163.0 mW (clock network 40.5 mW) | 162.4 mW |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 (bench) | same RTL |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 (bench) | same RTL |
| Readout latency, uncontended | <= 6 cycles | 5 (RTL, synthesized and final netlists) | 5 (final netlist) |
| Scan shift | every chain shifts in order | 8 chains, 8,463 registers | 8 chains, 8,463 registers |
| Cells | about 36,000 | 66,982 at synthesis, `QUEUE_DEPTH` 7 (57,290 without buffers and ties); 81,301 placed | |
| ECO revision | at most 2,000 cells added or moved | | 154 added and 80 moved by sign-off's count, 234 of 2,000 (plus 316 antenna diodes, which that count leaves out, and 375 buffers removed) |
| Hand-off views | built and read back for both revisions | built; every Liberty figure within 0.01 ps of the block's timing at each corner | built; within 0.01 ps |
| Release bars (`signoff run --release`) | pass | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed |
| CI (`make test`) | about 20 minutes | 15 min 5 s in a clean clone of `579bfdb` with an empty HOME, beside a 7-thread flow run | |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), formal
proofs of the three mutants that the testbench cannot catch (`make formal`), the bank pipeline and
readout message models (`make model`), the constraints of both modes, scan stitching with its shift
simulation, the 45% outline with the ECO pin site held open, port buffers at every pin, the
designed clock tree, routing without overflow and with no detailed-route violation, and both
revisions: in run14 one `make signoff` from a clean clone gave SIGNOFF PASS of `trac` and of
`trac_eco`, every own check of the base passed (the clock-tree check among them, 0.418 ns of
register skew at ss against 0.5 ns), and `make views` built and read back the views of both.

RTL freeze: the RTL is frozen at commit `5fbe714`. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit.

Open:
- The ECO revision's own clock-wire check fails, so the block is not signed off. No clock net's
  wires change, but 8,423 register arrivals move by over 1 ps at ss, up to 96 ps (banks 4 to 9
  earlier, the rest up to 8 ps later), since trunk nets along the spine lose the coupling of the
  readout buffer chains that the ECO removes from beside them (up to 9.6 fF on a 54.5 fF net).
  The check's 1 ps stands. Three attempts missed it: the held route of every clock wire (run9),
  the held clock-wire patches (run14) and, in run17, the trunk's long nets kept 1.7 um from other
  wires on met3 and met4 (`CLOCK_SPACING=trunk`, off by default). That rule took the largest change
  from 101 to 44 ps in an ECO on the routed base before the repair rounds. The rest comes from
  readout wires on met1 under the met3 trunk, which no spacing rule on the trunk's own layers
  reaches. Run17 has no sign-off of its own.
- The insertion delay of the core clock is 6.43 ns at ss, over the 4 ns planned (reported, not a
  limit): the H-tree from the pin at the middle of the north edge runs about 2.6 mm to each tap.
- The ECO's readout timing is judged by the stage on placement estimates; on run12c's base (tree
  builder's tree) its +0.206 ns at ss became -0.069 ns at sign-off. On the designed tree's base
  the margin held (+0.724 estimated, +0.678 signed off).
- The ECO revision's register skew at ss is 0.482 ns, 18 ps under the 0.5 ns limit, up from the
  base's 0.418 ns by the same coupling changes.
- Hold at ff is +0.051 ns on the base and +0.052 ns on the ECO revision.

Each known miss stands in `signoff/pending` with its figure. The figures in this README come from
run14 (commits named above). Run15, one `make signoff` in a clean clone of `0b232ef` on a machine
without earlier build folders, repeated every one of them. Commit `483f71e` then added the
`CLOCK_SPACING` setting to the route stage's scripts; with its default they do what run15's did,
but no run has been made at that commit. Earlier runs are in `runs/README.rst`.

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
| `make views` | hand-off views of the base from its final database (`VIEWS_REVISION=trac_eco` and its results for the ECO revision) |

The test command is `make test`.
