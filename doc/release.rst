.. ===========================================================================
.. release.rst  Copper-TNR release notes
.. ===========================================================================

==================================
Copper-TNR Release Notes
==================================

1. Releases
===========

The releases of the hard block ``tnr`` are given in the following table.
A release is the named commit. Its sign-off run is ``make signoff JOBS=8
SIGNOFF_FLAGS=--release`` on a clean clone of that commit with an empty
build folder, which rebuilds every stage from the RTL to GDS, writes the
hand-off views, runs the sign-off command with its release bars and runs
the own checks.

=======  ========  ================  =====================  ==============
Release  Commit    Sign-off run      Verdict                Current
=======  ========  ================  =====================  ==============
1.1      --        to come           --                     --
1.0      7d4e1d8   release-1         SIGNOFF PASS, 31       yes
=======  ========  ================  =====================  ==============

A chip takes every view of one release from that release's commit. The
views in ``views/`` on later commits are those of the newest release or of
work after it.

2. Release 1.1
==============

2.1 Sign-off
------------

Release 1.1 is not named yet, and release 1.0 is the current release. Its
recorded run, outline-3, ended SIGNOFF PASS with every target of release
1.1 met (``runs/outline_11_run3.rst``). Its first release run, release-11
(``make signoff JOBS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
commit e505ec8), rebuilt every stage with the same reports and the same
sign-off figures as run outline-3, but failed the ``rebuilt`` group: the
two SS SDC views listed the derates of the two SRAM masters in another
order than the committed ones (``runs/release_11.rst``). Commit 0e8a085
writes them in a fixed order. The release run of a commit that holds the
fix is still to come, and its commit will be named here.

The figures of release 1.1 in these notes are those of runs outline-3 and
release-11, which are equal.

2.2 What changes
----------------

* Power. Every register group is gated in the RTL through
  ``tnr_clock_gate`` (273 gates over 10,739 of 11,507 flops), and synthesis
  infers no gates. The clock tree is LVT, with leaves sized to their loads.
  A Vt stage on the routed database moves cells down a class for setup and
  clock-pin slew, then moves logic cells and flops up a class where their
  paths allow. Power at TT falls from 27.7 to 22.40 mW, the clock
  network from 8.10 to 5.19 mW and leakage from 0.181 to 0.043 mW.
* Hold. The change stage repairs hold to 10 ps, and the sign-off
  configuration holds every endpoint to at least 6 ps at FF in both modes,
  ports and SRAM pins included. The worst hold slack at FF is
  +9.1 ps, against 3.8 ps in release 1.0.
* Outline. The outline is derived again at release 1.1's own RTL freeze
  (commit 43dce17), with the growth from scan netlist to routed block that
  run power-4 measured, for the 54% utilization of the free area of the
  requirements (specification, section 11.1). The pair cluster is placed
  from the supply feed lattice (specification, section 11.2).
* Port fixes. ``pix_in_tready``, ``gyro_ready``, ``pix_out_tvalid``,
  ``mv_valid`` and ``apb_pready`` are gated with the synchronized reset, and
  ``apb_pslverr`` and ``apb_prdata`` with ``apb_pready``, so that no
  transfer takes place in the first cycle of a reset. Stripe 0 no longer
  starts in the cycle in which ``FRAME_TIME``, ``LINE_TIME`` or ``HEIGHT``
  changes. The function is otherwise that of release 1.0: the lockstep
  comparison runs the release 1.0 RTL beside release 1.1's under the
  twelve bench runs and finds differences only in the first cycle of a
  reset, where release 1.1's output is low. The ``race`` run is compared
  up to its first frame start against a time write, after which the fix
  makes the two differ.
* Documents. The Interface Description states that a mesh entry write that
  meets the start of a core reset may be stored while its access ends with
  an error (section 8.1), and the specification gives the rotation and
  set-up times with the cases that they cover (sections 5.2 and 6.3).

2.3 What changes for the chip
-----------------------------

The Integration Notes give each item in full.

* The die is 190.350 x 126.900 um (24,155 um2), against 194.022 x 129.330
  um (25,093 um2) in release 1.0, with the same shape, core margin of
  2.16 um, keep-out of 24 x 24 um in the south-east corner, macros in the
  same arrangement and every port on its release 1.0 edge (Integration
  Notes, section 1).
