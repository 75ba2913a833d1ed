# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Final layout of run20 on the 45% outline, cells coloured by unit, SRAMs in blue](runs/run20/layout.png)

The picture is run20's final database of the base revision (release 1.2, stepping A0). The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`, the review table in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Releases

Each release is named by its commit, the records commit of one clean `make signoff
SIGNOFF_ARGS=--record`, and can be rebuilt from it. The table lists them.

| Release | Stepping | Commit | Flow commit and run | Content |
|---|---|---|---|---|
| 1.0 | | `536e710` | `8d0e7c9`, run14 (`runs/run14.rst`) | base and ECO revisions signed off |
| 1.1 | | `7b6e112` | `a2cc057`, run18 (`runs/run18.rst`) | the core clock tree revised, nothing else |
| 1.2 | A0 | `7fceb4f` | `b8c7e91`, run20 (`runs/run20.rst`) | spare cells in both revisions, the core clock's leaves balanced again on the extraction |
| 1.3 | A1 | not yet released | | specification change 1 (VZOOM) in metal only |

Release 1.2 (stepping A0) adds 143 spare-cell clusters to both revisions (specification, section
Spare cells) and a flow step that balances the core clock's leaves again on the extracted routed
base. Run19 (`f7af371`, `runs/run19.rst`) built the spares without that step and missed the base's
skew target (0.451 ns against 0.40 ns); run20 built `b8c7e91` from a clean clone with an empty
build folder. In run20 both revisions gave SIGNOFF PASS, every target of the work order was met on
both but the ECO's own clock-arrival check (the listed miss of every release), `make views` built
and read back the views of both, and `signoff run --release` passed on both. The metal trial was
repeated on release 1.2's base layout and passed sign-off's antenna, electrical, timing and frozen
checks with no cell changed (`runs/trial_a0.rst`). `signoff/digests` holds the digest of every GDS
layer of both revisions, with the tool and kit versions and the thread count.

Release 1.1 revises the core clock tree and nothing else: the RTL, constraints, outline, SRAM
places, pins, power grid and scan are release 1.0's, and the ECO revision is rebuilt on the new
base by the same ECO stage.

## Targets and results

The table gives each target of the specification against run18 (release 1.1, `a2cc057`, record in
`runs/run18.rst`) and run20 (release 1.2, stepping A0, `b8c7e91`, record in `runs/run20.rst`).
Run19 (`f7af371`, the spares without the balancing step, not released) is in `runs/run19.rst`,
release 1.0 in `runs/run14.rst`. The bench figures are from the RTL of commit `5fbe714`, the frozen
RTL, the same in all. The SRAM has a typical-only Liberty view, so every slack that passes through
it is an estimate.

