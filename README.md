# Copper-TNR

Copper-TNR is the gyro-aided temporal noise reducer of a smartphone camera
ISP. It filters 10-bit luma in vertical stripes 128 pixels wide at one output
pixel per cycle, blending each pixel with the previous output frame after that
frame has been warped by the gyro orientation, a lens and stabilization mesh
and a residual block search. It is hardened flat on ASAP7 at 1.10 GHz as the
level `tnr`, with about 50,000 standard cells and ten SRAM macros.

![Routed layout of tnr, run release-1](runs/tnr_route.png)

## Status

**Release 1.0 is commit 7d4e1d8 and remains the current release** (release
notes: `doc/release.rst`). `make signoff JOBS=8 SIGNOFF_FLAGS=--release`
from a clean checkout of that commit (run release-1) ended **SIGNOFF PASS**
with 31 groups passed and `signoff/pending` empty, and the own checks
passed (`runs/release_1.rst`). The table at the end of this section gives
its figures; the leakage figures that it first published were twice the
true ones, and the release notes carry the erratum (section 7).

### Release 1.1: recorded run signed off on main, release run to come

Main carries the work of release 1.1: lower power with the macros and
every locked limit unchanged, the outline derived again at its own RTL
freeze, and two port fixes of the RTL, which change the function only in
the first cycle of a reset and at a frame start that meets a time write. Run outline-3
(`runs/outline_11_run3.rst`, layout picture `runs/tnr_outline3.png`)
built every stage from an empty build folder with the RTL and flow of
commit f9f9a50, and `make signoff JOBS=8 SIGNOFF_FLAGS=--record` at commit
647fe91 ended **SIGNOFF PASS** with 30 groups passed, rebuilt and lock
included. The record is `runs/signoff.csv`, and the own checks passed,
the utilization included. The views in `views/` are run outline-3's;
release 1.0's stay at commit 7d4e1d8.

