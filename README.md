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
true ones, and the release notes carry the erratum (section 5).

### Release 1.1, power recovery: in progress on main

Main now carries the work of release 1.1, which lowers the power without
changing the function, the macros or any locked limit, and derives the
outline again at its own RTL freeze. Its run power-4 ended SIGNOFF PASS on
release 1.0's outline with the utilization open, so no release 1.1 is
named yet. Landed so far:

- The Vt report counts each cell's leakage once (`make vt-selftest` fails
  the old rule on a fixture).
- The RTL gates every register group through `tnr_clock_gate` (273 gates
  over 10,739 of 11,507 flops, run gates-1), and synthesis infers none.
  A lockstep simulation of the release 1.0 RTL beside the current RTL
  compares every output in every cycle of the eleven locked runs and
  passes (`make lockstep`, in CI, with its negative case).
- The clock tree is LVT, with leaves sized to their loads and small gates
  driving their own flops; the change stage repairs hold to 10 ps and
  times the nets that its repair made on their global routes; a Vt
  stage on the routed database first repairs setup and clock-pin slew by
  moving cells down a class, then moves logic cells and flops up a class
  where their paths allow. The specification's clock plan (section 12.1) and section
  12.3 give the derivations.
- `scripts/clock_power.tcl` splits sign-off's power by clock part, cell
  type and Vt class (`runs/power_baseline.rst`).

The release 1.1 targets stand as goals in `signoff/tnr.toml`. Their state
is given in the following table; `runs/power_gates_tree.rst` and the run
records hold the figures.

| Figure | Release 1.0 (run power-base) | Release 1.1 target | Run power-4 | State |
|---|---|---|---|---|
| Total power `power_mw` | 27.72 mW | at most 26.3 mW | 22.50 mW | met |
| Clock network `clock_power_mw` | 8.10 mW | at most 6.8 mW | 5.21 mW | met |
| Leakage `leakage_power_mw` | 0.181 mW | at most 0.075 mW | 0.041 mW | met |
| Vt mix | SLVT 9.9%, RVT 63.7% | SLVT at most 28%, RVT at least 35% | SLVT 4.2%, RVT 88.6% | met |
| Hold at FF, both modes | +3.8 ps (release-1) | at least +6 ps | +9.3 ps | met |
| Setup at SS | +19.0 ps (release-1) | at least 0 at 909 ps with 27 ps of uncertainty | +10.5 ps | met |
| Clock-pin slew at TT | 60 ps limit | 60 ps | 58.6 ps | met |
| Slew at FF | 0.32 ns | 0.32 ns | 0.2611 ns (0.3728 ns on one net in power-3) | met |
| Static drop, VDD / VSS | 2.52% / 1.90% (release-1) | at most 3% per rail | 2.56% / 1.74% | met; 1.84% / 1.98% on the new outline's routed block (run outline-2) |
| Utilization | 53.8% (release-1) | 54% within one point | 51.0% routed, on release 1.0's outline | open: release 1.1's outline is derived again (planned 54.0%, below); its recorded run is still to come |
| Die area | 25,093 um2 | the derived die, project goal at most 24,470 um2 | 25,093 um2 | open: 24,155 um2 in runs outline-1 and outline-2; its recorded run is still to come |

Run power-4 (`runs/power_run4.rst`, layout picture `runs/tnr_power4.png`)
took the placement, clock tree and route of run power-3 (a clean clone of
commit b52759b, whose inputs to those stages are unchanged since), ran
every stage from the change stage on at commit 9bde75c, and took the
record with `make signoff JOBS=8 SIGNOFF_FLAGS=--record` at commit
3e09223, which adds the views and changes one comment of the flow. It
ended **SIGNOFF PASS** with 30 groups passed, lock and rebuilt included,
and the record is `runs/signoff.csv`. The views in `views/` are those of
run power-4; release 1.0's stay at commit 7d4e1d8. Of the own checks,
only the utilization was open, under a row of `signoff/pending`. A
sign-off with `--release` on the same build at commit cfe574f also ended
SIGNOFF PASS (31 groups, the record compared), because the command reads
only its own rows of `signoff/pending`; by the project's rule no release
is named while a row stands there, so release 1.1 was not named.

The change stage closed the slew: it now times the nets that its own
repair made on the estimate from their global routes, and repairs them
again with every older net held. In run power-3 one such net, behind the
change's slew buffer `load_slew6240`, had been timed at its pin loads and
reached 0.3728 ns at FF; in run power-4 the check split it (3 buffers on
371 new nets in `func`, none in `shift`) and the worst pin reads 0.2611
ns.

Release 1.1's outline is derived again at its own RTL freeze (commit
43dce17, which only drops four `keep` attributes; the netlist is the same,
byte for byte), by the method of the specification's outline section with
the growth measured on run power-4: a die of 190.350 x 126.900 um (24,155
um2, release 1.0: 194.022 x 129.330 um), commit fea82c1. The feed points
were written from the new grid in the same commit, the utilization row
left `signoff/pending`, and `signoff/tnr.toml` holds the die to at most
24,470 um2 (the locked 25,300 um2 stays for release 1.0).

