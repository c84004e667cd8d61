.. ===========================================================================
.. closure_clean5.rst  Closure run that signs off
.. ===========================================================================

=====================================================
Run clean-5: Closure Run that Signs Off
=====================================================

1. Run
======

Run clean-5 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of commit f6f3df9 with an empty build folder. Against run clean-4
(commit 7a668cd) it carries two changes to the change stage on the routed
database, both from the diagnosis of run clean-4:

* The shift session repairs the paths between ``clk`` and ``pclk`` against
  23 ps of hold uncertainty in place of 8 (commit 79e8856, run eco-4).
* Slew and capacitance are repaired with a 30% margin in place of 10%
  (commit 4f18b29).

Every stage before the change stage is as in run clean-4, and its reports
are equal to those of run clean-4 up to the detailed route. The stages took
the times given in the following table, read from the times of their logs.

===================================  ==============  =====================
Stage                                Ended           Took
===================================  ==============  =====================
Synthesis                            00:03           3 min
Floorplan, power grid                00:04           1 min
Global placement and scan            00:10           6 min
Repair and detailed placement        00:11           1 min
Clock tree and repair                00:21           9 min
Global route and repair              00:24           4 min
Detailed route, 12 threads           01:35           71 min
Change, func                         01:37           2 min
Change, shift                        01:39           2 min
Detailed route of the change         02:46           67 min
Fill, GDS, extraction                02:48           2 min
Hand-off views                       02:56           8 min
Sign-off, own checks                 03:23           27 min
===================================  ==============  =====================

The run took 3 hours 23 minutes in all. Both detailed routes ended with no
violation, from 17,774 and 17,867 markers in their first passes.

The run's sign-off verdict was SIGNOFF FAIL with every group passed but
slack, and slack failed on one item only: its pending row, which no longer
covered a miss. The row was removed, the hand-off views of the run were
copied into ``views/`` with ``make handoff-views`` and named under
``[[rebuilt]]``, and ``runs/signoff.csv`` took the run's recorded figures
(commit aa87f5b). ``make signoff JOBS=8`` was then run again in the same
checkout, brought to commit aa87f5b: make found every stage up to date,
so only the sign-off command and the own checks ran, on the build of run
clean-5, in 27 minutes. That verdict is the one given in section 3. It is
not a run from a clean checkout of aa87f5b; the release run is.

2. Figures
==========

The figures of run clean-5 are compared with those of run clean-4 in the
following table. Sign-off figures are at the slow corner for setup and at
the fast corner for hold unless stated.

=====================================  ====================  ====================
Figure                                 clean-4 (7a668cd)     clean-5 (f6f3df9)
=====================================  ====================  ====================
Synthesized cells, flops               52,185, 11,556        52,185, 11,556
Routed cells, cell area (sign-off)     53,736, 8,641.9 um2   53,922, 8,679.3 um2
Routed cells in the free area          53.5% (54.2% taps)    53.8% (54.5% taps)
Clock mean, latest, spread (tree)      325.5, 346.8, 21.4    325.5, 346.8, 21.4 ps
Hold buffers, tree and global route    1,917 and 218         1,917 and 218
Change stage, func                     8 added, 107 changed  100 added, 693 changed
Change stage, shift                    9 hold buffers        103 hold buffers
Setup, func SS                         +18.5 ps              +19.0 ps
Hold, func FF                          +5.6 ps               +3.8 ps
Hold, shift TT                         +7.9 ps               +6.3 ps
Hold, shift FF                         -6.4 ps, 11           +3.8 ps
Hold, response_data to apb_prdata FF   -6.4 ps               +7.9 ps
Slew, worst pin at FF                  0.3197 ns             0.2872 ns (limit 0.32)
Clock skew, port skew (SS)             34.9 ps, 19.3 ps      36.0 ps, 19.8 ps
Power at TT                            27.7 mW               27.7 mW
Static drop, VDD and VSS               2.51% and 1.90%       2.52% and 1.90%
Wire                                   312.9 mm              313.3 mm
DRC                                    0                     0
Vt mix, SLVT and RVT                   9.9%, 63.6%           9.9%, 63.7%
Leakage at TT (Vt report)              440.3 uW              440.7 uW
Planted faults                         11 of 11 caught       11 of 11 caught
Sign-off                               FAIL, 29 groups pass  PASS, 31 groups pass
=====================================  ====================  ====================

