.. ===========================================================================
.. function.rst  Function group on the full-height bench
.. ===========================================================================

=================================================================
Runs function-1 and function-2: Function Group, Full-Height Bench
=================================================================

1. Runs
=======

Both runs are ``signoff run signoff/tnr.toml --only
lock,design,bench,coverage,mutants -j 4``, each with an output folder of its
own, on the RTL of commit e465d38. Run function-1 had that RTL as uncommitted
changes of the same content, and run function-2 the commit itself. The bench
is the one that this record describes. Its ``workload`` run is one frame of
two full-height stripes (256 x 2,160), and the new run ``wide`` is one frame
of 30 stripes (3,840 x 16) that also meets ``ERRORS`` and ``MESH_LOADED``
writes with their core events on the exact cycle. Both runs ended SIGNOFF
PARTIAL with every selected group passed. Run function-2 differs from
function-1 only in the ``residual`` case, which gained one block at the top
of the SAD range to answer a survivor of function-1.

The report lines of run function-2 are these.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 517 s
           note: survivor 2 (all): rtl/tnr_search.sv:128: u_search.active stuck at 1
           note: survivor 111 (control): rtl/tnr_regs_apb.sv:58: 'state == IDLE' stuck at 1
                 in '(state == IDLE) & ~core_reset_seen', in the logic of u_regs.u_apb.start_access
   figures: bench_stripe_fill_cycles=1747 bench_steady_from_ns=19075 bench_steady_to_ns=2.5576e+05

2. Figures
==========

The figures of the two runs and of the last function run of the previous
bench, on the RTL before commit e465d38, are compared in the following table.

=============================  ====================  ====================  ====================
Figure                         Previous bench        function-1            function-2
=============================  ====================  ====================  ====================
Bench runs                     10 pass               11 pass               11 pass
Lines covered                  98.875% (1846/1867)   98.876% (1848/1869)   98.876% (1848/1869)
Branches covered               98.37% (845/859)      98.37% (845/859)      98.37% (845/859)
Mutants, all                   29 of 30 (96.7%)      28 of 30 (93.3%)      29 of 30 (96.7%)
Mutants, control               20 of 20 (100%)       19 of 20 (95%)        19 of 20 (95%)
``stripe_fill_cycles``         1,747 (projected)     1,747 (measured)      1,747 (measured)
RTL simulation, all runs       1.4 s                 4.2 s                 5.7 s
Bench, coverage, mutants       155, 158, 441 s       134, 136, 508 s       175, 179, 517 s
=============================  ====================  ====================  ====================

The mutant draw changed with commit e465d38, so the control survivor is new
and not a loss of the bench. Run function-1 had a third survivor, bit 8 of
the unused candidates' constant SAD (0xFFFF) inverted in the first compare
of ``lowest4`` in ``tnr_search_minimum``. It shows only when the last
candidate wins with a SAD above 0xFEFF, so ``residual`` now holds one white
block over a black reference in which only the last candidate sees a grey
pixel (SAD 65,322). Run function-2 caught it in that run.

3. Measured Figures
===================

The fill of each stripe is measured on its own rows, with no projection. It
runs from the later of the previous stripe's last output and the stripe's
first offered pixel, or from the start of the ``CTRL.ENABLE`` write for the
first stripe after it, to the stripe's last output pixel or record, less one
cycle a pixel. Every stripe counts toward the figure. The radius builds are
``tests/run_bench.sh --radius 2`` and ``--radius 3``, whose 11 runs all
passed bit-exact against cases written for those radii.

==========  ==========================  ====================  =================
Radii       Stripe 0, from the enable   Stripe 1, mid-frame   Worst steady row
==========  ==========================  ====================  =================
1 x 1       1,747                       1,702                 128 cycles
2 x 2       1,875                       1,830                 128 cycles
3 x 3       2,003                       1,958                 128 cycles
==========  ==========================  ====================  =================

