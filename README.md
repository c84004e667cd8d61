# Copper-TNR

Copper-TNR is the gyro-aided temporal noise reducer of a smartphone camera
ISP. It filters 10-bit luma in vertical stripes 128 pixels wide at one output
pixel per cycle, blending each pixel with the previous output frame after that
frame has been warped by the gyro orientation, a lens and stabilization mesh
and a residual block search. It is hardened flat on ASAP7 at 1.10 GHz as the
level `tnr`, with about 50,000 standard cells and ten SRAM macros.

![Routed layout of tnr, run clean-4](runs/tnr_route.png)

## Status

The block is **not signed off**. `make signoff` from a clean checkout of
commit 7a668cd (run clean-4) rebuilt every stage from the RTL to GDS with
the change stage on, routed clean twice, wrote the hand-off views and ran
the sign-off command and the own checks, 3 hours 44 minutes in all
(`runs/closure_clean4.rst`). Its verdict is **SIGNOFF FAIL**: 29 groups
pass, slack is open on its pending row, and drc failed only because the
pending list still held the row of run clean-3 for markers that no longer
occur. The layout passes the deck, every planted fault is caught, and the
own checks pass on the final database. The figures below are those of run
clean-4 (`runs/signoff.csv`) unless the table names another run.

Open in `signoff/pending`:

- slack: hold misses by 6.4 ps at 11 endpoints in shift at FF, all reads
  of the core's response word into `apb_prdata`. The change stage saw them
  met (+6.6 ps); the route of the whole block after it made the 17 delay
  buffers in front of the `pclk` tree 12.9 ps slower at FF. Since commit
  79e8856 the change stage repairs the paths between `clk` and `pclk`
  against 23 ps of hold uncertainty. Run eco-4 took that change stage and
  the route after it on the build of run clean-4: hold in shift at FF came
  out +4.3 ps and every slack item passed (`runs/eco_cross_hold.rst`).
  No clean run has carried it yet.

Weakness found in run clean-4: the worst slew, 0.3197 ns at FF against
0.32, is at the far end of an 87-pin leaf net of the `scan_en` buffer tree.
The change stage read 0.253 ns there; the route after it added 26%, more
than the change's 10% margin, and in run eco-4, routed again with the same
margin, 7 scan enable pins ended at up to 0.3228 ns. Since commit 4f18b29
the change stage repairs with a 30% margin (98 buffers on the routed
database of run clean-4); no run has carried that through the route yet.

Closed since run clean-3: the DRC markers at the SRAM pin copies (the
copies run past the pins), the hold miss from the change stage's missing
clock wires (it keeps them), and the clock spread: the gate feeds now
exchange places on full tap nets, and the register arrivals lie within
21.4 ps of their mean at the tree stage against 30 ps (run cts-exchange,
run clean-4).

Since run clean-1 the RTL holds each stored value once and synthesis keeps
every register, so the RTL comparison passes. The outline is sized so that
the routed cells fill 54% of the free area (53.5% measured). The power grid
has M8 copies of every rail and 0.8 um M9 straps, so the drop stays under
3% with the chip feeding each net at points 50 um apart. scan_en and
test_mode get buffer trees at placement. The clock cells are SLVT, and the
change stage repairs both modes on the block's own extraction. The reviews
of the first full pass and of the new outline and grid are in the design
review. The block is one level with no hardened partition, so flat timing
across a hierarchy does not apply.

The RTL is frozen at commit e465d38; the testbench has changed since, the
RTL has not. Later RTL changes need a reason from a report, a review or a
failing test.

