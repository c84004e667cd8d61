.. ===========================================================================
.. outline_11_run3.rst  Recorded run of release 1.1 on its own outline
.. ===========================================================================

==========================================================
Run outline-3: Recorded Run of Release 1.1 on its Outline
==========================================================

1. Run
======

Run outline-3 built every stage from an empty build folder on a new
machine, with the RTL and flow of commit f9f9a50: release 1.1's outline
(190.350 x 126.900 um, the pair cluster placed from the feed lattice) and
the RTL that gates the port outputs with the synchronized resets and holds
a frame start off in the cycle in which a time register changes. ``make
views finish handoff`` ran from 18:45 to 22:15 with 4 threads a stage and
12 in the router. The views were committed with ``make handoff-views``
(commit 0fd933b).

At 22:15 a change of ``design.json`` (one new bench run) made synthesis
stale by date, and ``make handoff-views`` started the stages again. It was
stopped in the route. The rebuilt stages up to global route had the same
inputs and gave the same figures (49,083 synthesized cells, 7,713.5 um2
and 47,540 cells placed, 8,137.4 um2 and 51,738 cells after global route),
so the later databases were marked current with ``make -t``. Synthesis now
depends only on the entries of ``design.json`` that it reads (commit
ac46611).

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` at commit 0fd933b failed
only ``faults``: the planted fault ``gyro_table_overwrite`` no longer
applied to the renamed register behind ``gyro_ready``. With the patch
rebased (commit 647fe91, ``--only faults`` 11 of 11), the same command ran
again on the same build (23:13 to 23:37) and ended as follows. Its figures
are those of ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       11 of 11 items passed, 212 s
   SIGNOFF PASS tnr: 30 passed; not applicable: frozen, antenna, levels, record

The own checks passed, the utilization included:

.. code-block:: text

   xreset_sim: PASS (no control output unknown in 923 clk cycles)
   vt_report: PASS (SLVT 4.8%, RVT 87.8%)
   scan_shift_sim: PASS (12 chains of 958 to 959 flops, 11507 scan flops)
   outline              pass  die 190.350 x 126.900 um, 24155 um2
   utilization          pass  routed cells 8209.5 um2 fill 53.8% of 15253.7 um2 free, 54.6% with taps

2. Stages
=========

The stage reports (``runs/runs.csv``) show no overflow, no router
violation and setup met at every stage. The change stage read +30.6 ps of
setup before its repair (+6.7 ps in run power-4, +22.7 ps in run
outline-2) and added 283 cells. The route after it took setup to -15.9 ps
(-24.0 ps in run power-4). The Vt stage moved 22 cells down a class, which
gave +29.9 ps on its own extraction, then moved 12,819 cells up a class
and took 3,439 back, ending at +13.5 ps. Sign-off reads +13.5 ps.

The change stage's incremental global route writes its congestion report
under an unprintable name in the working folder, not under the name that
it is given. The report of the ``shift`` session names four GCells near
the north and south edges, on the clock nets of the band fetch buffer gate
and the gyro sample gate, with a usage of 200 against 14 to 30 tracks. The
route that followed left no violation, and the figures were not followed
up further.

3. Figures
==========

The sign-off figures at TT in ``func`` over the window of 19,075 to
255,762 ns are compared in the following table.

==========================  ==========  ==========  ===========
Figure                      power-4     outline-3   Target
==========================  ==========  ==========  ===========
``power_mw``                22.499      22.403      26.3
``clock_power_mw``          5.208       5.191       6.8
``leakage_power_mw``        0.0406      0.0430      0.075
Hold at FF, both modes      +9.3 ps     +9.1 ps     +6 ps
Setup at SS                 +10.5 ps    +13.5 ps    0
Clock-pin slew at TT        58.6 ps     55.3 ps     60 ps
Worst slew at FF            0.2611 ns   0.2729 ns   0.32 ns
Routed cells, free area     51.0%       53.8%       54% +- 1
Die area                    25,093 um2  24,155 um2  24,470 um2
Vt mix, SLVT and RVT        4.2, 88.6%  4.8, 87.8%  28, 35%
Drop, VDD and VSS           2.56, 1.74  1.82, 1.94  3%
Cells                       52,608      52,391      --
Wire                        295.4 mm    293.0 mm    --
==========================  ==========  ==========  ===========

The clock network by part (mW, ``scripts/clock_power.tcl`` on sign-off's
power of each instance) is given in the following table.

==========================  ==========  ==========
Part                        power-4     outline-3
==========================  ==========  ==========
Upper levels and root       1.200       1.102
Gate feeds                  1.261       1.351
Gates                       0.284       0.287
Tree below the gates        0.520       0.490
Leaves below the gates      1.240       1.259
Leaves on the free clock    0.430       0.432
SRAM feeds                  0.239       0.234
``pclk`` tree               0.034       0.035
==========================  ==========  ==========

The drop peaks at the pair cluster's bank 0 on VDD (12.7 mV) and at the
clock gate feed of bank 3 on VSS (13.6 mV). Port register skew is 21.9 ps
at SS against 45.5 ps.

4. Timing
=========

The worst endpoints (``scripts/path_excerpt.py``) are listed below. Two of
the setup paths are new with the RTL change: the time registers into the
stripe start gate through ``cover_changed`` (+23.9 ps), and the
synchronized reset into ``mv_valid`` (+27.4 ps).

.. code-block:: text

   setup func SS, 10 worst endpoints
    slack ps  unit      start                                            end
        13.5  u_search  u_search.window[0][10]$_DFF_P_/QN                u_search.difference[1][2]$_DFF_P_/D
        23.9  u_coord   cfg_frame_time[0]$_DFF_P_/QN                     u_coord.u_gate_stripe_index.u_icg/ENA
        24.2  u_coord   u_coord.u_setup.mac_result[13]$_DFF_P_/QN        u_coord.u_setup.column_mu[25]$_DFF_P_/D
        26.7  u_gyro    u_gyro.mul_b[10]$_DFF_P_/QN                      u_gyro.u_multiply.nibble_product[2][17]$_DFF_P_/D
        27.1  u_gyro    u_gyro.mul_b[15]$_DFF_P_/QN                      u_gyro.u_multiply.nibble_product[3][18]$_DFF_P_/D
        27.4  top       rst_n_sync$_DFF_P_/QN                            mv_valid
        27.7  u_gyro    u_gyro.u_multiply.shift_3[0]$_DFF_P_/QN          u_gyro.product[15]$_DFF_P_/D
        27.7  u_blend   rst_n_sync$_DFF_P_/QN                            u_blend.motion_last$_SDFF_PP0_/D
        27.7  u_gyro    u_gyro.mul_b[6]$_DFF_P_/QN                       u_gyro.u_multiply.nibble_product[1][15]$_DFF_P_/D
        28.2  u_gyro    u_gyro.axis[0]$_SDFFE_PN0P_/QN                   u_gyro.mul_a[15]$_DFF_P_/D

   hold func FF, 10 worst endpoints
    slack ps  unit      start                                            end
         9.1  u_search  u_search.u_minimum.level2[0][21]$_SDFF_PN1_/QN   u_search.u_minimum.level1[2][14]$_DFF_P_/SI
         9.6  top       u_coord.cover_sum[23]$_DFF_P_/QN                 cover_time[15]$_DFF_P_/D
         9.7  u_blend   blend_current_data[12]$_DFF_P_/QN                u_blend.current_hold[12]$_DFF_P_/D
         9.9  u_gyro    u_gyro.table_addr[2]$_DFF_P_/QN                  u_gyro.u_table.u_ram/addr_in[2]
        10.2  u_gyro    u_gyro.mul_a[14]$_DFF_P_/QN                      u_gyro.u_multiply.product[21]$_DFF_P_/SI
        10.2  u_blend   blend_current_data[55]$_DFF_P_/QN                u_blend.current_hold[55]$_DFF_P_/D
        10.2  u_search  u_search.ranked_sad[99]$_DFF_P_/QN               u_search.ranked_sad[84]$_DFF_P_/SI
        10.5  u_blend   blend_current_data[37]$_DFF_P_/QN                u_blend.current_hold[37]$_DFF_P_/D
        10.8  top       u_regs.response_data[5]$_SDFF_PP0_/QN            cfg_noise[357]$_DFF_P_/SI
        10.9  u_blend   blend_current_data[58]$_DFF_P_/QN                u_blend.current_hold[58]$_DFF_P_/D

The worst hold endpoints in ``shift`` at FF are the same ten, with the
same slacks.

5. Views
========

The abstract, the constraints and the timing models of both modes at SS,
TT and FF were built one session a mode and corner, the models from
constraints without driving cells, and committed in ``views/``. The
sign-off's ``rebuilt`` group found them equal to the build (15 of 15).
The abstract is 190.350 x 126.900 um. Release 1.0's views stay at its
commit.

6. Open
=======

* The release run (a clean checkout with ``--release``) has not run.
* Mutants: three survive the bench (``u_search.active``, ``busy`` in the
  ``row_du1`` gate enable, and the APB request hold outside idle), while
  both groups pass their limits (96.7% overall, 90% in control).
* The change stage's congestion report is lost to the file name fault of
  section 2.