Each radius step adds one row (128 cycles) of search lag. In ``wide``,
stripes 2 to 29 take 1,701 or 1,702 cycles of fill. The limit is 6,000.

The latency from coordinate (C0) to warped pixel (C7) was 7 cycles for every
pixel of every run, at all three radii, against the limit of 8. It is
checked by an assertion bound into the RTL, which ``make bench`` compiles and
sign-off's bench does not.

The power window of ``workload`` covers output rows 64 to 2,096 of stripe 0,
from 19,075 to 255,762 ns (260,096 cycles), in which the output and the input
each move one pixel every cycle (100.00% duty). The previous window, 3,200
to 50,600 ns over three frames of 32 rows, ran at about 71% output duty.

4. Run Times
============

The RTL run times in the ``make bench`` build are given in the following
table. The gate-level times are estimates from the previous bench on the
synthesized netlist, where ``workload`` (56,087 cycles) took 17.7 to 19.9 s,
about 3,000 cycles a second.

=====================  ==========  =========  ==========================
Run                    Cycles      RTL        Gate level, estimated
=====================  ==========  =========  ==========================
``workload``           567,801     2.6 s      190 s a start
``wide``               118,680     0.8 s      40 s a start
nine others            221,366     1.1 s      75 s a start
=====================  ==========  =========  ==========================

Gate-level simulation runs each run from four starts on two netlists, so the
bench takes about 40 minutes of processor time there, against about 12 for
the previous bench. In the function group, ``workload`` took 4.7 s in run
function-2 on a loaded machine.

5. Checks Seen to Fail
======================

Each new or strengthened check was run once on a copy of the RTL with one
planted fault, made outside the repository, and failed as listed below.

====================================================  ==============  ==================================================
Planted fault                                         Run             First error
====================================================  ==============  ==================================================
``ERRORS`` clear wins over a set in the same cycle    ``wide``        an error set in the cycle of the clearing write
                                                                      was lost
Mesh command judged after a swap in the same cycle    ``wide``        ``MESH_LOADED`` bit 1 set at the swap of stripe 12
                                                                      ended without PSLVERR (offer at A+2)
Sideband check also on discarded pixels               ``core_reset``  read of ``ERRORS`` gave 00000001, expected 0
Two more stages between C7 and the pair buffer        ``errors``      latency assertion, 9 cycles, limit 8
Bit 9 of ``u_blend.row`` stuck at 0                   ``workload``    ``tuser`` wrong at row 512 of stripe 0, then hang
Unused candidates' SAD bit 8 inverted in ``lowest4``  ``residual``    record of stripe 1, block row 1, column 7
====================================================  ==============  ==================================================

6. Open and Unchecked
=====================

* Bit 9 of the row of the blend's current-row reader
  (``u_pair.u_blend_current.row``) stuck at 0 was planted the same way and
  passed ``workload``, with the same output in the same 278,227 cycles. The
  stuck bit only lets that reader issue up to three reads early, of rows that
  the pair buffer has already written, so no port shows it. It is not in the
  present draw.
* Survivor 111 lets the APB side load its held request outside the idle
  state. It then loads the same values again during an access, which the
  APB rules hold stable, or values that the core does not read while its
  acknowledge is high, so no legal master can show it. Survivor 2 is
  redundant with the pair-buffer streams running dry, as before.
* At 2,160 rows a stripe reads mesh rows 0 to 34. Rows 35 to 41 are read
  only above 2,560 rows, which no run reaches.
* In ``staging`` and ``starvation`` the steady rows of later frames take up
  to 320 and 358 cycles, and the fill of a ``staging`` stripe reaches 2,265
  cycles. The rows of those frames lie about 2.6 gyro samples apart or more,
  and only frames whose rows lie under two samples apart keep 128-cycle
  rows, which points to the bisection of the gyro search. The
  specification's 108 cycles a rotation in steady state is therefore met
  only while consecutive rows lie at most two samples apart. The product's
  rows lie far closer (at most 63 samples over 2,160 rows).
* Gate-level simulation, power and drop were not run with this bench.