Release 1.0 is not made yet: it needs a clean run that signs off, the
hand-off views of that run committed in `views/`, and a second clean run
with `--release` that rebuilds them equal.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, 27 ps uncertainty | +18.5 ps worst slack (func SS) | clean-4 | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | func FF +5.6 ps, shift TT +7.9 ps; shift FF -6.4 ps at 11 endpoints | clean-4 | open |
| APB clock | 5.0 ns, 150 ps uncertainty | met in both modes | clean-4 | met |
| Port budgets and port skew | 360 / 500 / 450 / 2,250 ps | met; port register skew 19.3 ps at SS (at most 45.5) | clean-4 | met |
| Clock tree, insertion | 360 ps, derived from the tree (specification 12.1) | latest register 346.8 ps, mean 325.5 ps at the tree stage; 294 ps mean at sign-off | clean-4 | met |
| Clock tree, spread | registers within 30 ps of the mean | 21.4 ps at the tree stage | clean-4 | met |
| Full scan | 12 chains within one flop | 12 chains of 963 flops, shift simulation passes on the final netlist | clean-4 | met |
| Standard cells | about 50,000 (ceiling 100,000) | 52,185 synthesized, 53,736 routed | clean-4 | met |
| Die area | at most 25,300 um2 | 25,093 um2 (194.022 x 129.330 um) | clean-4 | met |
| Utilization | 54% of the free area within one point, routed | 53.5% (54.2% with taps) | clean-4 | met |
| Throughput | at most 6,000 fill cycles a stripe | 1,747 on a 2,160-row stripe after `CTRL.ENABLE`, 1,702 mid-frame | clean-4, function-2 | met |
| Latency coordinate to pixel | at most 8 cycles | 7 on every pixel, by a bench assertion | function-2 | met |
| Power | none | 27.7 mW at TT over a steady full-height window (estimate: fakeram power) | clean-4 | recorded |
| Static IR drop | at most 3% a rail, fed at points 50 um apart | VDD 2.51% (17.6 mV), VSS 1.90% (estimate: fakeram power) | clean-4 | met |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 9.9%, RVT 63.6%; 440.3 uW leakage at TT, 82% of it in SLVT | clean-4 | met |
| Bench | every run passes | 11 of 11 on the RTL | clean-4 | met |
| Gate-level bench | every run passes | every run on the synthesized and final netlists (22 of 22 items) | clean-4 | met |
| Coverage | 90% of lines and branches | 99.0% and 98.5% | clean-4 | met |
| Mutants | 85% overall, 70% in control | 96.7% and 95%; survivors: the search's active flag, the APB request hold outside idle | clean-4 | met |
| Equivalence | final netlist to synthesis | proved | clean-4 | met |
| RTL comparison | final netlist to RTL | 7 of 7 items pass | clean-4 | met |
| Routing | no violation | 0 router violations, 312.9 mm of wire | clean-4 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | 0 pins over at SS, TT and FF in both modes (worst 0.3197 ns at FF, limit 0.32); every port buffered | clean-4 | met |
| DRC, LVS, grid | clean | no DRC marker (the group failed only on a stale pending row); LVS and grid pass | clean-4 | met |
| Planted faults | every fault caught | 11 of 11 caught | clean-4 | met |

Figures that rest on the fakeram abstracts (typical-only timing and no
layout) are estimates: the SRAM paths in every timing figure, the power and
the drop.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file, top `tnr` |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact Python reference model and its self-test |
| `tb/` | self-checking testbench and the benches of the own checks |
| `tests/` | case generator, generated cases, bench runner |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make rules |
| `scripts/` | own checks and report scripts |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `faults/` | deliberate test bugs that the sign-off plants in copies of the project |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
Nothing else is installed; `.ci/run` installs `make` and `bc` where missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-test, cases, bench, coverage and mutants, flow through placement, early sign-off, floorplan check and its negative test |
| `make bench` | the testbench on the RTL with Verilator, with the latency assertion; `tests/run_bench.sh --radius 2` (or 3) runs it at other search radii |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, the engineering change on the routed database (off with `ECO=0`), fill, GDS and SPEF |
| `make handoff` | abstract LEF, self-contained SDC and Liberty model of each mode at SS, TT and FF, and the Vt report, from the final database |
| `make handoff-views` | copies the LEF, SDC, Liberty models and Vt report into `views/`, which the sign-off compares with each fresh build |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks |
| `make checks` | the own checks: four-state reset simulation, Vt mix, scan shift, floorplan rules on the final database |
| `make checks-negative` | each own check on a bad input, which it must fail |

`build/` is a scratch folder; make it a link to a cache folder to keep long
runs.
