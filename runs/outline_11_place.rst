.. ===========================================================================
.. outline_11_place.rst  Placement, global route and drop of release 1.1's outline
.. ===========================================================================

=====================================================================
Runs outline-1 and outline-2: Release 1.1's Outline before the Full Run
=====================================================================

1. Runs
=======

Release 1.1's outline (specification, section 11.1) was judged at
placement, global route and on a first routed database before any later
stage ran. Both runs started from an empty build folder, with synthesis at
the RTL freeze (commit 43dce17).

* Run outline-1, commit fea82c1: the derived outline, 190.350 x 126.900 um
  (24,155 um2), with the macros placed as in release 1.0. ``make
  global-route`` (02:58 to 03:15), then ``make route`` (03:27 to 05:10, no
  violation left after 8 passes). Sign-off's drop on the routed database
  failed, and the stages after the route were stopped.
* Run outline-2, commit b526a4e: the same outline with the pair cluster
  placed from the feed lattice (section 3). ``make global-route`` (05:35
  to 05:56), then ``make route`` (05:56 to 07:22, no violation left after
  8 passes), and sign-off's drop on the routed database, which passed.

The floorplan derives the same die in both runs from the frozen scan
netlist area (7,724.1 um2) and the growth of run power-4 (1.066), with
15,253.7 um2 of free area for a target of 15,247.9 um2 (planned
utilization 54.0%). The layout pictures of the globally routed databases
are ``runs/tnr_outline1_place.png`` and ``runs/tnr_outline2_place.png``.

2. Figures
==========

The figures of the two runs and of the build that runs power-3 and power-4
share up to the route (release 1.0's outline, same netlist) are listed in
the following table. Setup is at SS and hold at SS and FF, on placement
parasitics at placement and after the tree, and on global-route
parasitics at global route, each after its stage's repair.

===============================  ==============  ==============  ==============
Figure                           power-3, -4     outline-1       outline-2
===============================  ==============  ==============  ==============
Die (um)                         194.0 x 129.3   190.4 x 126.9   190.4 x 126.9
Pair channel                     24.0 um         24.0 um         33.5 um
Taps                             3,867           3,721           3,834
Placed setup WNS at SS           -37.7 ps        0.0 ps          0.0 ps
Placed setup TNS at SS           -362.7 ps       0.0 ps          0.0 ps
Placed cell area                 7,704.1 um2     7,701.7 um2     7,700.2 um2
Cell area, tree                  8,126.6 um2     8,109.8 um2     8,134.8 um2
Setup WNS at SS, global route    0.0 ps          0.0 ps          0.0 ps
Hold WNS at SS and FF            0.0 ps          0.0 ps          0.0 ps
Global-route overflow            0               0               0
Cell area, global route          8,146.6 um2     8,148.8 um2     8,165.3 um2
Cells, global route              51,763          51,777          52,062
===============================  ==============  ==============  ==============

The cell area after global route is 2.2 um2 (outline-1) and 18.7 um2
(outline-2, 0.23%) over run power-3's at that stage. Placed setup at SS
is met in both, where the shared placement of the larger die missed by
37.7 ps.

3. Drop
=======

3.1 Run outline-1
-----------------

Sign-off's drop analysis needs a routed block (on the globally routed
database it stops with "extraction found no routed net"). Before the
route, the drop was estimated by ``scripts/ir_estimate.tcl``: OpenROAD's
``analyze_power_grid`` at TT on placement parasitics, with an input
activity of 0.03, the macros at the specified 0.9 and 0.6 mW, M8 and M9 at
the extraction rules' resistance, and the feed points of
``scripts/power_sources.py``. It read 3.25% on VDD and 2.80% on VSS on the
globally routed database, against 2.81% and 2.38% on run power-3's, and
predicted 2.96% and 2.05% for sign-off from run power-4's measured 2.56%
and 1.74%. The prediction leaves 0.04 point on VDD, so the drop was
measured on the routed database before any later stage: ``signoff run``
with ``--only power,ir``, on a copy of ``signoff/tnr.toml`` whose ``odb``
names the routed database, in an output folder of its own.

