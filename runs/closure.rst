.. ===========================================================================
.. closure.rst  Closure run on the new outline, grid and change stage
.. ===========================================================================

=====================================================
Run clean-3: Closure Run from a Clean Checkout
=====================================================

1. Run
======

Run clean-3 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of commit f996773 with an empty build folder. It carries the changes
for the findings of the review of the first full pass (design review,
section 4) and of the review of the new outline and grid (section 5):

* The RTL holds each stored value once, and synthesis keeps every register
  and uses ``-nordff`` (F5).
* The outline is sized so that the routed cells fill 54% of the free area,
  from the growth that run clean-1 measured (F1): die 194.022 x 129.330 um.
* The power grid has M8 copies of every rail and SRAM supply pin and 0.8 um
  M9 straps, and sign-off feeds each net at points 50 um apart (F2, G1 to
  G6).
* ``scan_en`` and ``test_mode`` get buffer trees at placement with the case
  analysis lifted (F3).
* The clock cells are SLVT (F6).
* The change stage repairs slew and hold on the block's own extraction in
  both modes and is on by default (F4).
* The power window is the steady part of a full-height stripe (F8).

The stages took the times given in the following table, on a machine that
ran other jobs beside them.

===================================  ==============  =====================
Stage                                Ended           Took
===================================  ==============  =====================
Synthesis                            18:55           4 min
Floorplan, power grid                18:57           2 min
Global placement and scan            19:08           11 min
Repair and detailed placement        19:09           1 min
Clock tree and repair                19:23           14 min
Global route and repair              19:29           6 min
Detailed route, 12 threads           20:56           87 min
Change, func                         21:00           4 min
Change, shift                        21:02           2 min
Detailed route of the change         22:28           84 min
Fill, GDS, extraction                22:29           1 min
Hand-off views                       22:33           4 min
Sign-off, own checks                 22:59           26 min
===================================  ==============  =====================

The run took 4 hours 8 minutes in all. Both detailed routes ended with no
violation: the first from 17,445 markers in its first pass, the second,
which routes the block whole again after the change, from 17,379.

2. Figures
==========

The figures of run clean-3 are compared with those of run clean-1 in the
following table. Sign-off figures are at the slow corner for setup and at
the fast corner for hold unless stated.

=====================================  ====================  ====================
Figure                                 clean-1 (50a8d69)     clean-3 (f996773)
=====================================  ====================  ====================
Synthesized cells, flops               51,691, 11,502        52,185, 11,556
Scan netlist cell area                 8,079.0 um2           8,145.0 um2
Die                                    197.262 x 131.490 um  194.022 x 129.330 um
Die area                               25,938 um2            25,093 um2
Routed cell area (sign-off)            8,644.5 um2           8,658.7 um2
Routed cells in the free area          51.0%                 53.6% (54.3% with taps)
Clock mean, latest, spread (tree)      389.5, 413.3, 23.8    328.8, 359.4, 34.4 ps
Hold buffers, tree and global route    2,817                 1,971 and 231
Change stage, func                     off                   13 cells (11 slew)
Change stage, shift                    off                   98 hold buffers
Detailed route                         66 min, 0 left        86 and 84 min, 0 left
Setup, func SS                         +27.2 ps              +19.4 ps
Hold, func FF                          -3.0 ps, 1 endpoint   +4.3 ps
Hold, shift TT                         -6.8 ps, 2            +9.1 ps
Hold, shift FF                         -14.5 ps, 20          -5.7 ps, 11
Slew over the limit, SS and FF         15 and 85 pins        0 and 0 (worst 0.31 ns)
RTL comparison                         465 registers differ  7 of 7 items pass
Power at TT                            23.3 mW (71% duty)    27.7 mW (100% duty)
Static drop, VDD and VSS               0.72% (all straps)    2.53% and 1.96% at points
DRC                                    0                     18 M8.L.1 markers
Vt mix, SLVT and RVT                   6.5%, 64.1%           9.9%, 63.7%
Leakage at TT                          204.3 uW              441.3 uW
Sign-off                               OPEN, 25 groups pass  FAIL, 27 groups pass
=====================================  ====================  ====================

The power and the drop rest on the specified SRAM power and are estimates.
The drop of clean-1 was fed over the whole length of every M9 strap, and
that of clean-3 at the points of the feed model (specification, section
11.4), so the two are not alike.

