.. ===========================================================================
.. power_run3.rst  Recorded run of release 1.1, run power-3
.. ===========================================================================

=====================================================
Run power-3: Recorded Run of Release 1.1
=====================================================

1. Run
======

Run power-3 took the block through the change stage with ``make finish``
on a clean clone of commit b52759b (an empty build folder, 16:36 to
19:40). Up to that point the flow's inputs are the same as in commit
7a83aed, and the stages repeated run power-2 exactly: 51,763 cells and no
violation after the route, 52,604 cells and -20.7 ps of setup at SS after
the change stage's route. The clone was then moved to commit 7a83aed, and
``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` ran the new Vt stage, the
finishing, the hand-off views and sign-off (19:47 to 20:25). The record
was taken again with ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` at
commit 4d16cdc, which changes only ``signoff/pending``, with the locked
limits in place so that the lock group ran. That last sign-off is the one
recorded in
``runs/signoff.csv``. One sign-off in between, started by a dry run of
make whose flag reached the planted-fault commands, failed those faults
and is not recorded.

It ended **SIGNOFF OPEN** with 28 groups passed. Setup, hold, the clock-pin slew, power, LVS,
DRC, routing, the RTL comparison, equivalence, the gate-level benches,
mutants, crossings and the planted faults passed. ``electrical`` (slew on
one net) and ``rebuilt`` (the views of release 1.0) stayed open under
their pending rows, and the hand-off views were built but not committed.

2. Cause and Fix
================

In run power-2 the change stage met setup in its own sessions, and the
route after it left 15 endpoints at up to -23.8 ps at sign-off. The Vt
stage now repairs on the final wires before it recovers. The func session
moved 40 cells on paths under the 10 ps margin one class down (2 more
returned for hold) and took the worst setup from -24.1 to +12.0 ps on its
own extraction. The recovery then moved 13,404 cells up and kept +11.4 ps.
Sign-off reads +10.5 ps.

The same session moved the drivers of the clock pins over 57 ps at TT to
SLVT: 3 upper-level ``BUFx12f``, 6 SRAM feeds, one ``ICGx5`` and one leaf
``BUFx6f``. Sign-off's worst clock-pin slew at TT is 59.1 ps, against
60.8 ps on 7 pins in run power-2.

The slew over 0.32 ns is on one net, ``net6225``. The change stage's slew
repair put ``load_slew6240`` (``BUFx16f``) on it with 87 loads over a
32 um box, and timed it at its pin loads, because a net that the repair
makes has no extracted wires. The Vt stage moved the driver to LVT, which
did not help, since the slew comes from the wire. A trial on the routed
database split the far half of the loads onto a new buffer and routed only
the two split nets. The router's first pass grew to 936,393 markers at 70%
and the trial was stopped. The fix belongs in the change stage, before its
own full route: its new nets must be timed with estimated wires.

3. Figures
==========

The sign-off figures at TT in ``func`` over the window of 19,075 to
255,762 ns are compared in the following table.

==========================  ==========  ==========  ==========  ===========
Figure                      power-base  power-2     power-3     Target
==========================  ==========  ==========  ==========  ===========
``power_mw``                27.724      22.487      22.503      26.3
``clock_power_mw``          8.101       5.196       5.209       6.8
``leakage_power_mw``        0.1808      0.0396      0.0408      0.075
Hold at FF, both modes      +3.8 ps     +8.0 ps     +9.2 ps     +6 ps
Setup at SS                 +19.0 ps    -23.8 ps    +10.5 ps    0
Clock-pin slew at TT        --          60.8 ps     59.1 ps     60 ps
Slew pins over 0.32 ns      0           32 (FF)     32 (FF)     0
Routed cells, free area     53.8%       51.0%       51.0%       54% +- 1
Vt mix, SLVT and RVT        9.9, 63.7%  4.1, 88.7%  4.2, 88.5%  28, 35%
Drop                        --          2.53%       2.56%       3%
==========================  ==========  ==========  ==========  ===========

The clock network by part (mW, ``scripts/clock_power.tcl`` on sign-off's
power of each instance) is given in the following table.

==========================  ==========  ==========
Part                        power-2     power-3
==========================  ==========  ==========
Upper levels and root       1.197       1.201
Gate feeds                  1.261       1.261
Gates                       0.284       0.284
Tree below the gates        0.520       0.520
Leaves below the gates      1.241       1.241
Leaves on the free clock    0.430       0.430
SRAM feeds                  0.230       0.239
==========================  ==========  ==========

4. Timing
=========

The worst endpoints (``scripts/path_excerpt.py``) are listed below.

