.. ===========================================================================
.. power_run4.rst  Recorded run of release 1.1, run power-4
.. ===========================================================================

=====================================================
Run power-4: Recorded Run of Release 1.1
=====================================================

1. Run
======

Run power-4 took the clone of run power-3, with its placement, clock tree
and route, to commit 9bde75c, whose only flow change is in the change
stage. ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` then ran every stage
from the change stage on (22:33 to 00:00), the hand-off views and
sign-off (to 00:28). The stages up to the route have the same inputs as
in run power-3, so their databases were kept. That sign-off failed only
``electrical``, on the pending row of the slew, which nothing failed under
any more.

The views were then built with ``make handoff-views`` and committed
(commit d30fc18), with the slew and rebuilt rows removed from
``signoff/pending``, and ``make signoff JOBS=8 SIGNOFF_FLAGS=--record``
ran again at commit 3e09223 on the same build (00:30 to 00:52). Between
commits 9bde75c and 3e09223 the flow changed in one comment of the change
stage only, so no stage ran again. That sign-off is the one recorded in
``runs/signoff.csv``.

It ended **SIGNOFF PASS** with 30 groups passed (``frozen``, ``antenna``,
``levels`` and ``record`` not applicable; ``record`` was written, not
compared). The own checks passed except the utilization, which stays
open under its pending row. Section 7 gives a later sign-off with the
release bars.

2. Cause and Fix
================

In run power-3, 25 to 32 pins of one net, ``net6225``, were over the slew
limit of 0.32 ns, up to 0.3728 ns at FF. The change stage's slew repair
had put ``load_slew6240`` (``BUFx16f``) on it with 87 loads over a 32 um
box, and timed it at its pin loads: the session reads the extraction of
the routed block, and a net that the repair makes has none.

The change stage now times the nets that its repair made on the estimate
from their global routes, once the touched nets are routed globally, and
repairs them again with the same 30% margin. Every net that was there
before the session is held (``dont_touch``) during that repair and
released after it. In the ``func`` session, 3 of the 371 new nets were
over, and 3 buffers were added, one of them ``wire6611`` (``BUFx16f``),
which took 64 of the loads of ``net6225``. In the ``shift`` session none
of the 471 new nets was over. The stage report still reads the
extraction, from before that check.

Sign-off's worst slew is now 0.2611 ns at FF and 0.2527 ns at TT, on
``_68306_/A``, with no pin over the limit in either mode. The net
``net2044`` (102 loads on ``place2044``), which run power-3 left between
0.31 and 0.32 ns at FF, is under the worst figure as well.

The route after the change stage took setup at SS from 0 ps in the
change sessions to -24.0 ps (-20.7 ps in run power-3). The Vt stage moved
10 clock drivers to SLVT (one more returned for hold) and 4 cells on paths
under the margin one class down, which took the worst setup to +12.1 ps on
its own extraction, and then moved 13,362 cells up a class. Sign-off reads
+10.5 ps.

3. Figures
==========

The sign-off figures at TT in ``func`` over the window of 19,075 to
255,762 ns are compared in the following table.

==========================  ==========  ==========  ==========  ===========
Figure                      power-base  power-3     power-4     Target
==========================  ==========  ==========  ==========  ===========
``power_mw``                27.724      22.503      22.499      26.3
``clock_power_mw``          8.101       5.209       5.208       6.8
``leakage_power_mw``        0.1808      0.0408      0.0406      0.075
Hold at FF, both modes      +3.8 ps     +9.2 ps     +9.3 ps     +6 ps
Setup at SS                 +19.0 ps    +10.5 ps    +10.5 ps    0
Clock-pin slew at TT        --          59.1 ps     58.6 ps     60 ps
Worst slew at FF            --          0.3728 ns   0.2611 ns   0.32 ns
Routed cells, free area     53.8%       51.0%       51.0%       54% +- 1
Vt mix, SLVT and RVT        9.9, 63.7%  4.2, 88.5%  4.2, 88.6%  28, 35%
Drop                        --          2.56%       2.56%       3%
Cells                       --          52,604      52,608      --
==========================  ==========  ==========  ==========  ===========

The clock network by part (mW, ``scripts/clock_power.tcl`` on sign-off's
power of each instance) is given in the following table.

==========================  ==========  ==========
Part                        power-3     power-4
==========================  ==========  ==========
Upper levels and root       1.201       1.200
Gate feeds                  1.261       1.261
Gates                       0.284       0.284
Tree below the gates        0.520       0.520
Leaves below the gates      1.241       1.240
Leaves on the free clock    0.430       0.430
SRAM feeds                  0.239       0.239
``pclk`` tree               --          0.034
==========================  ==========  ==========

4. Timing
=========

The worst endpoints (``scripts/path_excerpt.py``) are listed below.

.. code-block:: text

   setup func SS, 10 worst endpoints
    slack ps  unit      start                                            end
        10.5  u_blend   pix_out_tready                                   u_blend.queue_fill[3]$_SDFF_PP0_/D
        10.9  u_band    u_band.c1_word_pair_even[1]$_DFF_P_/QN           u_band.u_fetch.g_buffer[0].u_gate_buffer.u_icg/ENA
        11.8  u_coord   u_coord.u_setup.mac_result[6]$_DFF_P_/QN         u_coord.u_setup.column_mv[26]$_DFF_P_/D
        12.1  u_band    u_band.c1_word_pair_odd[1]$_DFF_P_/QN            u_band.u_bank3.u_ram/addr_in[6]
        13.5  top       status_gyro_count[1]$_SDFF_PN0_/QN               gyro_ready$_SDFF_PN0_/D
        14.2  u_coord   u_coord.u_setup.mac_result[6]$_DFF_P_/QN         u_coord.u_setup.column_mv[25]$_DFF_P_/D
        15.2  u_band    u_band.c1_word_pair_odd[1]$_DFF_P_/QN            u_band.u_bank3.u_ram/addr_in[2]
        15.5  u_search  u_search.segment_sum[6][0]$_DFF_P_/QN            u_search.segment_sum[6][12]$_SDFF_PP0_/D
        17.4  u_band    u_band.c1_word_pair_even[1]$_DFF_P_/QN           u_band.u_fetch.g_buffer[1].u_gate_buffer.u_icg/ENA
        19.3  u_search  u_search.segment_sum[7][0]$_DFF_P_/QN            u_search.ranked_sad[79]$_DFF_P_/D

   hold func FF, 10 worst endpoints
    slack ps  unit      start                                            end
         9.3  u_blend   u_blend.tag[3]$_DFF_P_/QN                        u_blend.tag[7]$_DFF_P_/D
        10.3  u_pair    u_pair.u_segment.first_column[4]$_SDFF_PP0_/QN   u_pair.u_segment.second_word[3]$_DFF_P_/D
        10.5  u_pair    u_search.difference[5][1]$_DFF_P_/QN             u_pair.g_window[1].u_stream.entry[62]$_DFF_P_/SI
        10.8  u_search  u_search.u_minimum.level1[0][2]$_DFF_P_/QN       u_search.u_minimum.level1[2][2]$_DFF_P_/SI
        10.8  u_blend   blend_current_data[52]$_DFF_P_/QN                u_blend.current_hold[52]$_DFF_P_/D
        11.0  u_pair    u_pair.g_window[1].u_stream.slot_base[0]$_SDFFE_PP0P_/QN u_pair.g_window[1].u_stream.next_base[0]$_SDFF_PP0_/D
        11.3  u_blend   blend_current_data[48]$_DFF_P_/QN                u_blend.current_hold[48]$_DFF_P_/D
        11.5  u_gyro    u_gyro.u_divide.divisor[15]$_DFF_P_/QN           u_gyro.low_entry[62]$_DFF_P_/SI
        11.7  top       c0_u[17]$_DFF_P_/QN                              c0_x[0]$_DFF_P_/SI
        11.8  u_blend   blend_current_data[56]$_DFF_P_/QN                u_blend.current_hold[56]$_DFF_P_/D

The worst hold endpoints in ``shift`` at FF are the same ten, with the
same slacks.

5. Own Checks
=============

The four-state reset simulation, the Vt mix (SLVT 4.2%, RVT 88.6%), the
scan shift (12 chains of 958 to 959 flops) and the floorplan rules
passed, with the utilization open at 51.0% of the free area (51.7% with
taps).

6. Views
========

The abstract, the constraints and the timing models of both modes at
SS, TT and FF were built one session a corner and committed in
``views/``. The timing models come from constraints without driving
cells. At ``apb_prdata[0]`` the first entry of the clock-to-output table
in ``func`` reads 506.8 ps at SS, 362.4 ps at TT and 281.0 ps at FF.

7. Release Bars
================

``signoff run signoff/tnr.toml -j 4 --release`` on the same build at
commit cfe574f, in a folder of its own (01:00 to 01:33), ended as follows.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tnr: 31 passed; not applicable: frozen, antenna, levels

The sign-off command reads only its own rows of ``signoff/pending``, and
the utilization row is one of the project's own checks, so the release
bars pass. The project's rule still names no release while any row
stands in ``signoff/pending``, so release 1.1 is not named.

8. Open
=======

* Utilization 51.0%, a conflict with the fixed outline, not padded.
* Mutants: three survive the locked bench (two from release 1.0, and
  ``busy`` in the ``row_du1`` gate enable, proved equivalent by ``make
  prove-setup-idle`` on the RTL), while both mutant groups pass their
  limits (29 of 30 and 18 of 20 caught).