* The pin positions are those of the new abstract. Those of the pixel and
  block-motion ports, where neighbouring stages abut, are listed beside
  release 1.0's in the Integration Notes, section 1.2.
* The supply feed points lie on a lattice through the new die's centre,
  x = 95.175 + 50 n um and y = 63.450 + 50 m um for VSS and 25 um further
  for VDD, against 97.011 and 64.665 um in release 1.0 (Integration Notes,
  section 6).
* The hold margin at FF is at least 6 ps at every endpoint of the block,
  ports included (Integration Notes, section 1.1).
* Release 1.0's views, abstract and feed lattice stay at commit 7d4e1d8.

3. Contents
===========

Each release holds the views of the following table. The LEF, the SDC, the
Liberty models and the Vt report are committed in ``views/`` and equal the
ones that the release's sign-off run built, as the sign-off compares each of
them with the fresh build (``[[rebuilt]]``). The GDS, the netlist and the
SPEF are not kept in the repository: ``make finish`` builds them from the
release commit, and their sizes in each sign-off run are given below
(release 1.1: run release-11). The Integration Notes, section 2 (Views),
say how each view is made, and section 2.1 how the self-contained SDC
relates to the project's constraints.

============================  ===========================  ==================  ==================
View                          File                         Release 1.1         Release 1.0
============================  ===========================  ==================  ==================
Abstract LEF                  ``tnr.lef``                  ``views/``          ``views/``
Liberty, func at SS, TT, FF   ``tnr_func_CORNER.lib``      ``views/``          ``views/``
Liberty, shift at SS, TT, FF  ``tnr_shift_CORNER.lib``     ``views/``          ``views/``
SDC, func at SS, TT, FF       ``tnr_func_CORNER.sdc``      ``views/``          ``views/``
SDC, shift at SS, TT, FF      ``tnr_shift_CORNER.sdc``     ``views/``          ``views/``
Vt report                     ``tnr_vt.txt``               ``views/``          ``views/``
GDS                           ``tnr.gds``                  99,510,544 bytes    103,064,650 bytes
Verilog netlist               ``tnr.v``                    6,768,166 bytes     6,551,561 bytes
SPEF                          ``tnr.spef``                 86,145,581 bytes    89,889,404 bytes
============================  ===========================  ==================  ==================

ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
The MD5 sums of the built files are given in each run's record. The Vt
report of release 1.1 counts each cell's leakage once; that of release 1.0
counts it twice (section 7).

4. Figures
==========

The figures of the two sign-off runs are the following. Sign-off figures
are at the slow corner for setup and at the fast corner for hold unless
stated, and power at TT in ``func`` over the locked workload window.

=====================================  ====================  ====================
Figure                                 Release 1.0           Release 1.1
                                       (run release-1)       (runs outline-3,
                                                             release-11)
=====================================  ====================  ====================
Setup, func SS (909 ps clock)          +19.0 ps              +13.5 ps
Hold, FF, both modes                   +3.8 ps               +9.1 ps
Hold, TT and SS                        +6.3 and +7.4 ps      +17.0 and +24.2 ps
Clock skew, port register skew (SS)    36.0 ps, 19.8 ps      50.1 ps, 21.9 ps
Mean clock arrival at SS, clk, pclk    270 ps, 294 ps        315 ps, 347 ps
Clock-pin slew at TT                   --                    55.3 ps
Worst slew at FF (limit 0.32 ns)       0.2872 ns             0.2729 ns
Standard cells, synthesized, routed    52,185, 53,922        49,073, 52,391
Die                                    194.022 x 129.330 um  190.350 x 126.900 um
Die area                               25,093 um2            24,155 um2
Routed cells in the free area          53.8% (54.5% taps)    53.8% (54.6% taps)
Wire                                   313.3 mm              293.0 mm
Router violations, DRC                 0, 0                  0, 0
Fill cycles, 2,160-row stripe          1,747                 1,747
Power at TT (estimate)                 27.7 mW               22.40 mW
Clock network power at TT              8.10 mW               5.19 mW
Leakage at TT (sign-off)               0.181 mW              0.043 mW
Leakage at TT (Vt report)              220.34 uW             57.29 uW
Static drop, VDD and VSS (estimate)    2.52%, 1.90%          1.82%, 1.94%
Vt mix, SLVT and RVT                   9.9%, 63.7%           4.8%, 87.8%
Coverage, lines and branches           99.0%, 98.5%          99.0%, 98.2%
Mutants, all and control               96.7%, 95%            96.7%, 90%
Planted faults                         11 of 11 caught       11 of 11 caught
=====================================  ====================  ====================

