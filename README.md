# Francolin-TRAC

Francolin-TRAC is the waveform and vectorscope trace accumulator of a broadcast monitor chip. It takes
two pixels a clock of 10-bit Y'CbCr 4:2:2, converts them to BT.709 R'G'B' for the RGB parade, applies
per-component gain and offset, and counts every sample into a 192 by 128 waveform plane and a 128 by
128 vectorscope plane of 4-bit saturating counts, held in ten 512 x 32 SRAMs. The display compositor
reads the planes through a sweep unit that writes each word back decayed. The block is built flat in
sky130hd at 82.5 MHz as one level, `trac`, in a 4:1 strip.

![Final layout of run22 on the 45% outline, cells coloured by unit, SRAMs in blue](runs/run22/layout.png)

The picture is run22's final database of the base revision: the register port mend laid out as a
new base (record in `runs/run22.rst`). The specification is in `doc/specification.rst`, the ports
and registers in `doc/interface.rst`, the review table in `doc/design_review.rst` and the
integration notes in `doc/integration.rst`.

## Releases

Each release is named by its commit, the records commit of one clean `make signoff
SIGNOFF_ARGS=--record`, and can be rebuilt from it. The table lists them.

| Release | Stepping | Commit | Flow commit and run | Content |
|---|---|---|---|---|
| 1.0 | | `536e710` | `8d0e7c9`, run14 (`runs/run14.rst`) | base and ECO revisions signed off |
| 1.1 | | `7b6e112` | `a2cc057`, run18 (`runs/run18.rst`) | the core clock tree revised, nothing else |
| 1.2 | A0 | `7fceb4f` | `b8c7e91`, run20 (`runs/run20.rst`) | spare cells in both revisions, the core clock's leaves balanced again on the extraction |
| 1.3 | A1 | deferred, not released | | specification change 1 (VZOOM) in metal only |

Run22 is not a release: it lays out the register port mend (RTL commit `c8c6146`) as a new base of
both revisions, with the control clock's pin buffer and the repeater stage's own repeaters, flow
commit `9467450`, in a clean clone with an empty build folder (the stages after two flow fixes ran
again in it); `make signoff
SIGNOFF_ARGS=--record` then ran at `9467450` in the same folder without rebuilding a
stage. Every layer differs from release 1.2's A0, so `signoff/digests` (release 1.2's) no longer
describes the layout that `make signoff` builds. `make views` and `signoff run --release` were not
run on run22.

Run23 is not a release either: it is the readout ECO on run22's base with the old port buffers and
repeaters kept in place (ECO commit `dcaf8c1`), signed off with `make signoff
SIGNOFF_ARGS=--record` at `dcaf8c1` in a clone whose build folder held run22's base results, so
that no base stage ran again (record in `runs/run23.rst`). `make eco` at `e6a0046`, which folds
one procedure of the ECO scripts, gave the same final DEF and netlist in a second clone.

Release 1.2 (stepping A0) added 143 spare-cell clusters to both revisions (specification, section
Spare cells) and a flow step that balances the core clock's leaves again on the extracted routed
base; run20 gave SIGNOFF PASS of both revisions, `make views` and `signoff run --release` passed on
both, and its layer digests are in `signoff/digests`. Release 1.1 revised the core clock tree and
nothing else.

## Targets and results

The table gives each target of the specification against run20 (release 1.2, stepping A0,
`b8c7e91`, record in `runs/run20.rst`), run22 (the register port mend, flow commit `9467450`,
sign-off at `9467450`, record in `runs/run22.rst`) for the base, and run23 (the ECO on run22's
base, `dcaf8c1`, sign-off at `dcaf8c1`, record in `runs/run23.rst`) for the ECO revision. Run23's
sign-off of the base read run22's databases and gave the same figures. Release 1.1 is in `runs/run18.rst`,
release 1.0 in `runs/run14.rst`. The bench figures of run20 are from the RTL of `5fbe714`, those of
run22 from `c8c6146`. The SRAM has a typical-only Liberty view, so every slack that passes through
it is an estimate.