The new outline was judged before any full run (`runs/outline_11_place.rst`).
Run outline-1 placed and routed it with no overflow, setup met at
placement and 8,148.8 um2 of cells after global route (run power-3:
8,146.6), but sign-off's drop on its routed database read 3.454% on VDD
and 3.096% on VSS, over the 3% limit. The channel of the pair cluster is
fed only through its own straps, and in the smaller die the VSS feed line
fell into the halo beside it. The pair cluster is now placed from the
feed lattice, with a 33.5 um channel whose rows hold one feed line of each
net (commit b526a4e, specification section 11.2, design review Q3). Run
outline-2 of that floorplan routes globally with no overflow, setup met
and 8,165.3 um2 of cells, and detailed route leaves no violation.
Sign-off's drop on its routed database (`--only power,ir` on a copy of the
configuration that names that database) reads 1.837% on VDD and 1.976% on
VSS at 22.71 mW, and the change stage on that database closes both modes
with 8,221.4 um2 of cells, 53.9% of the free area. The recorded run of the
new outline, from an empty build
folder, and the release run are still to come, so the figures of the
table are run power-4's, on release 1.0's outline, and release 1.1 is not
named.

Weaknesses of the release 1.1 work so far:
- The route after the change stage still costs setup (-20.7 ps after it
  in runs power-2 and power-3, -24.0 ps in power-4). The Vt stage wins it
  back by moving cells down a class on the final wires (40 in power-3, 4
  in power-4), so the figure depends on cells that can still move down.
- The change stage judges its new nets on global-route estimates, which
  read hold far from the extraction (-29 ps against +10 ps in a trial on
  run power-3's database), so only slew and load are judged on them, and
  their margin against the final route is the 30% taken from run
  clean-4.
- Three mutants survive the locked bench, one of them new: `busy` stuck at
  1 in the `row_du1` gate enable of `u_coord.u_setup`. `make
  prove-setup-idle` proves it equivalent after reset: with `rst` asserted
  at the first edge and every other input free, `step` is 0 or 46 whenever
  `busy` is low, and the enable equals `step == 18` (k-induction in
  SymbiYosys with Yices, depth 100, about 4 s, gated clocks modelled
  exactly). The proof is on the RTL with a latch model of the kit's clock
  gate, not on the netlist, and covers neither the cycle before the first
  reset edge nor states loaded through the scan chains. Sign-off still
  counts the mutant as a survivor, because its own proof does not decide
  it. A dropped reset term in a gate enable, which the bench cannot see,
  is caught by `make check-gate-enables`, and a widened enable by `make
  check-gate-duty`.
- The gate feeds, one `BUFx4f` for each of 272 gates, are now the largest
  part of the clock network (1.43 mW).
- The locked testbench is valid under Verilator 5.046 only, which CI uses.
  Under the machine's Verilator 5.032 the fill figure reads 1,758 for both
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
the release notes, section 4.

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
for one reason, the clock gates behind the wrapper (design review F13 and
P1 to P6, and the breakdown of run power-base); the testbench and its cases
are locked at release 1.0. The figures of release 1.0 (run release-1,
commit 7d4e1d8) are given in the following table.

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
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 9.9%, RVT 63.7%; leakage at TT 220.3 uW with each cell counted once, 82% of it in SLVT, and 0.181 mW in the sign-off's power analysis (erratum: `views/tnr_vt.txt` of release 1.0 counts each cell twice, release notes, section 5) | release-1 | met |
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
| `make lockstep` | the release 1.0 RTL beside the current RTL under the locked bench, every output compared in every cycle (`lockstep-negative`: a changed register must be caught) |
| `make clock-gates` | the gates of the synthesized netlist with their flops and enable duties over the power window |
| `make check-gate-enables` | no gate of the synthesized netlist is enabled from the flops that it clocks, and every gate that serves reset flops opens in reset (`-negative`: three bad netlists must fail) |
| `make check-gate-duty` | the enabled cycles of every gate over the power window against `tests/gate_duty_reference.txt` (`-negative`: a widened enable must fail) |
| `make prove-setup-idle` | k-induction proof that the row set-up idles only at step 0 or 46, so the `busy` term of the `row_du1` gate enable is redundant (`-negative`: a set-up that ends at step 17 must be refuted) |
| `make bench` | the testbench on the RTL with Verilator, with the latency assertion; `tests/run_bench.sh --radius 2` (or 3) runs it at other search radii |
| `make place` | synthesis, floorplan, power grid and placement |
| `make finish` | clock tree, routing, the engineering change on the routed database (off with `ECO=0`), Vt recovery (off with `VT=0`), fill, GDS and SPEF |
| `make handoff` | abstract LEF, self-contained SDC and Liberty model of each mode at SS, TT and FF, and the Vt report, from the final database |
| `make handoff-views` | copies the LEF, SDC, Liberty models and Vt report into `views/`, which the sign-off compares with each fresh build |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks |
| `make checks` | the own checks: four-state reset simulation, Vt mix, scan shift, floorplan rules on the final database |
| `make checks-negative` | each own check on a bad input, which it must fail |

`build/` is a scratch folder; make it a link to a cache folder to keep long
runs.