===================  ==============  ==============
Figure               VDD             VSS
===================  ==============  ==============
Drop, sign-off       3.454%          3.096%
Worst node           gate feed of    gate feed of
                     ``g_pack[1]``   ``u_bank0``
At (um)              125.928, 99.09  140.454, 108.54
Power (workload)     22.934 mW
===================  ==============  ==============

Both rails miss the 3% limit. The worst nodes lie in the channel of the
pair cluster, which draws 1.42 mW. Its rows end at the 2 um halos, so no
rail joins the channel to the straps over the banks, and the channel is
fed only through its own M9 straps. Run power-4 had the VSS line of the
lattice (die centre + 50 um, on the strap at x = 145.935 um) 3.3 um inside
the channel's rows, and read 1.74% on VSS. In the smaller die that strap
lies in the east halo, 0.35 um beyond the last row, and the channel's
VSS comes along its straps from the rows south of the cluster: sign-off's
VSS drop along the channel rises from 11 mV at y = 32 um to 21 mV at
y = 104 um, where run power-4 read 1 to 7 mV. The VDD line (die centre +
25 um) lay over the west banks in both dies, and VDD in the channel rose
from 12 to 16 mV in run power-4 to 22 to 24 mV. On the estimate of the
routed database, a VSS point moved onto the next strap inside the rows
brought VSS from 2.80% to 2.39%, and a VDD point in the rows brought VDD
from 3.25% to 2.17 to 2.31%, so each rail needs a point in the channel.

3.2 Fix and run outline-2
-------------------------

The two lines are 25 um apart, and the 24 um channel has 20 um of rows.
The pair cluster is now placed from the lattice (specification, section
11.2): the rows hold the VDD line at the die centre + 25 um and the VSS
line at + 50 um, each widened by half the strap pitch (1.35 um, the most
by which a point moves onto its strap), the strap's half width (0.4 um)
and 0.5 um, which gives a channel of 33.5 um. The cluster keeps its
arrangement, orientations and rows, its west column starts at
x = 99.198 um (106.866 um before) and its east column ends 24.2 um from
the east edge (26.0 um before), and the band cluster, midway between the
west edge and the pair cluster, moves 3.9 um west. The die and the feed
points do not change, and in run outline-2 the VDD points at x = 120.285
um and the VSS points at x = 145.935 um lie 2.4 and 1.5 um inside the
channel's rows. The VSS line at x = 46.035 um now also falls inside the
rows of the band channel.

==========================================  ==========  ==========
Drop estimate (scripts/ir_estimate.tcl)     VDD         VSS
==========================================  ==========  ==========
power-4 final                               2.82%       2.36%
power-3 global route                        2.81%       2.38%
outline-1 placement                         2.52%       2.09%
outline-1 global route                      3.25%       2.80%
outline-2 placement                         2.26%       1.89%
outline-2 global route                      2.17%       2.38%
==========================================  ==========  ==========

On the estimate of run outline-2 the worst VDD node is the bank
``u_pair.u_bank0`` itself, and the worst VSS node a gate feed placed east
of the cluster, at (168.75, 97.20) um, where run power-4's estimate also
had its worst VSS node. The estimate's cells draw 24.0 mW on outline-2's
globally routed database and 32.8 mW on run power-3's at the same
activity, although the netlist and the stage are the same (that
difference was not traced), so its figures compare grids and feed points
only roughly, and sign-off on the routed database decides. It was run as
for run outline-1 and passed on both rails, as follows.

===================  ==================  ====================  ==================
Figure               outline-1           outline-2             power-4 (final)
===================  ==================  ====================  ==================
Drop, VDD            3.454%              1.837% (12.9 mV)      2.561%
Drop, VSS            3.096%              1.976% (13.8 mV)      1.743%
Worst VDD node       channel gate feed   ``u_pair.u_bank0``    channel gate feed
Worst VSS node       channel gate feed   gate feed east of     ``u_pair.u_bank1``
                                         the cluster
Power (workload)     22.934 mW           22.714 mW             22.499 mW
===================  ==================  ====================  ==================

The worst VDD node is now the bank west of the channel at (107.558,
103.248) um, which is fed through the straps over it, and the worst VSS
node the gate feed of ``u_pair.u_bank0`` at (168.75, 97.20) um, in the
rows east of the cluster, which have no VSS line of their own.