The func session of the change stage inserted 98 buffers in 95 nets for
slew and 2 hold buffers; the shift session 103 hold buffers, most of them
on the paths between the clocks. The power and the drop rest on the
specified SRAM power and are estimates. The Vt report of the final
database (``views/tnr_vt.txt``) is the following.

.. code-block:: text

   Vt class    Cells   Share   Area um2   Share  Leakage uW   Share
   SLVT         5344    9.9%      855.1    9.9%      361.56   82.0%
   LVT         14224   26.4%     4457.1   51.4%       69.84   15.8%
   RVT         34354   63.7%     3367.1   38.8%        9.27    2.1%
   Total       53922  100.0%     8679.3  100.0%      440.67  100.0%

3. Sign-off
===========

The sign-off on the build of run clean-5 at commit aa87f5b ended as
follows (notes left out).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      15 of 15 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tnr: 31 passed; not applicable: frozen, antenna, levels

The own checks pass on the final database: four-state reset simulation,
Vt mix, scan shift (12 chains of 963 flops) and the floorplan rules, with
the routed cells at 53.8% of the free area. The notes of the sign-off say
what it left out: the deck ran on 52 of the die's 260 windows; 18 of
35,515 compare points of the RTL comparison rest on 20,000 random cycles;
the equivalence and RTL comparison hold ``scan_en`` and ``test_mode`` at
0; the paths through the SRAMs, the power and the drop rest on the fakeram
abstracts. The worst endpoints, listed by ``scripts/path_excerpt.py`` from
the sign-off's timing tables, are these.

.. code-block:: text

   setup func SS, 4 worst endpoints
    slack ps  unit      start                                            end
        19.0  u_gyro    u_gyro.axis[0]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[15]$_DFF_P_/D
        21.0  u_regs    u_regs.request_address[1]$_DFF_P_/QN             u_regs.response_data[2]$_SDFFE_PP0P_/D
        29.2  u_band    u_band.c4_fx[1]$_DFF_P_/QN                       u_band.u_interp.c5_top[14]$_DFF_P_/D
        30.3  u_gyro    u_gyro.axis[0]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[13]$_DFF_P_/D

   hold func FF, 4 worst endpoints
    slack ps  unit      start                                            end
         3.8  u_search  scan_in[1]                                       u_search.store[4][220]$_DFF_P_/SI
         5.2  u_pair    u_pair.bank_data[0][49]$_DFF_P_/QN               u_pair.u_bank0.u_ram/wd_in[49]
         6.7  top       u_coord.in_cur[2]$_DFF_P_/QN                     c0_cur[2]$_DFF_P_/D
         7.4  u_coord   mesh_cmd_data[53]$_DFF_P_/QN                     u_coord.u_mesh.u_ram/wd_in[53]

   hold shift FF, 4 worst endpoints
    slack ps  unit      start                                            end
         3.8  u_search  scan_in[1]                                       u_search.store[4][220]$_DFF_P_/SI
         5.2  u_pair    u_pair.bank_data[0][49]$_DFF_P_/QN               u_pair.u_bank0.u_ram/wd_in[49]
         6.7  top       u_coord.in_cur[2]$_DFF_P_/QN                     c0_cur[2]$_DFF_P_/D
         7.4  u_coord   mesh_cmd_data[53]$_DFF_P_/QN                     u_coord.u_mesh.u_ram/wd_in[53]

4. Weaknesses
=============

Hold at FF has 3.8 ps to spare, at the scan input ``scan_in[1]`` into the
first flop of its chain, and 5.2 ps at an SRAM write data pin whose timing
view is typical only. These are the block's own figures. Timed flat inside
a chip, hold inside a block can come out a few picoseconds worse than
alone, so the chip has to time these paths with the instance's SPEF, as the
integration notes say.

The worst slew now has 33 ps to spare at FF (0.2872 ns on a scan enable
pin). The 30% margin of the change stage cost 98 buffers; it covers the
drift that run clean-4 measured between the change stage and the final
route (up to 28.5% on pins above 200 ps), not a larger one.

The paths between ``clk`` and ``pclk`` now have 7.9 ps at FF, after a
route that may again move the ``pclk`` delay chain, as it did by 12.9 ps
in run clean-4; the 23 ps uncertainty of the change stage covers that
move, and no more.
