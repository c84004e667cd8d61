.. ===========================================================================
.. closure_clean4.rst  Closure run with the gate feed exchange
.. ===========================================================================

=====================================================
Run clean-4: Closure Run from a Clean Checkout
=====================================================

1. Run
======

Run clean-4 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 7a668cd with an empty build folder. Against run clean-3
(commit f996773) it carries three changes:

* The change stage keeps the wires of the nets that it does not touch, so
  that its shift session extracts the whole routed block (commit d384b2c).
* The M8 copies of the SRAM supply pins run 0.1 um past each pin, so that
  no stack pad stands past the copy's end (commit d384b2c).
* A clock gate whose best tap lies on a full net takes the place of the
  gate there that loses least, and a tap net takes 12 feeds (commit
  7a668cd, run cts-exchange).

The stages took the times given in the following table, read from the
times of their logs. The CI test ran beside the placement and tree stages.

===================================  ==============  =====================
Stage                                Ended           Took
===================================  ==============  =====================
Synthesis                            00:06           3 min
Floorplan, power grid                00:07           1 min
Global placement and scan            00:15           8 min
Repair and detailed placement        00:17           2 min
Clock tree and repair                00:26           9 min
Global route and repair              00:30           4 min
Detailed route, 12 threads           01:46           76 min
Change, func                         01:48           2 min
Change, shift                        01:50           2 min
Detailed route of the change         03:11           81 min
Fill, GDS, extraction                03:13           2 min
Hand-off views                       03:21           8 min
Sign-off, own checks                 03:47           26 min
===================================  ==============  =====================

The run took 3 hours 44 minutes in all. Both detailed routes ended with no
violation, from 17,774 and 17,728 markers in their first passes.

2. Figures
==========

The figures of run clean-4 are compared with those of run clean-3 in the
following table. Sign-off figures are at the slow corner for setup and at
the fast corner for hold unless stated.

=====================================  ====================  ====================
Figure                                 clean-3 (f996773)     clean-4 (7a668cd)
=====================================  ====================  ====================
Synthesized cells, flops               52,185, 11,556        52,185, 11,556
Routed cells, cell area (sign-off)     53,933, 8,658.7 um2   53,736, 8,641.9 um2
Routed cells in the free area          53.6% (54.3% taps)    53.5% (54.2% taps)
Clock mean, latest, spread (tree)      328.8, 359.4, 34.4    325.5, 346.8, 21.4 ps
Largest gate error after round 4       30.3 ps               14.5 ps
Hold buffers, tree and global route    1,971 and 231         1,917 and 218
Change stage, func                     13 cells              8 added, 107 changed
Change stage, shift                    98 hold buffers       9 hold buffers
Setup, func SS                         +19.4 ps              +18.5 ps
Hold, func FF                          +4.3 ps               +5.6 ps
Hold, shift TT                         +9.1 ps               +7.9 ps
Hold, shift FF                         -5.7 ps, 11           -6.4 ps, 11
Slew, worst pin at FF                  0.31 ns               0.3197 ns (limit 0.32)
Clock skew, port skew (SS)             n/a, 18.3 ps          34.9 ps, 19.3 ps
Power at TT                            27.7 mW               27.7 mW
Static drop, VDD and VSS               2.53% and 1.96%       2.51% and 1.90%
DRC                                    18 M8.L.1 markers     0
Vt mix, SLVT and RVT                   9.9%, 63.7%           9.9%, 63.6%
Leakage at TT (Vt report)              441.3 uW              440.3 uW
Planted faults                         not run               11 of 11 caught
Sign-off                               FAIL, 27 groups pass  FAIL, 29 groups pass
=====================================  ====================  ====================

The power and the drop rest on the specified SRAM power and are estimates.
The clean-3 clock skew was not read. The Vt report of the final database
is the following.

.. code-block:: text

   Flavour     Cells  Percent   Leakage uW  Percent
   SLVT         5340     9.9%       361.45    82.1%
   LVT         14221    26.5%        69.83    15.9%
   RVT         34175    63.6%         9.06     2.1%
   Total       53736   100.0%       440.33   100.0%

3. Sign-off
===========