3. Sign-off
===========

The sign-off run ended as follows.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 421 s
           fail hold/shift/FF: -0.005709 ns (at least 0), u_regs.response_data[13]$_SDFFE_PP0P_/QN
                to apb_prdata[13]$_SDFF_PN0_/D; 11 of 23997 endpoints miss, by 0.01986 ns in all
   FAIL  drc          3 of 4 items passed, 1189 s
           fail rule/M8.L.1: 18 of 'Minimum feature length of M8 : 40nm' at (151.29, 88.88) in tnr,
                (151.29, 88.11) in tnr, (151.29, 88.15) in tnr and 15 more; stock blocks have none
   PASS  electrical   13 of 13 items passed, 419 s
   PASS  rtl          7 of 7 items passed, 828 s
   PASS  ir           2 of 2 items passed, 1151 s
   PASS  gatesim      22 of 22 items passed, 1183 s
   SIGNOFF FAIL tnr (not signed off): 27 passed; failed: drc, slack; not applicable: frozen,
                antenna, levels, faults, record

The verdict is FAIL and not OPEN because the pending list of the run held
neither group. The worst endpoints, listed by ``scripts/path_excerpt.py``
from the sign-off's timing tables, are these.

.. code-block:: text

   setup func SS, 10 worst endpoints
    slack ps  unit      start                                            end
        19.4  u_gyro    u_gyro.axis[1]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[15]$_DFF_P_/D
        31.0  u_gyro    u_gyro.axis[1]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[13]$_DFF_P_/D
        33.1  u_gyro    u_gyro.mul_a[4]$_DFF_P_/QN                       u_gyro.u_multiply.nibble_product[3][18]$_DFF_P_/D
        35.1  u_coord   u_coord.u_setup.u_mac.digit[3]$_DFF_P_/QN        u_coord.u_setup.u_mac.partial_q[36]$_DFF_P_/D
        35.7  u_gyro    u_gyro.axis[1]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[14]$_DFF_P_/D
        35.8  u_coord   u_coord.u_setup.u_mac.digit[3]$_DFF_P_/QN        u_coord.u_setup.u_mac.partial_q[37]$_DFF_P_/D
        36.2  u_band    u_band.c4_fx[2]$_DFF_P_/QN                       u_band.u_interp.c5_top[10]$_DFF_P_/D
        38.1  u_band    u_band.c4_fx[2]$_DFF_P_/QN                       u_band.u_interp.c5_top[14]$_DFF_P_/D
        38.5  u_gyro    u_gyro.mul_a[3]$_DFF_P_/QN                       u_gyro.u_multiply.nibble_product[1][17]$_DFF_P_/D
        38.6  u_coord   u_coord.u_setup.u_mac.digit[3]$_DFF_P_/QN        u_coord.u_setup.u_mac.partial_q[23]$_DFF_P_/D

   hold func FF, 10 worst endpoints
    slack ps  unit      start                                            end
         4.3  u_band    u_band.c2_pixel_second[1]$_DFF_P_/QN             u_band.capture[2][59]$_DFF_P_/SI
         5.5  u_blend   u_blend.queue[2][7]$_DFF_P_/QN                   u_blend.queue[6][7]$_DFF_P_/SI
         5.7  u_blend   u_pair.u_segment.slot_data[2][41]$_DFF_P_/QN     u_blend.segment_hold[163]$_DFF_P_/SI
         6.3  u_band    u_band.c3_cur[3]$_DFF_P_/QN                      u_band.c4_cur[3]$_DFF_P_/D
         6.3  u_pair    u_pair.bank_data[0][17]$_DFF_P_/QN               u_pair.u_bank0.u_ram/wd_in[17]
         6.6  u_band    u_band.c5_cur[0]$_DFF_P_/QN                      u_band.c6_cur[0]$_DFF_P_/D
         7.1  u_coord   u_coord.u_setup.mac_result[18]$_DFF_P_/QN        u_coord.u_setup.last_mu[12]$_DFF_P_/D
         7.5  top       u_gyro.low_index[6]$_SDFFE_PN0P_/QN              status_gyro_count[6]$_SDFF_PN0_/SI
         7.7  u_coord   u_coord.u_setup.row_u0[4]$_DFF_P_/QN             u_coord.u_setup.u_mac.feed_base_q[4]$_SDFF_PP0_/D
         7.8  top       u_coord.in_cur[5]$_DFF_P_/QN                     c0_cur[5]$_DFF_P_/D

   hold shift FF, 10 worst endpoints
    slack ps  unit      start                                            end
        -5.7  top       u_regs.response_data[13]$_SDFFE_PP0P_/QN         apb_prdata[13]$_SDFF_PN0_/D
        -3.1  top       u_regs.response_data[1]$_SDFFE_PP0P_/QN          apb_prdata[1]$_SDFF_PN0_/D
        -2.4  top       u_regs.response_data[27]$_SDFFE_PP0P_/QN         apb_prdata[27]$_SDFF_PN0_/D
        -2.3  top       u_regs.response_data[26]$_SDFFE_PP0P_/QN         apb_prdata[26]$_SDFF_PN0_/D
        -2.0  top       u_regs.response_data[19]$_SDFFE_PP0P_/QN         apb_prdata[19]$_SDFF_PN0_/D
        -1.6  top       u_regs.response_data[16]$_SDFFE_PP0P_/QN         apb_prdata[16]$_SDFF_PN0_/D
        -1.2  top       u_regs.response_data[5]$_SDFFE_PP0P_/QN          apb_prdata[5]$_SDFF_PN0_/D
        -0.5  top       u_regs.response_data[24]$_SDFFE_PP0P_/QN         apb_prdata[24]$_SDFF_PN0_/D
        -0.4  top       u_regs.response_data[8]$_SDFFE_PP0P_/QN          apb_prdata[8]$_SDFF_PN0_/D
        -0.3  top       u_regs.response_data[6]$_SDFFE_PP0P_/QN          apb_prdata[6]$_SDFF_PN0_/D