Release 1.0's leakage from its Vt report is given corrected (section 7). Its
clock network power was read with ``scripts/clock_power.tcl`` on the build
of run power-base, which has release 1.0's RTL, flow and figures, as
``runs/power_baseline.rst`` records. Release 1.0 had no clock-pin slew
figure; its limit was 60 ps.

5. Open Items and Limits of Release 1.1
=======================================

Nothing was pending in the sign-off of run outline-3, and every group that
applies passed; run release-11 failed only the ``rebuilt`` group (section
2.1). The following limits stand.

* The ten SRAM macros are the kit's fakeram abstracts, which have no layout
  and only a typical timing view. The timing of every path through them,
  the power and the static drop are estimates.
* The block has 49,073 cells after synthesis and 52,391 routed, at
  the search radius of 1 x 1 that the product uses, against the planned
  50,000.
* Hold at FF has 9.1 ps to spare, in the block alone. A chip that
  times the block flat with the instance's SPEF may read a few picoseconds
  less (Integration Notes, section 1.1).
* The design rule deck ran on 52 of the die's 260 windows, as the sign-off
  command chooses them; the rest of the die was not checked by it.
* 17 of the 35,442 compare points of the RTL comparison rest on 20,000
  random cycles of simulation, not on a proof.
* The equivalence check and the RTL comparison hold ``scan_en`` and
  ``test_mode`` at 0. The scan paths are checked by the shift simulation of
  the 12 chains on the final netlist, not by those proofs.
* The antenna group does not apply: the kit states no antenna rules, and no
  antenna check was made.
* Three mutants of the drawn set survive (96.7% overall, 90% in control
  logic). ``busy`` stuck at 1 in the ``row_du1`` gate enable of ``u_coord.u_setup`` is proved equivalent
  after reset by ``make prove-setup-idle`` (k-induction, depth 100, not
  covering the cycle before the first reset edge or states loaded through
  the scan chains). The other two, the search's active flag stuck at 1 and
  the APB side's request load enabled outside the idle state, are release
  1.0's; no test kills them.
* The route after the change stage costs setup, which the Vt stage wins
  back by moving cells down a class on the final wires, so the setup
  figure depends on cells that can still move down.
* The change stage's incremental global route writes its congestion report
  under an unprintable file name in the working folder, so that report is
  lost; the route after it is clean.
* The reference DMA latency that keeps one pixel a cycle is bounded at 342
  cycles less the block's own stalls in a row (Integration Notes, section
  4); the bound itself was not shown at the ports, and the workload holds
  the rate at 335 cycles but not at 336.
* The bench is valid under Verilator 5.046 only.
* One SPEF is written for every corner, since the kit has one set of
  extraction rules.

6. Release 1.0
==============

6.1 Sign-off
------------

Release 1.0 of the hard block ``tnr`` is commit 7d4e1d8. Its sign-off is
run release-1: ``make signoff JOBS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of that commit with an empty build folder, which rebuilt every stage
from the RTL to GDS, wrote the hand-off views, ran the sign-off command with
its release bars and ran the own checks. It ended **SIGNOFF PASS** with
31 groups passed and nothing pending, after 4 hours 58 minutes
(its record is in ``runs/``).

The RTL of release 1.0 is that of commit e465d38. Commit 7d4e1d8
differs from commit aa87f5b, at which the build of run clean-5 signed off,
only in its documents and run records: the RTL, the constraints, the flow,
the sign-off configuration and the committed views are the same.

6.2 Open Items and Limits of Release 1.0
----------------------------------------

Nothing was pending in the sign-off of release 1.0, and every group that
applied passed. The following limits stood. Release 1.1 removes the one on
clock gates; the others stand in it as section 5 gives them.

* The ten SRAM macros are the kit's fakeram abstracts, which have no layout
  and only a typical timing view. The timing of every path through them,
  the power and the static drop are estimates.
* Hold at FF has 3.8 ps to spare at ``scan_in[1]`` and 5.2 ps at an
  SRAM write data pin, in the block alone. A chip that times the block flat
  with the instance's SPEF may read a few picoseconds less there.