| Target | Specification | `trac` 1.1 (run18) | `trac` 1.2, A0 (run20) | `trac_eco` 1.1 (run18) | `trac_eco` 1.2, A0 (run20) |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| Outline | 7.90 to 8.08 mm² (4:1 strip) | 5,611.5 x 1,425.3 um, 8.00 mm² | same | same (frozen) | same (frozen) |
| Utilization (cells, taps and SRAMs over core) | 45% within 1 point, placed | 45.19% placed, 46.19% final | 45.46% placed, 46.51% final | 46.14% final | 46.46% final |
| Spare cells | clusters at about 150 um wherever logic stands (A0) | none | 143 clusters, 2,008 cells, 292 flops | none | same (frozen) |
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | +0.441 ns | +0.555 ns | +0.441 ns | +0.555 ns |
| Hold at ss, tt and ff | >= 0 | +0.278, +0.116, +0.056 ns | +0.282, +0.118, +0.038 ns | +0.278, +0.108, +0.037 ns | +0.282, +0.110, +0.034 ns |
| Readout inputs at ss (setup, hold) and ff (hold), `make readout-hold` | >= 0 against 4.85 ns (base), 6.06 ns (ECO) | +1.462, +1.139, +0.382 ns | +1.286, +1.059, +0.358 ns | +1.039, +0.312, +0.037 ns | +0.913, +0.357, +0.064 ns |
| Clock checks of the sign-off (clock-pin slew at tt, port registers) | 150 ps, 300 ps of the mean | pass | pass | pass | pass |
| Mean register insertion delay at ss (own check, extracted) | at most 5.0 ns | 4.79 ns (2.72 tt, 1.81 ff) | 4.86 ns (2.75 tt, 1.83 ff) | 4.78 ns (2.72 tt, 1.81 ff) | 4.86 ns (2.75 tt, 1.83 ff) |
| Register skew at ss (own check) | at most 0.40 ns base, 0.5 ns ECO | 0.357 ns (0.204 tt, 0.135 ff) | 0.366 ns (0.226 tt, 0.152 ff) | 0.377 ns (0.207 tt, 0.136 ff) | 0.375 ns (0.238 tt, 0.152 ff) |
| Spare flops on ungated `core_clk` leaves (own check) | every cluster's two | | 286 of 286 | | 286 of 286 |
| SRAM clock pins (own check) | within 0.5 ns of the register mean | -0.155 ns at ss | +0.164 ns at ss | -0.142 ns at ss | +0.174 ns at ss |
| Clock-path transition (own check) | 0.22 ns at ss, tt and ff (SDC) | worst 0.213 ns at ss | worst 0.209 ns at ss | worst 0.213 ns at ss | worst 0.209 ns at ss |
| Readout port registers against the register mean at ss (own check) | no earlier than in release 1.0 (-0.089 ns base, -0.103 ns ECO) | -0.026 ns | -0.018 ns | -0.014 ns | -0.029 ns |
| Clock network power (sign-off, workload, tt) | at most 36 mW | 27.4 mW of 149.9 mW | 30.2 mW of 153.8 mW | 27.3 mW of 149.2 mW | 30.2 mW of 153.2 mW |
| Clock wires and arrivals against the base (own check) | unchanged | | | wires unchanged on 3,527 nets; 8,192 arrivals over 1 ps, up to 66 ps (fails) | wires unchanged on 3,999 nets; 8,601 arrivals over 1 ps, up to 44 ps (fails) |
| Slew, capacitance | within Liberty and SDC limits | pass | pass | pass | pass |
| Antennas | none | none | none | none | none |
| Routing, DRC, LVS | clean | pass (DRC 1,722 s) | pass (DRC 2,316 s) | pass (DRC 1,887 s) | pass (DRC 2,588 s) |
| Static IR drop | 3% per rail, block keeps 1% | 0.048% | 0.048% | 0.048% | 0.048% |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 (bench) | 165.00 (bench) | same RTL | same RTL |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 (bench) | 0 (bench) | same RTL | same RTL |
| Readout latency, uncontended | <= 6 cycles | 5 | 5 | 5 (final netlist) | 5 (final netlist) |
| Scan shift | every chain shifts in order | 8 chains, 8,463 registers | 8 chains, 8,755 registers | same | 8 chains, 8,755 registers |
| Cells | about 36,000 | 66,982 at synthesis; 80,745 placed | 66,982 at synthesis; 83,367 placed | | |
| ECO revision | at most 2,000 cells added or moved | | | 142 added, 80 moved, 222 of 2,000 (plus 316 antenna diodes, which that count leaves out, and 376 buffers removed) | 154 added, 80 moved, 234 of 2,000 (plus 312 antenna diodes and 375 buffers removed) |
| Hand-off views | built and read back for both revisions | within 0.01 ps of the block at each corner | within 0.01 ps | within 0.01 ps | within 0.01 ps |
| Release bars (`signoff run --release`) | pass | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| Layer digests (`make gds-digests`) | committed with the release (A0) | | 51 layers, 105,374,894 shapes | | 51 layers, 105,350,921 shapes |
| Metal trial (`runs/trial_a0.rst`) | antenna, electrical, timing and frozen pass with no cell added (A0) | | pass on release 1.2's base layout: 81 spares and 3 diodes, no cell changed | | |
| CI (`make test`) | about 20 minutes | 16 min 57 s (clean clone of `a2cc057`, empty HOME, beside sign-off runs) | 23 min 48 s (clean clone of `4e5a88e`, empty HOME, nothing beside it); 23 min 44 s at `ddd0323` beside the ECO release bars and a patch session; 17 min 53 s at `e1feaf6` beside an A1 sign-off | | |

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), formal
proofs of the three mutants that the testbench cannot catch (`make formal`), the bank pipeline and
readout message models (`make model`), the constraints of both modes, scan stitching with its shift
simulation, the 45% outline with the ECO pin site held open, port buffers at every pin, the
designed clock tree, routing without overflow and with no detailed-route violation, and release
1.2 (stepping A0): in run20 one `make signoff SIGNOFF_ARGS=--record` from a clean clone of
`b8c7e91` gave SIGNOFF PASS of `trac` and of `trac_eco`, every own check of the base passed, the
ECO revision's own checks passed but its clock-arrival check (listed below), `make views` and
`signoff run --release` passed on both, and the layer digests are committed. The spare cells
(`flow/spare_cells.tcl`, 143 clusters placed by one rule) and the clock-tree check's count of the
spare flip-flops are in both revisions. The metal-only ECO flow (`make metal`,
`doc/metal_eco.rst`) and its trial change (`tests/cases/trial_*.tcl`, a parity tree of about 40
spare gates at each end of the strip) passed on run19's base and again on release 1.2's base
layout (`runs/trial_a0.rst`).