3.3 Change stage on run outline-2
---------------------------------

To see the timing on extracted wires before the recorded run, the change
stage ran on run outline-2's routed database in both modes (07:44 to
07:55) and the build stopped there, before its route. The slack that each
session reads before its repair, with its own margins (10 ps of hold), and
the result are listed in the following table, with run power-4's.

===================================  ==============  ==============
Figure                               power-4         outline-2
===================================  ==============  ==============
func, setup worst slack before       +6.71 ps        +22.70 ps
func, hold worst slack before        -1.54 ps        -10.00 ps
shift, hold worst slack before       -35.30 ps       -23.47 ps
Hold after both sessions             +10.01 ps       +10.01 ps
Cells added, func / shift            374 / 471       214 / 264
Cell area after the change           8,233.5 um2     8,221.4 um2
===================================  ==============  ==============

The routed cells after the change fill 53.9% of the free area (8,221.4 of
15,253.7 um2), inside the band of 54% within one point, if the later
stages keep the area, as the Vt stage did in run power-4.

4. Congestion
=============

The global router's final report gives the use of each layer as follows
(M1 carries no routing).

=====  ==============  ==============  ==============
Layer  power-3, -4     outline-1       outline-2
=====  ==============  ==============  ==============
M2     43.57%          47.13%          45.73%
M3     31.04%          33.54%          32.62%
M4     22.63%          25.11%          24.63%
M5     6.95%           8.13%           7.04%
M6     7.81%           7.53%           7.61%
M7     0.28%           0.07%           0.19%
=====  ==============  ==============  ==============

The congestion map was drawn by ``scripts/congestion_map.py`` from the
route guides stored in each database, on tiles of 8 x 8 global-route
cells (about 4.6 um), with each layer's capacity less the router's layer
adjustment and the obstructed share. It is an estimate from the guides,
not the router's own count, and it reads high: in run power-3, which
routed with no marker left, 14 M2 tiles and 7 M3 tiles read over 100%.
The maps are ``runs/tnr_outline1_congestion.png`` and
``runs/tnr_outline2_congestion.png`` (north up, each tile coloured by its
worst layer: dark blue empty, blue 50%, green 70%, yellow 85%, red 100%
and over).

=====  ==========================  ==================  ======================
Layer  Use, power-3 / -1 / -2      Tiles >= 85%        Worst tile, outline-2
=====  ==========================  ==================  ======================
M2     49.6% / 52.7% / 51.8%       63 / 57 / 44        1.13 at (6.8, 88.9)
M3     40.8% / 43.7% / 42.9%       30 / 36 / 35        1.08 at (52.4, 93.5)
M4     22.2% / 24.5% / 24.2%       2 / 1 / 1           0.86 at (52.4, 88.9)
M5     5.5% / 6.4% / 5.5%          0 / 0 / 0           0.69 at (52.4, 88.9)
M6     6.8% / 6.7% / 6.6%          0 / 0 / 0           0.49 at (75.2, 125.0)
M7     0.2% / 0.1% / 0.2%          0 / 0 / 0           0.22 at (57.0, 98.0)
=====  ==========================  ==================  ======================

The hot tiles lie where they lay in run power-3: along the west edge at
y = 89 um, under the pixel input pins; along the south edge between x = 80
and 98 um, under the APB and gyro pins; and in the band channel at x = 52
to 57 um, y = 89 to 98 um, which carries the word select. The denser
outline adds 2 to 3 points of use on M2 to M4, the wider pair channel
takes back about one of them, and no new hot region appears.

5. Not Checked
==============

The figures of sections 2 to 4 come before the change stage's route,
the Vt stage and the final database, whose drop, timing and utilization
the recorded run measures. The
estimates of section 3 rest on a uniform activity, not on the
workload, and the map of section 4 on stored guides, not on the router's
count. The change stage's incremental global route of run outline-1
wrote one congestion marker (capacity 26, use 206) at the chain of 15
``pclk`` delay buffers, which the tree stage stacks by the ``pclk`` pin
(14 in run power-4); that stage was stopped before its route, and the
marker was not followed up.
