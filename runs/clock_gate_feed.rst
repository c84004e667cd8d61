.. ===========================================================================
.. clock_gate_feed.rst  Clock gates fed from their own tree
.. ===========================================================================

===========================================
Run route-2: Clock Gates Fed After the Tree
===========================================

1. Run
======

The placed database of run full-4 (commit f8826a7 flow, with the grid as
built) went through ``make cts`` and ``make global-route`` with the flow of
commit 4c9e640. Timing is on placement parasitics after the tree and on
global-route parasitics after global route, at the slow corner for setup
and at both corners for hold, with 4 threads.

2. Cause and Fix
================

Run cts-probe showed that the register spread came from the 192 inferred
clock gates, which the tree builder hangs on a tree of their own and
balances only up to their inputs. The gate and the subtree below it, 44 to
137 ps, were left out. Each gate is now sized to ``ICGx3`` before the tree,
and after it fed again through a ``BUFx4f`` from the point of the gates'
tree whose arrival plus the feed, the gate and the subtree meets the mean of
the free-clock registers. The feed model is fitted to the measured gate
inputs after each of four rounds. The gate error is the mean register
arrival behind a gate less the free-clock mean, as given in the following
table.

============================  ======  ======  =====  =====
Step                          Min     Max     Mean   Sigma
============================  ======  ======  =====  =====
tree as built                 -57.7   48.0    5.6    24.4
round 1 (22.0 + 0.450 ps/um)  -14.6   20.1    3.7    7.2
round 4 (21.4 + 0.409 ps/um)  -13.7   19.2    1.2    6.3
============================  ======  ======  =====  =====

Two earlier forms of the feed were tried on the same tree and dropped. Taps
on the register tree made every register later, by up to 33 ps in a round,
because many gates hung on the same few upper nets. A correction by gate
from the previous round's error moved gates to other taps with other errors
and did not converge (sigma 13.6 ps after one round and 28.7 ps after two).

3. Figures
==========

The figures of the two runs are compared in the following table. Run
route-1 is the first route, on the placement of run full-2.

=================================  ============  ============
Figure                             route-1       route-2
=================================  ============  ============
register arrival about the mean    103 ps        34.3 ps
insertion, mean                    405 ps        384.0 ps
hold buffers after the tree        10,154        8,897
cells after the tree               61,232        59,426
setup WNS after the tree           -143.4 ps     0.0 ps
cells after global route           62,269        60,364
cell area after global route       9,047.2 um2   9,045.9 um2
global route overflow              0             0
setup and hold WNS, global route   -99.9, 0.0    0.0, 0.0
=================================  ============  ============

The spread still misses its 30 ps target. The latest clock pin is the SRAM
``u_pair.u_bank1.u_ram`` at 418.2 ps, because the SRAMs still hang on the
register tree through a buffer beside their pins.

4. Hold Repair
==============

Hold repair took fewer buffers, but not many fewer. The endpoints with less
than 10 ps of hold slack before repair are counted in the following table.

===========================  =========  ===============
Endpoint                     Count      Mean slack
===========================  =========  ===============
scan input of a flop         1,612      -8.0 ps
SRAM write data              531        -35.0 ps
flop data input              253        -34.1 ps
SRAM address                 46         -21.5 ps
SRAM write and chip enable   9          -7.9 ps
===========================  =========  ===============

The SRAM clock pins arrive 396 to 418 ps, 12 to 34 ps after the register
mean, while their inputs need about 50 ps of hold, so each write data input
takes several buffers. The scan inputs fail by a few ps where consecutive
flops of a chain sit on different clock leaves. The next changes are to
clock the SRAMs ahead of the registers and to order each chain by clock
leaf after the tree.

5. Not Checked
==============

The register spread is the late arrival at the slow corner on placement
parasitics. It has not been measured on the routed database.