The first release run, release-11 (`runs/release_11.rst`), ran `make
signoff JOBS=8 SIGNOFF_FLAGS=--release` on a clean clone of commit e505ec8
with an empty build folder. It rebuilt every stage with the same stage
reports as run outline-3, and 96 of the sign-off's 97 figures are equal
(the other is a simulation's run time); its layout picture is equal byte
for byte to `runs/tnr_outline3.png`. It ended **SIGNOFF FAIL** on the
`rebuilt` group alone: the two SS SDC views listed the derates of the two
SRAM masters in the other order, which `write_sdc` takes from a hash
table. Commit 0e8a085 writes them sorted and commits the two views in that
order; on the release run's build, `rebuilt` then passes 15 of 15. A new
release run of a commit that holds the fix is still to come, so release
1.1 is not named. The release notes (`doc/release.rst`) set release 1.1
beside release 1.0, with the figures of runs outline-3 and release-11.

The release 1.1 targets stand as goals in `signoff/tnr.toml`. Every one
is met in runs outline-3 and release-11, as the following table gives.

| Figure | Release 1.0 (run power-base, release-1) | Release 1.1 target | Runs outline-3 and release-11 | State |
|---|---|---|---|---|
| Total power `power_mw` | 27.72 mW | at most 26.3 mW | 22.40 mW | met |
| Clock network `clock_power_mw` | 8.10 mW | at most 6.8 mW | 5.19 mW | met |
| Leakage `leakage_power_mw` | 0.181 mW | at most 0.075 mW | 0.043 mW | met |
| Vt mix | SLVT 9.9%, RVT 63.7% | SLVT at most 28%, RVT at least 35% | SLVT 4.8%, RVT 87.8% | met |
| Hold at FF, both modes | +3.8 ps | at least +6 ps | +9.1 ps | met |
| Setup at SS | +19.0 ps | at least 0 at 909 ps with 27 ps of uncertainty | +13.5 ps | met |
| Clock-pin slew at TT | 60 ps limit | 60 ps | 55.3 ps | met |
| Slew at FF | 0.32 ns | 0.32 ns | 0.2729 ns | met |
| Static drop, VDD / VSS | 2.52% / 1.90% | at most 3% a rail | 1.82% / 1.94% | met |
| Utilization | 53.8% | 54% of the free area within one point | 53.8% routed (54.6% with taps) | met |
| Die area | 25,093 um2 | the derived die, project goal at most 24,470 um2 | 24,155 um2 (190.350 x 126.900 um) | met |

What release 1.1 changes:
- Clock gates: the RTL gates every register group through `tnr_clock_gate`
  (273 gates over 10,739 of 11,507 flops), and synthesis infers none. The
  clock tree is LVT, with leaves sized to their loads.
- Closure: the change stage repairs hold to 10 ps and times the nets that
  its repair made on their global routes; a Vt stage on the routed
  database first moves cells down a class for setup and clock-pin slew,
  then moves logic cells and flops up a class where their paths allow
  (specification, sections 12.1 and 12.3).
- Outline: derived at the RTL freeze (commit 43dce17) with the growth of
  run power-4 (1.066), 3.7% smaller than release 1.0's. The pair cluster
  is placed from the feed lattice, so that its channel rows hold one feed
  line of each net (specification 11.2, design review Q1 to Q3; runs
  outline-1 and outline-2 in `runs/outline_11_place.rst`). The feed points
  in `signoff/tnr_power_sources.toml` equal those that the final database
  gives. The scan netlist after the port fixes is 7,737.8 um2 against the
  7,724.1 um2 that sized the outline.
- Port fixes (commit f9f9a50): `pix_in_tready`, `gyro_ready`,
  `pix_out_tvalid`, `mv_valid` and `apb_pready` are gated with the
  synchronized reset, and `apb_pslverr` and `apb_prdata` with `apb_pready`,
  so that no transfer takes place in the first cycle of a reset. Stripe 0
  no longer starts in the cycle in which `FRAME_TIME`, `LINE_TIME` or
  `HEIGHT` changes, when the gyro table's coverage still answers for the
  old times.
- Testbench: the outputs are judged from the first cycle of the documented
  reset, and a twelfth run, `race`, steps resets across an APB answer and
  across four offered transfers, and time writes across frame starts. On
  the RTL before the port fixes `core_reset`, `short_reset`, `apb_reset`
  and `race` fail.
- Lockstep: `make lockstep` runs the release 1.0 RTL beside the current RTL
  under the current bench and compares every output in every cycle. A
  difference is allowed only in the first cycle of a reset, where the
  current output is low (14 in the twelve runs), and `race` is compared up
  to its first frame start against a time write.
- `scripts/clock_power.tcl` splits sign-off's power by clock part, cell
  type and Vt class (`runs/power_baseline.rst`); the Vt report counts each
  cell's leakage once (`make vt-selftest`).

Weaknesses of release 1.1 so far:
- The route after the change stage costs setup (-15.9 ps in run
  outline-3, -24.0 ps in power-4), which the Vt stage wins back by moving
  cells down a class on the final wires (22 in outline-3), so the figure
  depends on cells that can still move down.
- The change stage judges its new nets on global-route estimates, which
  read hold far from the extraction, so only slew and load are judged on
  them, with a 30% margin taken from run clean-4.
- The change stage's incremental global route writes its congestion report
  under an unprintable file name in the working folder, so that report is
  lost. Run outline-3's `shift` session named four GCells on two clock
  nets with a usage of 200; the route after it was clean, and this was not
  followed further.
- In run outline-3 the stages from synthesis to global route ran a second
  time after a bench-list edit, gave the same figures, and the later
  databases were marked current by date (`runs/outline_11_run3.rst`,
  section 1). Run release-11 then built every stage once from a clean
  checkout, with the same stage reports and sign-off figures.
- Three mutants survive the bench. `busy` stuck at 1 in the `row_du1`
  gate enable of `u_coord.u_setup` is proved equivalent after reset by
  `make prove-setup-idle` (k-induction in SymbiYosys with Yices, depth
  100, on the RTL with a latch model of the kit's clock gate, not covering
  the cycle before the first reset edge or states loaded through the scan
  chains); sign-off still counts it. The other two, `u_search.active` and
  the APB request hold outside idle, are release 1.0's. A dropped reset
  term in a gate enable is caught by `make check-gate-enables`, and a
  widened enable by `make check-gate-duty`.
- The reference DMA latency that keeps one pixel a cycle is bounded at 342
  cycles less the block's own stalls in a row (Integration Notes, section
  4); the bound itself was not shown at the ports, and the workload holds
  the rate at 335 cycles but not at 336.
- The gate feeds, one `BUFx4f` for each of 272 gates, are the largest part
  of the clock network (1.35 mW).