* The design rule deck ran on 52 of the die's 260 windows, as the sign-off
  command chooses them; the rest of the die was not checked by it.
* 18 of the 35,515 compare points of the RTL comparison rest on 20,000
  random cycles of simulation, not on a proof.
* The equivalence check and the RTL comparison hold ``scan_en`` and
  ``test_mode`` at 0. The scan paths are checked by the shift simulation of
  the 12 chains on the final netlist, not by those proofs.
* The antenna group does not apply: the kit states no antenna rules, and no
  antenna check was made.
* Two mutants of the drawn set survive (96.7% overall, 95% in control
  logic): the search's active flag stuck at 1, and the APB side's request
  load enabled outside the idle state. The function record argues that no
  port shows either under legal operation; no test kills them.
* Synthesis infers the clock gates from the register enables, as the
  specification describes; the requirement of clock gates behind wrappers is
  not met (design review, finding F13).
* The block has 52,185 cells after synthesis and 53,922 routed, at the
  search radius of 1 x 1 that the product uses, against the planned 50,000.
* One SPEF is written for every corner, since the kit has one set of
  extraction rules.

7. Erratum to Release 1.0
=========================

7.1 Leakage at TT
-----------------

Release 1.0 published a leakage at TT of 440.67 uW, in its Vt report
(``views/tnr_vt.txt``), in the figures of these notes and in the README. That
figure is twice the leakage of the block's cells. The published and the
corrected figures of each Vt class are given in the following table. The
shares of the classes do not change.

========  ======  =============  =============  =====
Vt class  Cells   Published uW   Corrected uW   Share
========  ======  =============  =============  =====
SLVT       5,344  361.56         180.78         82.0%
LVT       14,224  69.84          34.92          15.8%
RVT       34,354  9.27           4.64           2.1%
Total     53,922  440.67         220.34         100%
========  ======  =============  =============  =====

The kit's TT Liberty gives every cell a state-independent ``leakage_power``
group beside one group for each input state, and either kind alone is the
cell's leakage. The Vt report of release 1.0 (``scripts/vt_report.py``,
whose code also writes the view) added the state-independent value to the
mean over the states. A ``BUFx12f`` SLVT cell, with 81.692 nW
state-independent and 82.004 and 81.380 nW in its two states, was counted
as 163.384 nW. The text line of the view, "each cell at the mean over its
input states", names the intended rule and not the one applied.

The corrected figures are the published ones halved for each class, and the
final database of release 1.0 was not read again for them. The halving is
exact to the published digits. Every cell of the libraries that the flow
loads (AO, INVBUF, OA, SEQ and SIMPLE at each threshold) has both kinds of
entry, and over all 808 such cells of the kit the state-independent value
equals the mean over states within 5.8e-6 of the value, inside the 1e-5
that the Liberty's six-digit rounding allows (``make vt-selftest``). The old rule
therefore gave each cell twice its leakage within 1e-5. A rebuild of
commit 7d4e1d8 confirms this on the stages that it has reached, as the
following table shows.

=================================  ===========  ==========  ============
Rebuild of commit 7d4e1d8          Cells        Old rule    Corrected
=================================  ===========  ==========  ============
Synthesized netlist                52,185       243.29 uW   121.64 uW
Placed database                    49,928       177.59 uW   88.79 uW
=================================  ===========  ==========  ============

The sign-off's power analysis of run release-1 gives 0.181 mW of leakage
(``leakage_power_mw``), 18% below the corrected 220.34 uW. The analysis
weights each cell's per-state values by the probability of each state over
the workload's power window, whereas the Vt report weights every state
equally. Power targets are judged on the sign-off's figure, and the Vt
report serves for the split by Vt class and cell type.

From commit 9fb5cf8 the Vt report counts each cell once, at its
state-independent value or, where the Liberty gives none, at the mean over
its input states, and states that rule in its text line. Its self-test runs
in ``make test`` and must see the rule of release 1.0 fail on a Liberty
fixture with both kinds of entry. The report also lists the leakage by cell
type and Vt class.

The Vt report in ``views/`` at commit 7d4e1d8 stays as release 1.0 built
it, because the sign-off of that release compares it with that build. The
corrected view is committed with release 1.1. The run records in ``runs/``
keep their figures as written, and every leakage figure of the Vt report in
them, from run clean-1 (204.3 uW) to run release-1 (440.7 uW), is twice the
leakage in the same way.
