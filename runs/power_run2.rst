.. ===========================================================================
.. power_run2.rst  Recorded run of release 1.1, run power-2
.. ===========================================================================

=====================================================
Run power-2: Recorded Run of Release 1.1
=====================================================

1. Run
======

Run power-2 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of commit e5520cc with an empty build folder: every stage from
synthesis to GDS with the change stage and the Vt recovery, the sign-off
command with ``--record``, and the own checks. It took 3 hours 44
minutes (06:58 to 10:42). It ended **SIGNOFF FAIL** with 25 groups passed. It failed
``slack`` (setup at SS), and ``goals`` and ``record`` only because
pending rows of run power-1 no longer had anything failing under them.
``clocks``, ``electrical`` and ``rebuilt`` were open under their
pending rows. The run wrote ``runs/signoff.csv``, which is committed as
the record of release 1.1 work. The hand-off views were built but not
committed, because the block did not sign off.

2. Figures
==========

The sign-off figures at TT in ``func`` over the window of 19,075 to
255,762 ns are compared in the following table.

==========================  ==========  ==========  ==========  ===========
Figure                      power-base  power-1     power-2     Target
==========================  ==========  ==========  ==========  ===========
``power_mw``                27.724      22.604      22.487      26.3
``clock_power_mw``          8.101       5.369       5.196       6.8
``leakage_power_mw``        0.1808      0.0400      0.0396      0.075
Hold at FF, both modes      +3.8 ps     -16.3 ps    +8.0 ps     +6 ps
Setup at SS                 +19.0 ps    +10.8 ps    -23.8 ps    0
Clock pins over 60 ps (TT)  0           106         7           0
Slew pins over 0.32 ns      0           34          32 (FF)     0
Routed cells, free area     53.8%       50.4%       51.0%       54% +- 1
Vt mix, SLVT and RVT        9.9, 63.7%  4.2, 87.9%  4.1, 88.7%  28, 35%
==========================  ==========  ==========  ==========  ===========

The clock network by part (mW, ``scripts/clock_power.tcl`` on sign-off's
power of each instance) is given in the following table.

==========================  ==========  ==========
Part                        power-1     power-2
==========================  ==========  ==========
Upper levels and root       1.228       1.197
Gate feeds                  1.429       1.261
Gates                       0.284       0.284
Tree below the gates        0.519       0.520
Leaves below the gates      1.230       1.241
Leaves on the free clock    0.425       0.430
SRAM feeds                  0.220       0.230
==========================  ==========  ==========

3. Timing
=========

The change stage repaired hold to 10 ps and sign-off reads +8.0 ps at FF in
both modes, so the reads into ``apb_prdata`` that failed in run power-1
pass. Setup met at the change stage's own sessions (0.0 ps worst against
its margin) and fell to -20.7 ps in the route that follows it, and the Vt
recovery kept it at -23.8 ps. Every failing endpoint starts at
``u_pair.u_segment.read_slot[1]``. Its clock arrives 383 ps after the
port and the capture flops' at 325 ps, and the path runs through a
``BUFx16f`` that the slew repair put on an 87-load select net. The
worst endpoints (``scripts/path_excerpt.py``) are listed below.