- The bench is valid under Verilator 5.046 only, which CI uses.
  Under Verilator 5.032 the fill figure reads 1,758 for both
  release 1.0 and 1.1 RTL (two bench processes woken by one `pclk` edge run
  in another order, which moves the start of the count by 11 cycles), and
  five runs of the current RTL fail, because the bench's APB driver
  assigns with `<=` inside an initial process, which Verilator executes as
  blocking (its INITIALDLY warning), so `apb_psel` changes at the `pclk`
  edge itself and the gate of `u_regs.u_apb` never sees its enable in the
  low phase. A real APB master drives after clock-to-output delay, so the
  design is not affected. `tests/run_bench.sh` and `tests/lockstep.sh`
  stop unless Verilator is 5.046; sign-off builds its own bench with the
  Verilator on the path.

### Release 1.0

Closed in run clean-5: hold in shift at FF (the change stage repairs the
paths between `clk` and `pclk` against 23 ps of hold uncertainty, commit
79e8856; the reads of the response word into `apb_prdata` went from -6.4
to +7.9 ps), and the slew margin (the change stage repairs slew with a
30% margin, commit 4f18b29; the worst pin went from 0.3197 to 0.2872 ns
at FF against 0.32).

Weaknesses: hold at FF has 3.8 ps to spare (at `scan_in[1]`) and 5.2 ps
at an SRAM write data pin whose view is typical only; a chip that times
the block flat can read a few picoseconds less. The 30% slew margin and
the 23 ps uncertainty between the clocks cover the drift that run clean-4
measured in the route after the change stage, not a larger one. The
other limits of the release (the fakeram abstracts, the design rule deck
on 52 of 260 windows, 18 compare points of the RTL comparison on random
simulation, the proofs with `scan_en` and `test_mode` at 0, no antenna
rules in the kit, two surviving mutants, inferred clock gates in place of
wrapped ones, and 53,922 cells against the planned 50,000) are listed in
the release notes, section 6.2.

Since run clean-1 the RTL holds each stored value once and synthesis keeps
every register, so the RTL comparison passes. The outline is sized so that
the routed cells fill 54% of the free area (53.8% measured). The power grid
has M8 copies of every rail and 0.8 um M9 straps, so the drop stays under
3% with the chip feeding each net at points 50 um apart. scan_en and
test_mode get buffer trees at placement. The clock cells are SLVT, and the
change stage repairs both modes on the block's own extraction. The reviews
of the first full pass and of the new outline and grid are in the design
review. The block is one level with no hardened partition, so flat timing
across a hierarchy does not apply.

The RTL of release 1.0 is that of commit e465d38. Release 1.1 changes it
for the clock gates behind the wrapper (design review F13 and P1 to P6,
and the breakdown of run power-base) and for the port fixes of commit
f9f9a50. The cases of release 1.0 are unchanged, and the testbench gained
the reset checks and the run `race`. The figures of release 1.0 (run
release-1, commit 7d4e1d8) are given in the following table.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 909 ps, 27 ps uncertainty | +19.0 ps worst slack (func SS) | release-1 | met |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +3.8 ps worst (FF, both modes), +6.3 ps at TT, +7.4 ps at SS; paths between the clocks +7.9 ps at FF | release-1 | met |
| APB clock | 5.0 ns, 150 ps uncertainty | met in both modes | release-1 | met |
| Port budgets and port skew | 360 / 500 / 450 / 2,250 ps | met; port register skew 19.8 ps at SS (at most 45.5) | release-1 | met |
| Clock tree, insertion | 360 ps, derived from the tree (specification 12.1) | latest register 346.8 ps, mean 325.5 ps at the tree stage; mean arrival at sign-off (SS) 270 ps for clk, 294 ps for pclk | release-1 | met |
| Clock tree, spread | registers within 30 ps of the mean | 21.4 ps at the tree stage | release-1 | met |
| Full scan | 12 chains within one flop | 12 chains of 963 flops, shift simulation passes on the final netlist | release-1 | met |
| Standard cells | about 50,000 (ceiling 100,000) | 52,185 synthesized, 53,922 routed | release-1 | met |
| Die area | at most 25,300 um2 | 25,093 um2 (194.022 x 129.330 um) | release-1 | met |
| Utilization | 54% of the free area within one point, routed | 53.8% (54.5% with taps) | release-1 | met |
| Throughput | at most 6,000 fill cycles a stripe | 1,747 on a 2,160-row stripe after `CTRL.ENABLE`, 1,702 mid-frame | release-1, function-2 | met |
| Latency coordinate to pixel | at most 8 cycles | 7 on every pixel, by a bench assertion | function-2 | met |
| Power | none | 27.7 mW at TT over a steady full-height window (estimate: fakeram power) | release-1 | recorded |
| Static IR drop | at most 3% a rail, fed at points 50 um apart | VDD 2.52% (17.7 mV), VSS 1.90% (estimate: fakeram power) | release-1 | met |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 9.9%, RVT 63.7%; leakage at TT 220.3 uW with each cell counted once, 82% of it in SLVT, and 0.181 mW in the sign-off's power analysis (erratum: `views/tnr_vt.txt` of release 1.0 counts each cell twice, release notes, section 7) | release-1 | met |
| Bench | every run passes | 11 of 11 on the RTL | release-1 | met |
| Gate-level bench | every run passes | every run on the synthesized and final netlists (22 of 22 items) | release-1 | met |
| Coverage | 90% of lines and branches | 99.0% and 98.5% | release-1 | met |
| Mutants | 85% overall, 70% in control | 96.7% and 95%; survivors: the search's active flag, the APB request hold outside idle | release-1 | met |
| Equivalence | final netlist to synthesis | proved | release-1 | met |
| RTL comparison | final netlist to RTL | 7 of 7 items pass | release-1 | met |
| Routing | no violation | 0 router violations, 313.3 mm of wire | release-1 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | 0 pins over at SS, TT and FF in both modes (worst 0.2872 ns at FF, limit 0.32); every port buffered | release-1 | met |
| DRC, LVS, grid | clean | no DRC marker; LVS and grid pass | release-1 | met |
| Planted faults | every fault caught | 11 of 11 caught | release-1 | met |
| Hand-off views | committed views equal the built ones | 15 of 15 `[[rebuilt]]` items (LEF, 6 SDC, 6 Liberty, Vt report, feed points) | release-1 | met |