4. Causes and fixes
===================

**Hold in shift at FF.** The eleven misses are all reads of the core's
response word into ``apb_prdata`` (``clk`` to ``pclk``, which the tester
drives in phase). The change stage saw them met with 5 ps to spare: it
read the ``pclk`` register at 190.8 ps, where sign-off, and the flow's own
timer on the final database, read 209.1 ps. The func session of the change
had removed the wires of the nets of every changed cell and of its
neighbours, 89 clock nets among them with three of the ``pclk`` tree, and
the shift session extracted that database, so it took the ``pclk`` tree
about 18 ps early. The change stage now keeps the wires, since the change
is routed whole afterwards anyway (commit d384b2c). It has not been run.

**M8 feature length.** The M8 copy of each SRAM supply pin ended at the
pin, and the M8 pad of the via stack at the pin's end stood 18 nm past it,
so the union had edges of 18 nm (rule M8.L.1, at the west edge of pair bank
1 in the windows that the deck ran on). The copies now run 0.1 um past each
pin, and the pad lies inside the copy (commit d384b2c). It has not been
routed.

**Register arrival spread.** The gates' feeds left the register arrivals
34.4 ps about their mean at the tree stage, against the 30 ps target, with
the largest gate error at 30.3 ps after the fourth fitting round. Sign-off's
port skew, which the port budgets depend on, passes (18.3 ps against 45.5
ps at SS).

5. Own checks
=============

The own checks ran on the final database and passed:

.. code-block:: text

   xreset_sim: PASS (no control output unknown in 923 clk cycles)
   vt_report: PASS (SLVT 9.9%, RVT 63.7%)
   scan_shift_sim: PASS (12 chains of 963 to 963 flops, 11556 scan flops)
   utilization          pass  routed cells 8658.7 um2 fill 53.6% of 16142.5 um2 free, 54.3% with taps
   7 passed, 0 failed

SLVT cells now carry 82% of the leakage (362.3 of 441.3 uW at TT). Most of
them are the SLVT clock buffers, which more than doubled the leakage of run
clean-1. The Vt mix stays within its bounds.

6. Not run or not checked
=========================

* The planted faults are not in the configuration of commit f996773, so
  the faults group was not applicable. On the RTL faults and the two own
  checks that need no final database, ``signoff run --only faults`` on
  later commits caught 8 of 11; the three that need a final database did
  not run there.
* The hand-off views of this run are the older set (abstract and one
  functional model a corner). The views of each mode and corner came later
  and have not been built from a final database of this outline.
* The deck ran on 52 of the die's 260 windows, so other M8.L.1 markers may
  exist outside them. The fix addresses every SRAM pin copy.
* The two fixes of section 4 have not been run through the flow.
