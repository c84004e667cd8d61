.. ===========================================================================
.. release_1.rst  Sign-off run of release 1.0
.. ===========================================================================

=====================================================
Run release-1: Sign-off of Release 1.0
=====================================================

1. Run
======

Run release-1 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of commit 7d4e1d8 with an empty build folder. It started at
12:45 UTC on 2026-12-21 and ended at 17:43 UTC, 4 hours 58 minutes in all,
with exit status 0. Commit 7d4e1d8 differs from commit aa87f5b, whose
build signed off after run clean-5, only in documents and run records. Its
RTL, constraints and flow scripts are those of commit f6f3df9, which run
clean-5 built; the sign-off configuration, the committed views and the
empty pending list are those of commit aa87f5b. The stages took the times
given in the following table, read from the times of their logs.

===================================  ==============  =====================
Stage                                Ended           Took
===================================  ==============  =====================
Synthesis                            00:04           4 min
Floorplan, power grid                00:05           1 min
Global placement and scan            00:14           9 min
Repair and detailed placement        00:16           2 min
Clock tree and repair                00:29           14 min
Global route and repair              00:34           5 min
Detailed route, 12 threads           02:24           110 min
Change, func                         02:27           3 min
Change, shift                        02:29           2 min
Detailed route of the change         04:16           107 min
Fill, GDS, extraction                04:18           2 min
Hand-off views                       04:26           8 min
Sign-off, own checks                 04:58           32 min
===================================  ==============  =====================

Both detailed routes took about 1.5 times as long as in run clean-5 on
this machine, from the same 17,774 and 17,867 markers in their first
passes, and ended with no violation. The change stage inserted the same
cells as in run clean-5: 98 buffers in 95 nets for slew and 2 hold buffers
in the func session, and 103 hold buffers in the shift session.

2. Sign-off
===========

The sign-off command (version 1.6d) ran with ``--release`` and ended as
follows (times and notes left out).

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      15 of 15 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS tnr: 31 passed; not applicable: frozen, antenna, levels

Its report marks the run as a release run. The notes that say what it left
out are these, quoted from the run's output:

.. code-block:: text

   slack:   paths that touch fakeram7_128x64, fakeram_256x64 are estimates:
            the timing views are typical only
   drc:     black boxes with no layout, taken as their LEF pins:
            fakeram7_128x64, fakeram_256x64
   drc:     the deck ran on 52 of the die's 260 windows; --seed draws others
   drc:     29857 markers lie in 19 rules that stock blocks break too, and
            are not judged
   rtl:     compared only with scan_en = 0, test_mode = 0
   rtl:     not a full proof: 18 of 35515 compare points rest on 20000
            random cycles
   mutants: survivor 2 (all): rtl/tnr_search.sv:128: u_search.active stuck at 1
   mutants: survivor 111 (control): rtl/tnr_regs_apb.sv:58: 'state == IDLE'
            stuck at 1, in the logic of u_regs.u_apb.start_access

The own checks then passed on the final database: four-state reset
simulation, Vt mix (SLVT 9.9%, RVT 63.7%), scan shift (12 chains of 963
flops, 11,556 scan flops) and the floorplan rules (7 of 7, the routed cells
at 53.8% of the free area, 54.5% with taps).

3. Figures Against the README and the Record
============================================

Every figure that ``runs/signoff.csv`` holds was compared with the run's
sign-off report: all 16 are equal to the stored precision. The other
figures of the README's table were read from the run's report, its
reports of the clock tree and the Vt report, and equal those of run clean-5
in the following table.