Figures that rest on the fakeram abstracts (typical-only timing and no
layout) are estimates: the SRAM paths in every timing figure, the power and
the drop.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review, integration notes, release notes (reStructuredText) |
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
| `views/` | hand-off views of the last signed-off run: abstract LEF, SDC and Liberty model of each mode and corner, Vt report (generated by `make handoff`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also uses Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3, SymbiYosys (`sby`) with Yices, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The bench scripts stop unless
Verilator is 5.046.
Nothing else is installed; `.ci/run` installs `make` and `bc` where missing.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: model self-test, cases, Vt report self-test, bench, coverage and mutants, lockstep comparison with release 1.0 and its negative case, flow through placement, early sign-off, floorplan check, the gate checks and the set-up idle proof, each with its negative case |
| `make lockstep` | the release 1.0 RTL beside the current RTL under the bench, every output compared in every cycle, with differences allowed only where the current output is low in the first cycle of a reset (`lockstep-negative`: a changed register must be caught) |
| `make clock-gates` | the gates of the synthesized netlist with their flops and enable duties over the power window |
| `make check-gate-enables` | no gate of the synthesized netlist is enabled from the flops that it clocks, and every gate that serves reset flops opens in reset (`-negative`: three bad netlists must fail) |
| `make check-gate-duty` | the enabled cycles of every gate over the power window against `tests/gate_duty_reference.txt` (`-negative`: a widened enable must fail) |
| `make prove-setup-idle` | k-induction proof that the row set-up idles only at step 0 or 46, so the `busy` term of the `row_du1` gate enable is redundant (`-negative`: a set-up that ends at step 17 must be refuted) |
| `make bench` | the testbench on the RTL with Verilator, with the latency assertion; `tests/run_bench.sh --radius 2` (or 3) runs it at other search radii |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, the engineering change on the routed database (off with `ECO=0`), Vt recovery (off with `VT=0`), fill, GDS and SPEF |
| `make handoff` | abstract LEF, self-contained SDC and Liberty model of each mode at SS, TT and FF, and the Vt report, from the final database |
| `make handoff-views` | copies the LEF, SDC, Liberty models and Vt report into `views/`, which the sign-off compares with each fresh build |
| `make pin-table` | writes `doc/pins.rst`, the pixel and record pins of the committed abstract beside release 1.0's, for the integration notes |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks |
| `make checks` | the own checks: four-state reset simulation, Vt mix, scan shift, floorplan rules on the final database |
| `make checks-negative` | each own check on a bad input, which it must fail |

`build/` is a scratch folder; make it a link to a cache folder to keep long
runs.
