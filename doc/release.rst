.. ===========================================================================
.. release.rst  Copper-TNR release notes
.. ===========================================================================

==================================
Copper-TNR Release Notes
==================================

1. Release 1.0
==============

Release 1.0 of the hard block ``tnr`` is commit 7d4e1d8. Its sign-off is
run release-1: ``make signoff JOBS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of that commit with an empty build folder, which rebuilt every stage
from the RTL to GDS, wrote the hand-off views, ran the sign-off command with
its release bars and ran the own checks. It ended **SIGNOFF PASS** with
31 groups passed and nothing pending, after 4 hours 58 minutes
(its record is in ``runs/``).

The RTL is that of commit e465d38 and has not changed since. Commit 7d4e1d8
differs from commit aa87f5b, at which the build of run clean-5 signed off,
only in its documents and run records: the RTL, the constraints, the flow,
the sign-off configuration and the committed views are the same.

2. Contents
===========

The release holds the views of the following table. The LEF, the SDC, the
Liberty models and the Vt report are committed in ``views/`` and equal the
ones that run release-1 built, as the sign-off compares each of them with
the fresh build (``[[rebuilt]]``). The GDS, the netlist and the SPEF are
not kept in the repository: ``make finish`` builds them from the release
commit, and their sizes in run release-1 are given below. The Integration
Notes, section 2 (Views), say how each view is made, and section 2.1 how the
self-contained SDC relates to the project's constraints.

============================  ===========================  ==========================
View                          File                         Where
============================  ===========================  ==========================
Abstract LEF                  ``tnr.lef``                  ``views/``
Liberty, func at SS, TT, FF   ``tnr_func_CORNER.lib``      ``views/``
Liberty, shift at SS, TT, FF  ``tnr_shift_CORNER.lib``     ``views/``
SDC, func at SS, TT, FF       ``tnr_func_CORNER.sdc``      ``views/``
SDC, shift at SS, TT, FF      ``tnr_shift_CORNER.sdc``     ``views/``
Vt report                     ``tnr_vt.txt``               ``views/``
GDS                           ``tnr.gds``                  built, 103,064,650 bytes
Verilog netlist               ``tnr.v``                    built, 6,551,561 bytes
SPEF                          ``tnr.spef``                 built, 89,889,404 bytes
============================  ===========================  ==========================

ASAP7 has one set of extraction rules, so the one SPEF serves every corner.
The MD5 sums of the built files of run release-1 are given in its record.

3. Figures
==========

The figures of run release-1 are the following. Sign-off figures are at
the slow corner for setup and at the fast corner for hold unless stated.

=====================================  ==============================================
Figure                                 Run release-1
=====================================  ==============================================
Setup, func SS (909 ps clock)          +19.0 ps worst slack
Hold, FF, both modes                   +3.8 ps worst slack (+6.3 at TT, +7.4 at SS)
Clock skew, port register skew (SS)    36.0 ps, 19.8 ps
Mean clock arrival at SS               270 ps for clk, 294 ps for pclk
Worst slew at FF                       0.2872 ns, limit 0.32 ns
Standard cells                         52,185 synthesized, 53,922 routed
Die                                    194.022 x 129.330 um (25,093 um2)
Routed cells in the free area          53.8% (54.5% with taps)
Wire                                   313.3 mm, no router violation
Fill cycles, 2,160-row stripe          1,747 after ``CTRL.ENABLE``
Power at TT (estimate)                 27.7 mW
Static drop (estimate)                 VDD 2.52%, VSS 1.90%
Vt mix                                 SLVT 9.9%, RVT 63.7%
Leakage at TT (Vt report)              440.67 uW
Coverage, lines and branches           99.0%, 98.5%
Mutants, all and control               96.7%, 95%
Planted faults                         11 of 11 caught
=====================================  ==============================================

4. Open Items and Limits
========================

Nothing is pending in the sign-off, and every group that applies passes.
The following limits stand and are known to the chip team.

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
