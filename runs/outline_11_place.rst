.. ===========================================================================
.. outline_11_place.rst  Placement and global route of release 1.1's outline
.. ===========================================================================

=====================================================================
Run outline-1: Placement and Global Route of Release 1.1's Outline
=====================================================================

1. Run
======

Run outline-1 is the build of release 1.1's outline (specification,
section 11.1), from an empty build folder: synthesis at the RTL freeze
(commit 43dce17), then the floorplan, grid, placement, clock tree and
global route of commit fea82c1, with ``make global-route`` (02:58 to
03:15). It was judged at placement and global route before any later
stage ran. The same build then goes on to the recorded run, because no
input of those stages changed.

The floorplan derives the outline from the frozen scan netlist area
(7,724.1 um2) and the growth of run power-4 (1.066): a die of 190.350 x
126.900 um (24,155 um2) against release 1.0's 194.022 x 129.330 um, with
15,253.7 um2 of free area for a target of 15,247.9 um2 (planned
utilization 54.0%). The macros keep their arrangement and orientations,
and the floorplan places 3,721 taps (3,867 before). The layout picture of
the globally routed database is ``runs/tnr_outline1_place.png``.

2. Figures
==========

The figures of run outline-1 and of the build that runs power-3 and
power-4 share up to the route (release 1.0's outline, same netlist) are
listed in the following table. Setup is at SS and hold at SS and FF, on
placement parasitics at placement and after the tree, and on global-route
parasitics at global route, each after its stage's repair.

===============================  ===================  ===================
Figure                           power-3 and power-4  outline-1
===============================  ===================  ===================
Die                              194.022 x 129.330    190.350 x 126.900
Free area                        16,142.5 um2         15,253.7 um2
Placed setup WNS at SS           -37.7 ps             0.0 ps
Placed setup TNS at SS           -362.7 ps            0.0 ps
Placed cell area                 7,704.1 um2          7,701.7 um2
Setup WNS at SS, tree            0.0 ps               0.0 ps
Cell area, tree                  8,126.6 um2          8,109.8 um2
Setup WNS at SS, global route    0.0 ps               0.0 ps
Hold WNS at SS and FF            0.0 ps               0.0 ps
Global-route overflow            0                    0
Cell area, global route          8,146.6 um2          8,148.8 um2
Cells, global route              51,763               51,777
===============================  ===================  ===================

The cell area after global route is 2.2 um2 (0.03%) over run power-3's at
that stage, so the smaller outline cost no repair area. Placed setup at SS
is met where the shared placement missed by 37.7 ps, since the wires are
shorter in the smaller die.

3. Congestion
=============

The global router's final report gives the use of each layer as follows
(M1 carries no routing).

=====  ===================  ===================
Layer  power-3 and power-4  outline-1
=====  ===================  ===================
M2     43.57%               47.13%
M3     31.04%               33.54%
M4     22.63%               25.11%
M5     6.95%                8.13%
M6     7.81%                7.53%
M7     0.28%                0.07%
Total  17.33%               18.65%
=====  ===================  ===================

The congestion map was drawn by ``scripts/congestion_map.py`` from the
route guides stored in each database, on tiles of 8 x 8 global-route
cells (about 4.6 um), with each layer's capacity less the router's layer
adjustment and the obstructed share. It is an estimate from the guides,
not the router's own count, and it reads high: in run power-3, which
routed with no marker left, 14 M2 tiles and 7 M3 tiles read over 100%.

=====  =====================  =====================  ======================
Layer  Use, power-3 / new     Tiles >= 85%           Worst tile, new (um)
=====  =====================  =====================  ======================
M2     49.6% / 52.7%          63 / 57                1.16 at (93.5, 6.8)
M3     40.8% / 43.7%          30 / 36                1.09 at (57.0, 93.5)
M4     22.2% / 24.5%          2 / 1                  0.85 at (57.0, 88.9)
M5     5.5% / 6.4%            0 / 0                  0.66 at (57.0, 93.5)
M6     6.8% / 6.7%            0 / 0                  0.58 at (79.8, 125.0)
M7     0.2% / 0.1%            0 / 0                  0.11 at (143.6, 75.2)
=====  =====================  =====================  ======================

The map of run outline-1 is ``runs/tnr_outline1_place.png``'s companion
``runs/tnr_outline1_congestion.png`` (north up, each tile coloured by its
worst layer: dark blue empty, blue 50%, green 70%, yellow 85%, red 100% and
over). The hot tiles lie where they lay in run power-3: along the south edge
between x = 80 and 98 um, under the APB and gyro pins; along the west
edge at y = 89 um, under the pixel input pins; and in the channel of the
band cluster at x = 52 to 57 um, y = 89 to 98 um, which carries the word
select. The denser outline adds 2 to 3 points of use on M2 to M4 and no
new hot region, so nothing in the map asks for a change before the
route.

4. Drop Estimate
================

Sign-off's drop analysis needs a routed block (on the globally routed
database it stops with "extraction found no routed net"), so the drop of
the new grid with the new feed points was estimated by
``scripts/ir_estimate.tcl``: OpenROAD's ``analyze_power_grid`` at TT, on
placement parasitics with an input activity of 0.03, the macros at the
specified 0.9 and 0.6 mW, M8 and M9 at the extraction rules' resistance,
and the feed points of ``scripts/power_sources.py``. The same estimate was
run on run power-3's globally routed database and on run power-4's final
database, whose drop sign-off measured.

==========================================  ==========  ==========
Database                                    VDD         VSS
==========================================  ==========  ==========
power-4 final, sign-off (workload)          2.56%       1.74%
power-4 final, estimate                     2.82%       2.36%
power-3 global route, estimate              2.81%       2.38%
outline-1 global route, estimate            3.25%       2.80%
outline-1, predicted (sign-off x ratio)     2.96%       2.05%
==========================================  ==========  ==========

The worst node of VDD is the clock-gate feed of the north pair banks, in
the channel of the pair cluster at (140.5, 108.8) um, as in run power-4
(there at the south pair banks, (148.6, 98.55) um). The channel's VDD
straps have no feed point of their own: the VDD points nearest to it lie
3.3 um west of its west edge, over ``u_pair.u_bank0``, and 4.6 um east of
the east bank, as they did in release 1.0's outline; the VSS lattice has
a point in the channel. The estimate's cells draw 24.9 mW at this
activity on the new database and 32.8 mW on run power-3's, although the
netlist and the stage are the same (that difference was not traced), so
the new grid reads a higher drop on less current, and the prediction of 2.96% on
VDD leaves 0.04 point to the limit. That is the run's main risk: sign-off
runs its drop analysis on the routed database of this build before the
later stages, and a miss there is fixed before they run.

5. Not Checked
==============

Sign-off's drop on the new grid, which needs a routed block, is not in
this record. The estimate of section 4 rests on a uniform activity, not on
the workload, and the map of section 3 on stored guides, not on the
router's count.