Stepping A1 (release 1.3) has its specification change as patches in `eco/vzoom` with the copy's
function checks in CI (`make vzoom-ci`), the mapping of VZOOM onto A0's spare cells
(`eco/vzoom/metal.tcl`, specification section Mapping onto stepping A0), its make fragment
(`eco/vzoom/a1.mk`, now what `make signoff` runs) and its three sign-off configurations
(`signoff/trac_a1.toml`, `signoff/trac_eco_a1.toml`, `signoff/trac_eco_a1_frozen.toml`). In
scratch builds on release 1.2's layouts (`runs/a1_mapping.rst`), the sixth version of the mapping
(commit `5bb186a`) passed the metal ECO's antenna passes on both revisions with no cell changed and only met1 to met4,
their vias and li1 via pads differing from A0, and sign-off of the base's A1 passed every check but
electrical (130 pins over the 0.75 ns slew limit at ss) and the record row that only a `--record`
run writes; the fifth version's ECO revision gave the same (154 pins). The mapping in the
repository (the sixteenth, commit `69fbc80`) gives each chroma register a
driver beside it and passes equivalence on its patched netlist; its global route's estimate (`make
metal-estimate`) still has 40 pins over the limit, worst 1.06 ns (the twelfth, commit `b567d8b`:
37 pins, worst 1.49 ns, and routed in a scratch build it stopped in the antenna passes). No A1 layout meets sign-off, so release 1.3 is not released. Run21 rebuilt
A0 of both revisions from an empty build folder at `3c0b3fd` with `make a1-digests`, and both GDS
matched release 1.2's digests on all 51 layers (`runs/run21.rst`).

RTL freeze: the RTL is frozen at commit `5fbe714`. A later RTL change needs a reason from a report,
a review or a failing test, given in its commit. Stepping A1's change stays in `eco/vzoom`.

Open:
- Release 1.3 (stepping A1) is not released. The mapping misses sign-off's slew limit: A0's
  chroma output registers (sdfxtp_1), adder and register-file gates have almost no room for the
  patch's loads, and the spares' drive-2 gates stand in clusters 150 um apart around the coordinate
  registers, so the sixteenth version's global route still shows 40 pins over 0.75 ns at ss (worst
  1.06 ns, an inverter-pair driver reaching a bit cluster some 450 um away). It has not been routed.
  Routed on release 1.2's base in a scratch build, the twelfth version stopped in the antenna
  passes on one net, the last stretch of Cr's bit 2 carry (some 730 um, since the buffers nearer
  had gone to the chroma drivers and selects). The A1 run (`make signoff` at the A1 commit, which rebuilds A0 and stops on a
  layer that differs from `signoff/digests`) has not been made; the A1 views and the A1 records
  (`make a1-checks`) have not been run. The second ECO configuration ran on the sixth mapping's
  scratch A1s: its frozen check and 2,000-cell goal passed (234 cells), electrical failed as in
  the other two.
- The ECO revision's own clock-wire check fails, so the block is not signed off. No clock net's
  wires change, but register arrivals move by over 1 ps at ss (run18: 8,192, up to 66 ps;
  run20: 8,601, up to 44 ps), since trunk nets along the spine lose the coupling of the readout buffer
  chains that the ECO removes from beside and under them. The check's 1 ps stands. Three attempts
  missed it in release 1.0: the held route of every clock wire (run9), the held clock-wire patches
  (run14) and, in run17, the trunk's long nets kept 1.7 um from other wires on met3 and met4
  (`CLOCK_SPACING=trunk`, off by default, 44 ps on a routed base). The rest comes from readout
  wires on met1 under the met3 trunk, which no spacing rule on the trunk's own layers reaches.
- Hold at ff is +0.038 ns on release 1.2's base (run19 +0.052 ns, release 1.1 +0.056 ns): the
  balancing step delayed the capture leaf of a scan path of bank 8. The ECO revision's is +0.034 ns (release 1.1 +0.037 ns).
- The ECO's readout timing is judged by the stage on placement estimates.
- Sign-off's structure check finds nothing on the spare cells and fails an `[[allow]]` entry that
  matches no finding, so the configuration lists no entry for them.

Each known miss stands in `signoff/pending` with its figure. The figures of release 1.1 in this
README come from run18 at `a2cc057`, those of release 1.2 from run20 at `b8c7e91`. Earlier runs
are in `runs/README.rst`.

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
| `make test` | the continuous-integration set: unit benches, generated-case check, `signoff` function checks and the formal proofs, then the function checks of stepping A1 (`make vzoom-ci`), beside the flow through placement, floorplan check and early sign-off |
| `make units` | unit testbenches |
| `make bench` | the top-level testbench through `signoff` |
| `make model` | Murphi models of the bank pipeline and readout messages |
| `make vzoom-ci` | stepping A1 (release 1.3, specification change 1, VZOOM): the copy in `build/vzoom` patched from `eco/vzoom` (`make vzoom-copy`), its unit benches (`make vzoom-units`) and the `signoff` function checks of `signoff/trac_a1.toml` (`make vzoom-function`) |
| `make final` | the flow to GDS (several hours) |
| `make formal` | the formal proofs of the mutants that survive the testbench |
| `make signoff` | stepping A1 (`make signoff-a1`, `SIGNOFF_ARGS` passed to its three `signoff` runs; `--record` renews their rows of `runs/signoff.csv`) |
| `make signoff-a0` | stepping A0: rebuild from a clean checkout, then `signoff` and the project's own checks for the base while the ECO revision is built, then the ECO revision's `signoff` and checks (`make signoff-eco`) (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); releases 1.2 and earlier were made with this recipe under the name `make signoff` |
| `make signoff-a0 CLOCK_TREE=builder` | the same with the tree builder's tree for the core clock (run10c, run12c) in place of the designed tree of `flow/clock_tree.tcl`, which is the default (`CLOCK_TREE=designed`, run13, run14) |
| `make signoff-a0 CLOCK_SPACING=trunk` | the same with the upper clock tree's long nets kept 1.7 um from other wires on met3 and met4 (run17, not signed off) |
| `python3 scripts/clock_breakdown.py --odb DB [--spef SS.spef] [--power-table T \| --activity A]` | the core clock tree's stages, balancing and power by cell kind (run18's record) |
| `make readout-hold` | the worst hold and setup path from each group of readout inputs at ss and ff, for both revisions on sign-off's parasitics (`build/reports/readout_hold_base.txt`, `readout_hold_eco.txt`) |
| `make gds-digests` | a digest of every layer of both revisions' final GDS, with the tools' versions, in `signoff/digests/base.json` and `eco.json`, written for a release |
| `make gds-digests-check` | both revisions' final GDS against the committed digests, naming each layer that differs (fails when a digest is missing) |
| `make views` | hand-off views of the base from its final database (`VIEWS_REVISION=trac_eco`, its results and `VIEWS_FUNC_SDC=eco/trac_eco_func.sdc` for the ECO revision) |
| `make metal metal-checks` | metal-only ECO of `METAL_PATCHES` on the spare cells of the base's final database as flow variant `trial`, then the cell and mask comparisons with the input (`doc/metal_eco.rst`) |
| `make metal-estimate` | the patch and its global route only, with the router's antenna count and the slew and capacitance violators at ss on the global route's parasitics, some five minutes (`doc/metal_eco.rst`) |
| `make signoff-trial metal-timing` | `signoff` of that variant with the checks of a metal-only change, then the slack of the patched paths at ss and ff |
| `make signoff-a1` | stepping A1: A0 from this checkout, its GDS against `signoff/digests` (stops on a difference), `eco/vzoom/metal.tcl` patched onto both revisions (`make a1-metal a1-metal-eco`) beside the synthesis of the patched RTL (`make a1-synth`), then `signoff` of `trac_a1` and `trac_eco_a1` beside both A1s' views (`make a1-views`), then `signoff` of `trac_eco_a1_frozen` beside the records (`make a1-checks`: clock wires and arrivals against A0, patched paths at ss and ff, scan chains) |

The test command is `make test`.
