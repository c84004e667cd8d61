.. ===========================================================================
.. route_full.rst  First routed block and complete sign-off run
.. ===========================================================================

===============================================
Run route-2: Routed Block and Complete Sign-Off
===============================================

1. Run
======

The database of run route-2 (flow of commit 4c9e640, placement of run
full-4, clock tree and global route as in run clock-gate-feed) went through
``make route`` and ``make finish`` and then one complete ``signoff run
signoff/tnr.toml --record`` in both modes at SS, TT and FF. The own checks
ran on the final database. The sign-off run was repeated with the open
items written into ``signoff/pending`` and the bench fix below, at commit
cb05b5c, and a third time at commit 14bd64c, which ended SIGNOFF OPEN with
25 groups passed and routing, slack, electrical and the RTL comparison open.
The drop was 0.43% (3.0 mV) at TT and DRC found no violation.

2. Detailed Route
=================

The detailed router took 170.3 minutes at 8 threads, with a peak of 21.6 GB,
and left 2 violations. Its count by pass is listed in the following table.

=============  ===========  =============
Pass           Violations   Minutes
=============  ===========  =============
0              16,457       36.0
1              2,076        51.4
2              1,336        30.3
3              40           14.1
4              8            2.3
5 to the end   2            29.7 in all
=============  ===========  =============

The two markers are M4 spacing between the ``rdata[0]`` wire of band banks 0
and 1 and the top edge of banks 2 and 3 below them. The banks of each band
column abut with no gap (bank 2 ends at y = 105.84 um where bank 0 begins),
and the ``rd_out[0]`` pin lies 0.048 um above the bank's lower edge, so its
wire cannot keep its spacing to the bank below. A gap of one macro grid step
(2.16 um) between stacked banks is the fix. No later pass moved them, so the last half hour was spent on two markers, and the iteration
limit should be lowered. The route has 309.1 mm of wire and 581,233 vias.
The finish stage wrote the GDS with no via lost, and the SPEF.

3. Sign-Off
===========

The first complete run took 38 minutes at 6 jobs and passed every group
except five. Twelve further groups failed only because their pending rows
still said that no routed database existed. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   OPEN  routing      5 of 6 items passed
   fail rules/Metal_Spacing/M4: 2 ... u_band.u_bank0.rdata[0] at 47.596 105.864 um ...
   OPEN  electrical   6 of 13 items passed
   fail slew/func/SS: 29 pins over; worst _86102_/A 1.713 ns (at most 0.32)
   fail port_buffers: 20 ports meet logic with no buffer or pad between
   OPEN  slack        32 of 36 items passed
   fail hold/shift/SS: -0.18715 ns, scan_in[7] to u_blend.rows_delay[1]$_SDFF_PP0_/SI; 328 of 23944 endpoints miss
   fail hold/func/SS: -0.000813 ns ...; 1 of 23876 endpoints miss
   OPEN  rtl          3 of 6 items passed
   OPEN  gatesim      10 of 20 items passed
   figures: power_mw=23.192 setup_slack_ns=0.010622 hold_slack_ns=-0.18715 cell_area_um2=9045.9

The five open groups have the following causes.

#. Routing. The two M4 markers of section 2.
#. Electrical. Synthesis leaves one tie cell for the block, and it fed the
   pass buffers of all 20 constant outputs across the die with a slew of
   1.71 ns. The flow now gives each load its own tie cell. The 20 ports
   without a buffer are now buffered in placement.
#. Slack. Every setup check passes, with 10.6 ps to spare. In shift mode the
   tester drives both clocks in phase, but the pclk tree was about 250 ps
   shorter than the clk tree, so 316 paths from the APB registers to core
   data inputs and 12 scan inputs missed hold. The flow now delays pclk to
   the clk register mean. One scan input misses by 0.8 ps in func at SS.
#. RTL comparison. Synthesis maps register arrays through memories, whose
   flops lose their names, so 920 registers of the RTL have no partner and
   the registers fed from them differ. The final netlist is proved equal to
   the synthesized one by the equivalence group.
#. Gate-level bench. The final netlist failed from two of its three
   power-up states, because the bench's pixel and record sinks counted a
   beat in cycle 1, before the first reset had acted. The bench now counts
   outputs only after that reset, and the repeated run passed all 20
   gate-level runs on the synthesized and final netlists.

4. Own Checks
=============

The own checks on the final database gave the following results.

====================  =================================================
Check                 Result
====================  =================================================
scan shift            PASS, 12 chains of 960 to 961 flops, 11,529 flops
four-state reset      PASS, no control output unknown in 923 cycles
Vt mix                PASS, SLVT 6.2%, RVT 68.1%, 210.1 uW at TT
floorplan rules       6 of 6, placed utilization 53.1%
====================  =================================================

The floorplan check had stopped on the routed database at first, because it
decoded wire patches wrongly, and it counted fill as placed area. Both are
fixed.

5. Run route-3
==============

Run route-3 took the flow of commit 3f26ae0 (port buffers, SRAM clocks
ahead of the registers and chains ordered by clock leaf) from global
placement to the first detailed-route pass. Its figures are compared with
those of run route-2 in the following table.

=================================  ============  ============
Figure                             route-2       route-3
=================================  ============  ============
register arrival about the mean    34.3 ps       21.3 ps
SRAM clock pins                    396 to 418    335 to 344
hold buffers after the tree        8,897         2,291
cells after global route           60,364        53,501
cell area after global route       9,045.9 um2   8,478.5 um2
setup and hold WNS, global route   0.0, 0.0      0.0, 0.0
M2 usage, global route             42.1%         42.7%
first detailed-route pass          16,457        17,331
=================================  ============  ============

The first pass was not faster with fewer cells, so the pin count is not
what holds up the router. The run was stopped after that pass, because it
could not finish in the session, and it has neither the tie cell split nor
the pclk delay.

6. Not Checked
==============

The hand-off views were written only on a stand-in database. Hold was
repaired in the flow with the scan enable free in the functional
constraints, and the shift constraints were not read by the flow.