=====================================  ====================  ====================
Figure                                 README (clean-5)      release-1
=====================================  ====================  ====================
Setup, func SS                         +19.0 ps              +19.0 ps
Hold, FF, both modes                   +3.8 ps               +3.8 ps
Hold, TT and SS                        +6.3 and +7.4 ps      +6.3 and +7.4 ps
Port register skew, clock skew (SS)    19.8 ps, 36.0 ps      19.8 ps, 36.0 ps
Latest register at the tree stage      346.8 ps              346.8 ps
Mean clock arrival at SS, clk, pclk    270 ps, 294 ps        270 ps, 294 ps
Synthesized and routed cells           52,185 and 53,922     52,185 and 53,922
Die                                    194.022 x 129.330 um  194.022 x 129.330 um
Cells in the free area                 53.8% (54.5% taps)    53.8% (54.5% taps)
Fill cycles, full-height stripe        1,747                 1,747
Power at TT                            27.7 mW               27.7 mW
Static drop, VDD and VSS               2.52% and 1.90%       2.52% and 1.90%
Vt mix, SLVT and RVT                   9.9%, 63.7%           9.9%, 63.7%
Leakage at TT (Vt report)              440.7 uW              440.67 uW
Coverage, lines and branches           99.0% and 98.5%       99.0% and 98.5%
Mutants, all and control               96.7% and 95%         96.7% and 95%
Wire                                   313.3 mm              313.3 mm
Worst slew at FF                       0.2872 ns             0.2872 ns
Router violations, DRC                 0, 0                  0, 0
Planted faults                         11 of 11 caught       11 of 11 caught
Hand-off views                         15 of 15 rebuilt      15 of 15 rebuilt
=====================================  ====================  ====================

The power and the drop rest on the specified SRAM power, and every path
through an SRAM on its typical-only view: they are estimates.

4. Built Views
==============

The views that are built and not committed are the following, from the
run's final database. Each has the same size as in run clean-5.

============  ===============  ====================================
File          Bytes            MD5
============  ===============  ====================================
tnr.gds       103,064,650      183969a871e6e3b8453f92f1dc48f2eb
tnr.v         6,551,561        0d7ec7d908b18fbde9f28b2c049473a7
tnr.spef      89,889,404       3e9262435e28d9b8c2f092357e873aae
============  ===============  ====================================

The Vt report of the final database equals ``views/tnr_vt.txt`` byte for
byte.

5. Worst Paths
==============

The worst endpoints, listed by ``scripts/path_excerpt.py`` from the
sign-off's timing tables, are these.

.. code-block:: text

   setup func SS, 10 worst endpoints
    slack ps  unit      start                                            end
        19.0  u_gyro    u_gyro.axis[0]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[15]$_DFF_P_/D
        21.0  u_regs    u_regs.request_address[1]$_DFF_P_/QN             u_regs.response_data[2]$_SDFFE_PP0P_/D
        29.2  u_band    u_band.c4_fx[1]$_DFF_P_/QN                       u_band.u_interp.c5_top[14]$_DFF_P_/D
        30.3  u_gyro    u_gyro.axis[0]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[13]$_DFF_P_/D
        32.2  u_coord   u_coord.u_setup.u_mac.feed_last_q$_SDFF_PN0_/QN  u_coord.u_setup.u_mac.partial_q[23]$_DFF_P_/D
        33.1  u_gyro    u_gyro.mul_a[4]$_DFF_P_/QN                       u_gyro.u_multiply.nibble_product[3][18]$_DFF_P_/D
        33.1  u_regs    u_regs.request_address[1]$_DFF_P_/QN             u_regs.response_data[3]$_SDFFE_PP0P_/D
        33.3  u_coord   u_coord.u_setup.u_mac.feed_last_q$_SDFF_PN0_/QN  u_coord.u_setup.u_mac.partial_q[36]$_DFF_P_/D
        34.2  u_coord   u_coord.u_setup.u_mac.feed_last_q$_SDFF_PN0_/QN  u_coord.u_setup.u_mac.partial_q[35]$_DFF_P_/D
        34.4  u_coord   u_coord.u_setup.u_mac.feed_last_q$_SDFF_PN0_/QN  u_coord.u_setup.u_mac.partial_q[37]$_DFF_P_/D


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