| Target | Specification | `trac` 1.2, A0 (run20) | `trac` run22 | `trac_eco` 1.2, A0 (run20) | `trac_eco` run23 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks |
| Outline | 7.90 to 8.08 mm² (4:1 strip) | 5,611.5 x 1,425.3 um, 8.00 mm² | same | same (frozen) | same (frozen) |
| Utilization (cells, taps and SRAMs over core) | 45% within 1 point, placed | 45.46% placed, 46.51% final | 45.32% placed, 46.37% final | 46.46% final | 46.45% final |
| Spare cells | clusters at about 150 um wherever logic stands | 143 clusters, 2,008 cells, 292 flops | 143 clusters, 2,008 cells, 292 flops | same (frozen) | same (frozen) |
| Core clock at ss_100C_1v60, 5% OCV | 12.12 ns, setup slack >= 0 | +0.555 ns | +0.554 ns | +0.555 ns | +0.512 ns |
| Hold at ss, tt and ff | >= 0 | +0.282, +0.118, +0.038 ns | +0.376, +0.136, +0.060 ns | +0.282, +0.110, +0.034 ns | +0.380, +0.141, +0.061 ns |
| Readout inputs at ss (setup, hold) and ff (hold), `make readout-hold` | >= 0 against 4.85 ns (base), 6.06 ns (ECO) | +1.286, +1.059, +0.358 ns | +1.001, +1.113, +0.375 ns | +0.913, +0.357, +0.064 ns | +0.597, +0.429, +0.098 ns |
| Clock checks of the sign-off (clock-pin slew at tt, port registers) | 150 ps, 300 ps of the mean | pass | pass | pass | pass |
| Mean register insertion delay at ss (own check, extracted) | at most 5.0 ns | 4.86 ns (2.75 tt, 1.83 ff) | 4.84 ns (2.74 tt, 1.82 ff) | 4.86 ns (2.75 tt, 1.83 ff) | 4.84 ns (2.75 tt, 1.82 ff) |
| Register skew at ss (own check) | at most 0.40 ns base, 0.5 ns ECO | 0.366 ns (0.226 tt, 0.152 ff) | 0.348 ns (0.203 tt, 0.133 ff) | 0.375 ns (0.238 tt, 0.152 ff) | 0.340 ns (0.202 tt, 0.133 ff) |
| Spare flops on ungated `core_clk` leaves (own check) | every cluster's two | 286 of 286 | 286 of 286 | 286 of 286 | 286 of 286 |
| SRAM clock pins (own check) | within 0.5 ns of the register mean | +0.164 ns at ss | -0.128 ns at ss | +0.174 ns at ss | -0.129 ns at ss |
| Clock-path transition at every tree pin (own check) | 0.22 ns at ss, tt and ff (SDC), every clock | `core_clk` worst 0.209 ns at ss; `ctl_clk` not read | `core_clk` worst 0.211 ns, `ctl_clk` worst 0.199 ns, at ss | `core_clk` worst 0.209 ns at ss; `ctl_clk` not read | `core_clk` worst 0.211 ns, `ctl_clk` worst 0.199 ns, at ss |
| Readout port registers against the register mean at ss (own check) | no earlier than in release 1.0 (-0.089 ns base, -0.103 ns ECO) | -0.018 ns | -0.057 ns | -0.029 ns | -0.044 ns |
| Clock network power (sign-off, workload, tt) | at most 36 mW | 30.2 mW of 153.8 mW | 29.9 mW of 153.3 mW | 30.2 mW of 153.2 mW | 29.9 mW of 153.5 mW |
| Clock wires and arrivals against the base (own check) | unchanged | | | wires unchanged on 3,999 nets; 8,601 arrivals over 1 ps, up to 44 ps (fails) | wires unchanged on 3,817 nets; 3,953 sinks over 1 ps, all later, up to 38.3 ps at a spare flip-flop (fails) |
| Reset-domain crossings of `ctl_clk` (own check on the RTL, `make reset-crossings`) | none | not checked (the check finds 157 paths in that register port) | none | same RTL as the base | same RTL as the base |
| Slew, capacitance | within Liberty and SDC limits | pass | pass | pass | pass |
| Antennas | none | none | none | none | none |
| Routing, DRC, LVS | clean | pass (DRC 2,316 s) | pass (DRC 2,718 s in run22, 3,541 s in run23) | pass (DRC 2,588 s) | pass (DRC 3,581 s) |
| Static IR drop | 3% per rail, block keeps 1% | 0.048% | 0.048% | 0.048% | 0.048% |
| Capacity (`FIGURE mpixel_per_s`) | >= 148.5 Mpixel/s | 165.00 (bench) | 165.00 (bench) | same RTL | same RTL |
| Workload FIFO overflows (`FIGURE fifo_overflows`) | 0 | 0 (bench) | 0 (bench) | same RTL | same RTL |
| Readout latency, uncontended | <= 6 cycles | 5 | 5 (final netlist) | 5 (final netlist) | 5 (final netlist) |
| Four-state simulation (own check) | no control output unknown after reset | pass | pass (synthesized and final netlists) | pass | pass (final netlist) |
| Scan shift | every chain shifts in order | 8 chains, 8,755 registers | 8 chains, 8,757 registers | 8 chains, 8,755 registers | 8 chains, 8,757 registers |
| Cells | about 36,000 | 66,982 at synthesis; 83,367 placed | 65,431 at synthesis; 73,168 standard cells at placement (the utilization check's count, 74,931 in run19) | | |
| ECO revision | at most 2,000 cells added or moved | | | 154 added, 80 moved, 234 of 2,000 (plus 312 antenna diodes and 375 buffers removed) | 299 added, 0 moved, 299 of 2,000 (plus 388 antenna diodes; the 454 old port buffers and repeaters kept) |
| Hand-off views | built and read back for both revisions | within 0.01 ps | not run | within 0.01 ps | not run |
| Release bars (`signoff run --release`) | pass | SIGNOFF PASS, 30 checks | not run | SIGNOFF PASS, 31 checks | not run |
| Layer digests (`make gds-digests`) | committed with a release | 51 layers, 105,374,894 shapes | not written | 51 layers, 105,350,921 shapes | not written |
| CI (`make test`) | about 20 minutes | 17 min 53 s at `e1feaf6` beside an A1 sign-off | 18 min 19 s at `818f10c` (clean clone, empty HOME, beside run22); 17 min 58 s at `108dcb7` (clean clone, empty HOME, nothing beside it); 17 min 17 s at `f56f8e1`, run23's last content commit (clean clone, empty HOME, nothing beside it) | | |

Each known miss stands in `signoff/pending` with its figure. The figures of release 1.2 in this
README come from run20 at `b8c7e91`, those of run22 from flow commit `9467450` and its sign-off at
`9467450`, and those of run23 from its sign-off at `dcaf8c1`. Earlier runs are in `runs/README.rst`.

The block is one flat level, so no flat-timing script across levels is needed.

## Status

Closed: the RTL of every unit at full size with the ten SRAMs (`QUEUE_DEPTH` 7), the unit benches,
the top-level testbench (eleven runs on RTL, with coverage and mutants passing in `signoff`), formal
proofs of the three mutants that the testbench cannot catch (`make formal`), the bank pipeline and
readout message models (`make model`), the constraints of both modes, scan stitching with its shift
simulation, the 45% outline with the ECO pin site held open, port buffers at every pin, the
designed clock tree, routing without overflow and with no detailed-route violation, the spare cells
(`flow/spare_cells.tcl`, 143 clusters placed by one rule), and release 1.2 (stepping A0, run20).

The register port mend (commit `c8c6146`) is laid out in run22 (`runs/run22.rst`), a new base of
both revisions built in an empty folder (started at `c8c6146`; make ran the tree stage and the repeater stage again, with what followed, at the flow fixes up to `9467450`): both revisions gave SIGNOFF PASS (29 and 30 checks), every own check of the base passed, and the ECO revision's own checks passed but its clock-wire check, the listed miss (below). In that `make signoff` the ECO revision's clock-tree check failed on a fault of the check itself, which read no clock-path limit through the ECO SDC's `source` line; after the fix (`68d02f7`), `make eco-checks` in the same folder passed it (figures in the table). The changes:

- The front end decides only at `ctl_clk` edges: a core reset clears no `ctl_clk` flop and reaches
  the front end only as the fall of the done level through its synchronizer, and the control reset
  reaches the deciding flops through two flops (`port_run`) on its assertion and its release, and
  clears at once only the request level, `ctl_ack` and `ctl_rdata`. `ctl_ack` may therefore still
  rise at the first two `ctl_clk` edges after `core_rst_n` falls, for an access performed before
  the reset and with that read's data (interface, section Requests that meet), and the port starts
  again four `ctl_clk` edges after a control reset's release. `make reset-crossings` (in `make
  test` and `make signoff`) checks on the RTL that every `ctl_clk` register that a reset clears at
  once feeds only `ctl_clk` registers that the same reset clears; it finds 157 such paths in the old
  front end (`tests/cases/rdc_control_port_bad.sv`) and none in the new one.
- The clock-tree check reads the tree of every clock port, `core_clk` and `ctl_clk`, in both modes
  at ss, tt and ff. Before, it read only the core clock's. On run22's tree stage it found the
  control clock's root buffer 350 um from its pin with 0.571 ns of slew at its input at ss (limit
  0.22 ns); the tree stage now puts a `clkbuf_16` beside the pin in front of that root. Release
  1.2's control clock tree was never read by the check.
- `make signoff` signs off the base and the ECO revision again, with the own checks of both (the
  four-state simulation and readout latency of each final netlist, the clock-tree check on each
  revision's parasitics and SDC, scan shift, the ECO's clock wires) and `make readout-hold`.

The readout ECO on run22's base is run23 (`dcaf8c1`, `runs/run23.rst`). It gives each readout port
a new buffer beside its new pin and leaves the old port buffers and repeaters in place with their
wires, since the read-data outputs' repeaters run beside the clock trunks along the spine and
removing them had moved 4,047 clock sinks earlier by up to 116 ps. New and moved cells are kept
clear of the clock nets' met1 and via1 shapes, whose held wires no pin access can pass. Both
revisions gave SIGNOFF PASS, and every own check passed but the ECO's clock-wire check, whose
largest change is now 38.3 ps (the listed miss, below).

Stepping A1 (release 1.3, specification change 1 in metal only) is deferred. Its patches, mapping,
make fragments and configurations (`eco/vzoom`, `signoff/trac_a1.toml`, `signoff/trac_eco_a1.toml`,
`signoff/trac_eco_a1_frozen.toml`) and the metal trial (`tests/cases/trial_*.tcl`,
`signoff/trac_trial.toml`) were made for release 1.2's A0 and run at commit `4476e59` (`make
signoff` there is stepping A1's; `runs/a1_mapping.rst`, `runs/trial_a0.rst`). They stay in the tree
outside the build and CI: the Makefile no longer includes `eco/vzoom`, and run22's base, with the
mended register port, has other cell and net names than the A0 that they name. The mapping had not
met sign-off's slew limit (40 pins over 0.75 ns at ss on the global route's estimate of the
sixteenth version).

RTL: frozen at commit `5fbe714` until the register port mend (`c8c6146`), whose reason, a
reset-domain crossing in the register port's front end that the new reset-crossing check finds,
is given in its commit. A later RTL change needs a reason from a report, a review or a failing
test, given in its commit.

Open:
- The ECO revision's own clock-wire check fails (`signoff/pending`, row `eco_clock_wires`). No
  clock net's wires change, but clock sinks' arrivals move by over 1 ps at ss. The ECO keeps the
  old readout repeaters beside the trunks along the spine (run23, `dcaf8c1`), so that the trunks
  keep their coupling; the arrivals that still move come later, by up to 38.3 ps at a spare
  flip-flop (3,953 sinks), from the coupling of the ECO's new readout wires beside clock wires.
  Run22's ECO, which removed those repeaters, moved 4,047 sinks by up to 116 ps; run20's (release
  1.2) 8,601 by up to 44 ps. The check's 1 ps stands. Three attempts missed it in release 1.0: the
  held route of every clock wire (run9), the held clock-wire patches (run14) and, in run17, the
  trunk's long nets kept 1.7 um from other wires on met3 and met4 (`CLOCK_SPACING=trunk`, off by
  default, 44 ps on a routed base). In run23 the ECO's nets at twice the spacing did not converge
  in detailed routing.
- Run22 and run23 are not releases: `make views`, `signoff run --release` and `make gds-digests`
  were not run on them.
- Stepping A1 (release 1.3) is deferred, as above.
- The reset-crossing check judges only the `ctl_clk` domain. Run on `core_clk`, the same rule
  finds 143,524 paths from registers that the core reset clears at once into data registers
  without reset (the pipelines, queues and read data); these are not judged by any check here.
- In a core reset, `ctl_ack` can rise at the third `ctl_clk` edge after the assertion only through
  metastability of the done synchronizer's first flop; the benches are zero-delay and check that it
  does not rise after the second.
- The control clock's tree was first read by the clock-tree check in run22; release 1.2's was
  never read. In run22 its worst pin reads 0.199 ns at ss against the 0.22 ns limit.
- The ECO's readout timing is judged by the stage on placement estimates.
- Sign-off's structure check finds nothing on the spare cells and fails an `[[allow]]` entry that
  matches no finding, so the configuration lists no entry for them.

## Tools

The project needs the installed tools of a sky130 implementation machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3, the
sky130A PDK with its SRAM macros (`$PDK_ROOT`), Murphi via the Debian package rumur (for
`make model` only), and the `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make test` | the continuous-integration set: unit benches, generated-case check, `signoff` function checks, the formal proofs and the reset-crossing check with its failing case, beside the flow through placement, floorplan check and early sign-off |
| `make units` | unit testbenches |
| `make bench` | the top-level testbench through `signoff` |
| `make model` | Murphi models of the bank pipeline and readout messages |
| `make formal` | the formal proofs of the mutants that survive the testbench |
| `make reset-crossings` | on the RTL: every `ctl_clk` register that a reset clears at once feeds only `ctl_clk` registers that the same reset clears (`scripts/check_reset_crossings.py`, `port_run[0]` allowed as the control reset's assertion synchronizer), and the same check must fail on the register port before its mend (`tests/cases/rdc_control_port_bad.sv`) |
| `make final` | the flow to GDS of the base (several hours) |
| `make eco` | the ECO revision on the base's final database |
| `make signoff` | from a clean checkout: the flow to GDS, `signoff` of the base and of the ECO revision side by side, the project's own checks of the base (`make scan-sim own-checks`: reset crossings, four-state simulation and readout latency of the synthesized and final netlists, utilization, clock trees) and of the ECO revision (`make eco-checks`: clock wires against the base, frozen layout, clock trees on its own parasitics and SDC, scan shift, four-state simulation and readout latency of its final netlist), then `make readout-hold`; `SIGNOFF_ARGS=--record` renews both revisions' rows of `runs/signoff.csv` |
| `make signoff-base`, `make signoff-eco` | one revision's `signoff` and own checks |
| `make signoff CLOCK_TREE=builder` | the same with the tree builder's tree for the core clock (run10c, run12c) in place of the designed tree of `flow/clock_tree.tcl`, which is the default (`CLOCK_TREE=designed`, run13, run14) |
| `make signoff CLOCK_SPACING=trunk` | the same with the upper clock tree's long nets kept 1.7 um from other wires on met3 and met4 (run17, not signed off) |
| `python3 scripts/clock_breakdown.py --odb DB [--spef SS.spef] [--power-table T \| --activity A]` | the core clock tree's stages, balancing and power by cell kind (run18's record) |
| `make readout-hold` | the worst hold and setup path from each group of readout inputs at ss and ff, for both revisions on sign-off's parasitics (`build/reports/readout_hold_base.txt`, `readout_hold_eco.txt`) |
| `make gds-digests`, `make gds-digests-check` | a digest of every layer of both revisions' final GDS with the tools' versions (`signoff/digests`, written for release 1.2), and both revisions' final GDS against them |
| `make views` | hand-off views of the base from its final database (`VIEWS_REVISION=trac_eco`, its results and `VIEWS_FUNC_SDC=eco/trac_eco_func.sdc` for the ECO revision) |
| `make metal metal-checks`, `make metal-estimate`, `make signoff-trial metal-timing` | the metal-only ECO flow on the spare cells of a base's final database (`doc/metal_eco.rst`); its trial patches and stepping A1's mapping name release 1.2's A0 and run at commit `4476e59` |

The test command is `make test`.
