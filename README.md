# Copper-TNR

Copper-TNR is the gyro-aided temporal noise reducer of a smartphone camera
ISP. It filters 10-bit luma in vertical stripes 128 pixels wide at one output
pixel per cycle, blending each pixel with the previous output frame after that
frame has been warped by the gyro orientation, a lens and stabilization mesh
and a residual block search. It is hardened flat on ASAP7 at 1.10 GHz as the
level `tnr`, with about 50,000 standard cells and ten SRAM macros.

![Routed layout of tnr, run clean-1](runs/tnr_route.png)

## Status

The block is **not signed off**. The figures below come from three runs,
each named in the table. Run clean-1 (commit 50a8d69) is the last complete
`make signoff` from a clean checkout, and its sign-off ended SIGNOFF OPEN
with rtl, slack and electrical open (`runs/clean_rebuild.rst`). Run
function-2 (commit e465d38) is the function group on today's RTL and bench
(`runs/function.rst`). Run clean-3 is `make signoff` from a clean checkout
of commit f996773, which carries every change below; it is still running,
and the table gives its figures only up to the stages that it has reached.

Since run clean-1 the RTL holds each stored value once and synthesis keeps
every register, so that the netlist compares register by register with the
RTL (the rtl group passed on the synthesized netlist). The outline is sized
so that the routed cells fill 54% of the free area, from the growth that
run clean-1 measured: die 194.022 x 129.330 um, 25,093 um2. The power grid
has M8 copies of every rail and 0.8 um M9 straps, because the chip feeds
each net only at points 50 um apart, which sign-off now uses. scan_en and
test_mode get buffer trees at placement, the clock cells are SLVT, and the
change stage on the routed database repairs slew and hold in both modes on
the block's own extraction and is on by default. The bench runs the
product's frame size (2,160 rows, 30 stripes). The reviews of the first
full pass and of the new outline and grid are in the design review.

Open in `signoff/pending`: the spread of the register arrivals about their
mean (34.4 ps at the tree stage of run clean-3 against 30 ps). Every sign-off
group stays to be judged on run clean-3. The block is one level with no
hardened partition, so flat timing across a hierarchy does not apply.

The RTL is frozen at commit e465d38. Later RTL changes need a reason from a
report, a review or a failing test.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, 27 ps uncertainty | +27.2 ps worst slack | clean-1 | to be judged on clean-3 |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | func FF -3.0 ps at 1 endpoint, shift FF -14.5 ps at 20 | clean-1 | open |
| APB clock | 5.0 ns, 150 ps uncertainty | met in both modes | clean-1 | to be judged on clean-3 |
| Port budgets | 360 / 500 / 450 / 2,250 ps | met | clean-1 | to be judged on clean-3 |
| Clock tree, insertion | 360 ps, derived from the tree (specification 12.1) | latest register 359.4 ps, mean 328.8 ps, at the tree stage | clean-3 | met at the tree stage |
| Clock tree, spread | registers within 30 ps of the mean | 34.4 ps at the tree stage | clean-3 | open |
| Full scan | 12 chains within one flop | 12 chains of 963 flops at placement | clean-3 | met at placement |
| Standard cells | about 50,000 (ceiling 100,000) | 52,185 synthesized, 53,822 after global route | clean-3 | met |
| Die area | at most 25,300 um2 | 25,093 um2 | clean-3 | met |
| Utilization | 54% of the free area within one point, routed | 53.6% after global route | clean-3 | to be judged on the final database |
| Throughput | at most 6,000 fill cycles a stripe | 1,747 on a 2,160-row stripe after `CTRL.ENABLE`, 1,702 mid-frame | function-2 | met |
| Latency coordinate to pixel | at most 8 cycles | 7 on every pixel, by a bench assertion | function-2 | met |
| Power | none | 23.3 mW at TT on the earlier, shorter window (estimate: fakeram power) | clean-1 | not measured on the full-height window |
| Static IR drop | at most 3% a rail, fed at points 50 um apart | 2.20% VDD, 1.89% VSS with this grid on run clean-1's routed block (estimate: fakeram power) | clean-1 | to be judged on clean-3 |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 6.5%, RVT 64.1%, 204.3 uW leakage at TT | clean-1 | to be judged on clean-3 |
| Bench | every run passes | 11 of 11 on the RTL | function-2 | met |
| Gate-level bench | every run passes | 20 of 20 with the earlier ten runs | clean-1 | not run with `wide` and the full-height `workload` |
| Coverage | 90% of lines and branches | 98.9% and 98.4% | function-2 | met |
| Mutants | 85% overall, 70% in control | 96.7% and 95%; survivors: the search's active flag, the APB request hold outside idle | function-2 | met |
| RTL comparison | final netlist to RTL | 7 of 7 items pass on the synthesized netlist | synthesis of e465d38 | to be judged on clean-3 |
| Routing | no violation | 0 router violations | clean-1 | to be judged on clean-3 |
| Slew, capacitance | Liberty and SDC limits | 15 pins over the slew limit at SS, 85 at FF | clean-1 | open |
| DRC, LVS, grid | clean | DRC 0, LVS and grid pass | clean-1 | to be judged on clean-3 |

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
