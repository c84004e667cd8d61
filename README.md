# Copper-TNR

Copper-TNR is the gyro-aided temporal noise reducer of a smartphone camera
ISP. It filters 10-bit luma in vertical stripes 128 pixels wide at one output
pixel per cycle, blending each pixel with the previous output frame after that
frame has been warped by the gyro orientation, a lens and stabilization mesh
and a residual block search. It is hardened flat on ASAP7 at 1.10 GHz as the
level `tnr`, with about 50,000 standard cells and ten SRAM macros.

![Routed layout of tnr, run clean-1](runs/tnr_route.png)

## Status

The block is **not signed off**. `make signoff` has been run once from a
clean checkout (run clean-1, commit 50a8d69): it rebuilt every stage from
the RTL to GDS in 1 hour 40 minutes, routed with no violation, wrote the
hand-off views and ran one complete `signoff run` in both modes at SS, TT
and FF, 2 hours 12 minutes in all (`runs/clean_rebuild.rst`). Its first verdict was SIGNOFF FAIL only because
the pending row of the routing group no longer covered anything; with that
row removed, the same sign-off run on the same database ends **SIGNOFF
OPEN**: 25 groups pass, and rtl, slack and electrical are open.
The own checks pass on its final database. The figures below are those of
run clean-1 (`runs/signoff.csv`). Since commit 50a8d69 the flow has changed
only in the change stage, which is off by default, in report names and in
`make signoff` running the own checks whatever the verdict, so the same
stages run today.

Three groups stay open in `signoff/pending`: hold misses of 3 to 14.5 ps
at 1 to 20 endpoints at FF and TT, slew on nets that the case analysis holds
constant and on scan enable pins at FF, and the comparison with the RTL,
where synthesis merges registers that only ever hold equal values once
written. An engineering change stage on the routed database, which repairs
both modes, is in the flow behind `make ECO=1`. Routing its touched nets
alone stopped twice on a pin without an access point, so it routes the
block whole again; run clean-2 took the routed database of run clean-1
through it to sign-off (commit af4f42f, 0 router violations): hold improved
to -1.5 ps in func and -6.7 ps at 15 endpoints in shift at FF, but the new
route left 63 scan enable pins over the slew limit at SS and 110 at FF (up
to 0.36 ns), so neither group closes and the stage stays off by default. A trial synthesis that keeps every register cuts the
RTL comparison's misses from 465 registers, 4 outputs and 37 macro inputs to
26 registers; it has not been routed.

The RTL is frozen at commit acd3d4a, and the outline is derived from its
scan netlist (section 11.1 of the specification), now with a 2.16 um gap
between the rows of each macro column: die 197.262 x 131.490 um. Later RTL
changes need a reason from a report, a review or a failing test. The bench
changes since then touch only the testbench. The block is one level with no
hardened partition, so flat timing across a hierarchy does not apply.

| Target | Limit | Measured (run clean-1) | State |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, 27 ps uncertainty | +27.2 ps worst slack (func SS) | met |
| Hold at SS, TT and FF | 8 ps uncertainty | func FF -3.0 ps at 1 endpoint; shift TT -6.8 ps at 2, shift FF -14.5 ps at 20 (a pclk-to-clk synchronizer input); SS met in both modes | open |
| APB clock | 5.0 ns, 150 ps uncertainty | met in both modes | met |
| Port budgets | 360 / 500 / 450 / 2,250 ps | met | met |
| Modes | `func` and `shift` | both run by the command; hold open in both | open |
| Clock tree | registers within 30 ps of the mean; 350 ps insertion (clock plan) | 23.8 ps; latest register 413.3 ps, mean 389.5 ps | spread met, insertion missed |
| Full scan | 12 chains within one flop | 12 chains of 958 and 959 flops, shift simulation passes on the final netlist | met |
| Standard cells | about 50,000 (ceiling 100,000) | 51,691 synthesized, 54,311 placed with tree and repair | met |
| Utilization | 54% of the free area | 54.0% planned from the frozen scan netlist (54.8% from today's), 51.0% placed | met |
| Throughput | at most 6,000 fill cycles a stripe | 1,747 | met |
| Latency coordinate to pixel | at most 8 cycles | 7 | met |
| Power | none | 23.3 mW at TT on the workload | recorded |
| Static IR drop | at most 3% a rail | 0.72% (5.0 mV) at TT, fed over the M9 pins | met |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 6.5%, RVT 64.1%, 204.3 uW leakage at TT | met |
| Bench | every run passes | every run on the RTL | met |
| Gate-level bench | every run passes | 20 of 20 on the synthesized and final netlists | met |
| Coverage | 90% of lines and branches | 98.9% and 98.4% | met |
| Mutants | 85% overall, 70% in control | 96.7% and 100% | met |
| Equivalence | final netlist to synthesis | proved | met |
| RTL comparison | final netlist to RTL | 465 registers, 4 outputs and 37 macro inputs differ from arbitrary start states | open |
| Routing | no violation | 0 router violations, 308.5 mm of wire | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | 15 pins over the slew limit at SS, 85 at FF (worst 0.57 ns); every port buffered | open |
| DRC, LVS, antennas, grid | clean | DRC 0, LVS and grid pass; the kit has no antenna rules | met |

## Layout of the repository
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
| `signoff/` | sign-off configuration, locked limits, open items |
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
| `make bench` | the testbench on the RTL with Verilator |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, fill, GDS and SPEF; with `ECO=1`, the engineering change on the routed database before fill |
| `make handoff` | abstract LEF and one Liberty model a corner from the final database |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks |
| `make checks` | the own checks: four-state reset simulation, Vt mix, scan shift, floorplan rules |

`build/` is a scratch folder; make it a link to a cache folder to keep long
runs.