.. code-block:: text

   setup func SS, 10 worst endpoints
    slack ps  unit      start                                            end
        10.5  u_blend   pix_out_tready                                   u_blend.queue_fill[3]$_SDFF_PP0_/D
        11.4  u_band    u_band.c1_word_pair_even[1]$_DFF_P_/QN           u_band.u_fetch.g_buffer[0].u_gate_buffer.u_icg/ENA
        11.8  u_coord   u_coord.u_setup.mac_result[6]$_DFF_P_/QN         u_coord.u_setup.column_mv[26]$_DFF_P_/D
        12.8  u_band    u_band.c1_word_pair_odd[1]$_DFF_P_/QN            u_band.u_bank3.u_ram/addr_in[6]
        12.9  u_coord   u_coord.u_setup.u_mac.digit[3]$_DFF_P_/QN        u_coord.u_setup.u_mac.partial_q[27]$_DFF_P_/D
        14.0  u_coord   u_coord.u_setup.mac_result[6]$_DFF_P_/QN         u_coord.u_setup.column_mv[25]$_DFF_P_/D
        14.1  u_coord   u_coord.u_setup.u_mac.digit[3]$_DFF_P_/QN        u_coord.u_setup.u_mac.partial_q[37]$_DFF_P_/D
        14.1  u_search  u_search.segment_sum[6][0]$_DFF_P_/QN            u_search.segment_sum[6][12]$_SDFF_PP0_/D
        14.2  u_coord   u_coord.u_setup.node_mu[5]$_DFF_P_/QN            u_coord.u_setup.delta_mu[31]$_DFF_P_/D
        14.8  u_coord   u_coord.u_setup.u_mac.digit[3]$_DFF_P_/QN        u_coord.u_setup.u_mac.partial_q[35]$_DFF_P_/D

   hold func FF, 10 worst endpoints
    slack ps  unit      start                                            end
         9.2  u_blend   u_blend.tag[3]$_DFF_P_/QN                        u_blend.tag[7]$_DFF_P_/D
        10.1  u_pair    u_pair.u_segment.first_column[4]$_SDFF_PP0_/QN   u_pair.u_segment.second_word[3]$_DFF_P_/D
        10.2  u_pair    u_search.difference[5][1]$_DFF_P_/QN             u_pair.g_window[1].u_stream.entry[62]$_DFF_P_/SI
        10.3  u_pair    u_pair.u_blend_current.entry[98]$_DFF_P_/QN      u_pair.u_blend_current.entry[96]$_DFF_P_/SI
        10.7  u_pair    u_pair.u_blend_current.entry[85]$_DFF_P_/QN      u_pair.u_blend_current.entry[97]$_DFF_P_/SI
        10.7  u_blend   u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_blend.segment_base[1]$_DFF_P_/D
        10.8  u_gyro    u_gyro.u_divide.divisor[15]$_DFF_P_/QN           u_gyro.low_entry[62]$_DFF_P_/SI
        10.9  u_search  u_search.u_minimum.level1[0][2]$_DFF_P_/QN       u_search.u_minimum.level1[2][2]$_DFF_P_/SI
        11.0  u_search  search_current_data[33]$_DFF_P_/QN               u_search.current_hold[33]$_DFF_P_/D
        11.1  u_pair    u_pair.u_blend_current.entry[79]$_DFF_P_/QN      u_pair.u_blend_current.entry[98]$_DFF_P_/SI

   hold shift FF, 10 worst endpoints
    slack ps  unit      start                                            end
         9.2  u_blend   u_blend.tag[3]$_DFF_P_/QN                        u_blend.tag[7]$_DFF_P_/D
        10.1  u_pair    u_pair.u_segment.first_column[4]$_SDFF_PP0_/QN   u_pair.u_segment.second_word[3]$_DFF_P_/D
        10.2  u_pair    u_search.difference[5][1]$_DFF_P_/QN             u_pair.g_window[1].u_stream.entry[62]$_DFF_P_/SI
        10.3  u_pair    u_pair.u_blend_current.entry[98]$_DFF_P_/QN      u_pair.u_blend_current.entry[96]$_DFF_P_/SI
        10.7  u_pair    u_pair.u_blend_current.entry[85]$_DFF_P_/QN      u_pair.u_blend_current.entry[97]$_DFF_P_/SI
        10.7  u_blend   u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_blend.segment_base[1]$_DFF_P_/D
        10.8  u_gyro    u_gyro.u_divide.divisor[15]$_DFF_P_/QN           u_gyro.low_entry[62]$_DFF_P_/SI
        10.9  u_search  u_search.u_minimum.level1[0][2]$_DFF_P_/QN       u_search.u_minimum.level1[2][2]$_DFF_P_/SI
        11.0  u_search  search_current_data[33]$_DFF_P_/QN               u_search.current_hold[33]$_DFF_P_/D
        11.1  u_pair    u_pair.u_blend_current.entry[79]$_DFF_P_/QN      u_pair.u_blend_current.entry[98]$_DFF_P_/SI

5. Own Checks
=============

The four-state reset simulation, the Vt mix (SLVT 4.2%, RVT 88.5%), the
scan shift (12 chains of 958 to 959 flops) and the floorplan rules passed,
with the utilization open at 51.0% of the free area (51.7% with taps).

6. Open
=======

* 25 to 32 pins over 0.32 ns on ``net6225``, worst 0.3728 ns at FF.
* Utilization 51.0%, a conflict with the fixed outline, not padded.
* The views in ``views/`` are those of release 1.0.