The sign-off run ended as follows.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 456 s
           fail hold/shift/FF: -0.006388 ns (at least 0), u_regs.response_data[6]$_SDFFE_PP0P_/QN
                to apb_prdata[6]$_SDFF_PN0_/D; 11 of 23997 endpoints miss, by 0.02085 ns in all
   FAIL  drc          3 of 4 items passed, 1061 s
           fail pending/*: nothing fails under the pending row tnr:drc: remove the row
   PASS  faults       11 of 11 items passed, 186 s
   SIGNOFF FAIL tnr (not signed off): 28 passed; failed: drc; open: slack; not applicable: frozen,
                antenna, levels, record

The layout passes the deck: drc fails only because the pending list still
held its row from run clean-3. The own checks pass on the final database
(four-state reset, Vt mix, scan shift, floorplan rules with the routed
cells at 53.5% of the free area). The worst endpoints, listed by
``scripts/path_excerpt.py`` from the sign-off's timing tables, are these.

.. code-block:: text

   setup func SS, 4 worst endpoints
    slack ps  unit      start                                            end
        18.5  u_gyro    u_gyro.axis[1]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[15]$_DFF_P_/D
        28.3  u_coord   u_coord.u_setup.u_mac.feed_last_q$_SDFF_PN0_/QN  u_coord.u_setup.u_mac.partial_q[23]$_DFF_P_/D
        29.8  u_gyro    u_gyro.axis[1]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[13]$_DFF_P_/D
        30.1  u_coord   u_coord.u_setup.u_mac.feed_last_q$_SDFF_PN0_/QN  u_coord.u_setup.u_mac.partial_q[36]$_DFF_P_/D

   hold func FF, 4 worst endpoints
    slack ps  unit      start                                            end
         5.6  u_pair    u_pair.bank_data[2][36]$_DFF_P_/QN               u_pair.u_bank2.u_ram/wd_in[36]
         5.7  top       u_coord.in_cur[2]$_DFF_P_/QN                     c0_cur[2]$_DFF_P_/D
         6.2  u_pair    u_pair.bank_data[0][49]$_DFF_P_/QN               u_pair.u_bank0.u_ram/wd_in[49]
         6.7  u_pair    u_pair.pack_cur[3][3]$_DFF_P_/QN                 u_pair.write_cur[33]$_DFF_P_/D

   hold shift FF, 4 worst endpoints
    slack ps  unit      start                                            end
        -6.4  top       u_regs.response_data[6]$_SDFFE_PP0P_/QN          apb_prdata[6]$_SDFF_PN0_/D
        -3.3  top       u_regs.response_data[13]$_SDFFE_PP0P_/QN         apb_prdata[13]$_SDFF_PN0_/D
        -2.1  top       u_regs.response_data[1]$_SDFFE_PP0P_/QN          apb_prdata[1]$_SDFF_PN0_/D
        -2.1  top       u_regs.response_data[30]$_SDFFE_PP0P_/QN         apb_prdata[30]$_SDFF_PN0_/D

4. Diagnosis
============

Hold in shift at FF. OpenSTA was run with the FF Liberty alone, the shift
constraints and the SPEF, once on the database that the change stage's
shift session read (with the SPEF that it extracted) and once on the final
database. The path to ``apb_prdata[6]`` had +6.6 ps on the first and -6.4
ps on the second. The clk side and the data moved by under 0.5 ps. The
pclk side moved by 12.9 ps: each of the 17 delay buffers in front of the
pclk tree came out 0.3 to 1.7 ps slower once the block had been routed
whole again after the change. Loading the slow corner as well in that
session changed nothing on this path. The paths between the two clocks are
timed in shift mode only, and are the ones that rest on that chain. The
change stage's shift session now repairs them against 23 ps of hold
uncertainty in place of 8 (commit 79e8856).

Slew at FF. The worst pin, the scan enable of ``u_search.window[0][13]``,
reached 0.3197 ns against 0.32. It is the far end of a net of 87 scan
enable pins (115 fF at FF) driven by a ``BUFx24``, whose own output slew is
21 ps: the rest is the wire's resistance to the far pins. The change
stage read 0.253 ns on the same pin, so the whole route after the change
added 26%, more than the change's 10% margin covers. This is a weakness
of the buffer tree that placement builds for ``scan_en``: leaf nets of that
size depend on how their wire is routed. Over all input pins above 200 ps
at FF, the final route read up to 28.5% more than the change stage (99%
of them within 24.8%). The change stage now repairs slew and capacitance
with a 30% margin (commit 4f18b29); on the routed database of this run its
func session inserted 98 buffers in 95 nets for it.

5. Clock tree
=============

The gate feed of commit 7a668cd brought the register arrivals within 21.4
ps of their mean at the tree stage (target 30 ps), with the latest register
at 346.8 ps (target 360 ps). The largest gate error fell from 30.3 to 14.5
ps, as in run cts-exchange. The hold buffers of the tree stage fell from
1,971 to 1,917.