.. code-block:: text

   setup func SS, 10 worst endpoints
    slack ps  unit      start                                            end
       -23.8  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[96]$_DFF_P_/D
       -20.1  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[103]$_DFF_P_/D
       -20.1  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[99]$_DFF_P_/D
       -19.9  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[88]$_DFF_P_/D
       -17.8  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[86]$_DFF_P_/D
       -15.3  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[108]$_DFF_P_/D
       -15.1  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[89]$_DFF_P_/D
       -15.0  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[98]$_DFF_P_/D
       -11.8  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[79]$_DFF_P_/D
       -10.9  u_pair    u_pair.u_segment.read_slot[1]$_SDFFE_PP0P_/QN    u_pair.u_blend_current.entry[97]$_DFF_P_/D
   
   hold func FF, 10 worst endpoints
    slack ps  unit      start                                            end
         8.0  u_band    u_band.c1_y[6]$_DFF_P_/QN                        u_band.c2_y[6]$_DFF_P_/D
         9.1  u_pair    u_pair.g_window[1].u_stream.slot_base[0]$_SDFFE_PP0P_/QN u_pair.g_window[1].u_stream.next_base[0]$_SDFF_PP0_/D
        10.2  u_pair    u_search.difference[5][1]$_DFF_P_/QN             u_pair.g_window[1].u_stream.entry[62]$_DFF_P_/SI
        10.2  u_pair    u_pair.u_segment.first_column[4]$_SDFF_PP0_/QN   u_pair.u_segment.second_word[3]$_DFF_P_/D
        10.8  u_gyro    u_gyro.u_divide.divisor[15]$_DFF_P_/QN           u_gyro.low_entry[62]$_DFF_P_/SI
        10.9  u_search  u_search.u_minimum.level1[0][2]$_DFF_P_/QN       u_search.u_minimum.level1[2][2]$_DFF_P_/SI
        11.0  u_blend   u_blend.tag[3]$_DFF_P_/QN                        u_blend.tag[7]$_DFF_P_/D
        11.0  u_search  search_current_data[33]$_DFF_P_/QN               u_search.current_hold[33]$_DFF_P_/D
        11.2  u_search  search_current_data[24]$_DFF_P_/QN               u_search.current_hold[24]$_DFF_P_/D
        11.3  u_search  search_current_data[25]$_DFF_P_/QN               u_search.current_hold[25]$_DFF_P_/D
   
   hold shift FF, 10 worst endpoints
    slack ps  unit      start                                            end
         8.0  u_band    u_band.c1_y[6]$_DFF_P_/QN                        u_band.c2_y[6]$_DFF_P_/D
         9.1  u_pair    u_pair.g_window[1].u_stream.slot_base[0]$_SDFFE_PP0P_/QN u_pair.g_window[1].u_stream.next_base[0]$_SDFF_PP0_/D
        10.2  u_pair    u_search.difference[5][1]$_DFF_P_/QN             u_pair.g_window[1].u_stream.entry[62]$_DFF_P_/SI
        10.2  u_pair    u_pair.u_segment.first_column[4]$_SDFF_PP0_/QN   u_pair.u_segment.second_word[3]$_DFF_P_/D
        10.8  u_gyro    u_gyro.u_divide.divisor[15]$_DFF_P_/QN           u_gyro.low_entry[62]$_DFF_P_/SI
        10.9  u_search  u_search.u_minimum.level1[0][2]$_DFF_P_/QN       u_search.u_minimum.level1[2][2]$_DFF_P_/SI
        11.0  u_blend   u_blend.tag[3]$_DFF_P_/QN                        u_blend.tag[7]$_DFF_P_/D
        11.0  u_search  search_current_data[33]$_DFF_P_/QN               u_search.current_hold[33]$_DFF_P_/D
        11.2  u_search  search_current_data[24]$_DFF_P_/QN               u_search.current_hold[24]$_DFF_P_/D
        11.3  u_search  search_current_data[25]$_DFF_P_/QN               u_search.current_hold[25]$_DFF_P_/D
   

4. Own Checks
=============

The four-state reset simulation, the Vt mix (SLVT 4.1%, RVT 88.7%), the
scan shift (12 chains of 958 to 959 flops) and the floorplan rules passed,
with the utilization open at 51.0% of the free area (51.7% with taps).

5. Open
=======

* Setup at SS, -23.8 ps on 15 endpoints. The fix to try is a setup repair
  in the change stage against the routed wires, or Vt moves down a class
  on the failing paths in the Vt stage, which change no wire.
* 32 pins over 0.32 ns at FF, worst 0.3696 ns, after the change stage.
* 7 clock pins at up to 60.8 ps at TT.
* Utilization 51.0%, a conflict with the fixed outline, not padded.
