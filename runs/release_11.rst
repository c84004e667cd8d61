.. ===========================================================================
.. release_11.rst  Release run of release 1.1 at commit e505ec8
.. ===========================================================================

=====================================================
Run release-11: Release Run of Release 1.1, Failed
=====================================================

1. Run
======

Run release-11 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of commit e505ec8 with an empty build folder, 4 threads a stage
and 12 in the router. It started at 02:17:39 UTC on 2026-12-24 and ended at
06:05:32 UTC, 3 hours 48 minutes in all, with exit status 2: the sign-off
ended **SIGNOFF FAIL** on the ``rebuilt`` group alone (section 2). Commit
e505ec8 differs from commit b3544e4, where the work of run outline-3 ended,
only in its documents: the RTL (commit f9f9a50), the constraints, the
flow, the sign-off configuration, the committed views and the empty
pending list are those on which run outline-3 signed off. The stages
ended at the times given in the following table, read from the times of
their logs.

===================================  ==============  =====================
Stage                                Ended           Took
===================================  ==============  =====================
Synthesis                            02:18:50        1 min
Floorplan, power grid                02:19:37        1 min
Global placement and scan            02:23:38        4 min
Detailed placement                   02:24:48        1 min
Clock tree and repair                02:32:54        8 min
Global route and repair              02:35:41        3 min
Detailed route, 12 threads           03:56:06        80 min
Change, func and shift               03:59:31        3 min
Detailed route of the change         05:22:33        83 min
Vt stage, func and shift             05:35:42        13 min
Fill, GDS, extraction                05:37:12        2 min
Hand-off views, sign-off, own checks 06:05:32        28 min
===================================  ==============  =====================

Each of the 62 stage reports that both runs wrote (synthesis, place, tree,
global route, route, change, route of the change, Vt stage, final) is
equal byte for byte to run outline-3's, except the two router summaries,
which differ in their run times only. ``runs/runs.csv`` holds the run's
rows.

2. Sign-off
===========

The sign-off command (version 1.6d) ran with ``--release`` and ended as
follows (times and notes left out).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   FAIL  rebuilt      13 of 15 items passed
         fail views/tnr_func_ss.sdc: differs from build/tnr/final/tnr_func_ss.sdc
         fail views/tnr_shift_ss.sdc: differs from build/tnr/final/tnr_shift_ss.sdc
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL tnr (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The two SS SDC views differ from the committed ones of run outline-3 only
in the order of four lines: the cell-delay derates of the two SRAM masters,
``fakeram7_128x64`` and ``fakeram_256x64``, stand in the other order.
``write_sdc`` takes these derates from a hash table whose order changes
from run to run; the timer applies a cell's derate wherever it stands, so
the timing is the same. The TT and FF views, the Liberty models, the
abstract and the Vt report were equal.

Among its notes, those on what the run left out or estimated are these,
quoted from its output:

.. code-block:: text

   slack:   paths that touch fakeram7_128x64, fakeram_256x64 are estimates:
            the timing views are typical only
   drc:     black boxes with no layout, taken as their LEF pins:
            fakeram7_128x64, fakeram_256x64
   drc:     the deck ran on 52 of the die's 260 windows; --seed draws others
   drc:     29211 markers lie in 17 rules that stock blocks break too, and
            are not judged
   lvs:     asap7 has no LVS deck: the GDS's metal and vias were traced to
            the cells' pins, and no device was extracted
   rtl:     compared only with scan_en = 0, test_mode = 0
   rtl:     not a full proof: 17 of 35442 compare points rest on 20000
            random cycles
   power:   activity comes from a run without cell delays, so glitch power
            is left out
   mutants: survivor 1 (all): rtl/tnr_search.sv:129: u_search.active stuck at 1
   mutants: survivor 97 (control): rtl/tnr_coord_setup.sv:329:
            u_coord.u_setup.busy stuck at 1 in 'busy && step == 6'd18'
   mutants: survivor 110 (control): rtl/tnr_regs_apb.sv:62: 'state == IDLE'
            stuck at 1 in '(state == IDLE) & ~core_reset_seen'

The own checks then passed on the final database: four-state reset
simulation (no control output unknown in 923 ``clk`` cycles), Vt mix
(SLVT 4.8%, RVT 87.8%), scan shift (12 chains of 958 to 959 flops, 11,507
scan flops) and the floorplan rules (7 of 7; the routed cells at 53.8% of
the free area, 54.6% with taps).

3. Fix
======

Commit 0e8a085 sorts each run of derate lines on library cells in the
hand-off SDC by cell and then by line, so that the order no longer depends
on the hash table. The hand-off stage rerun with it on this run's build
wrote SDC, Liberty and LEF files equal byte for byte to the run's own (its
order was the sorted one), and the two SS SDC views are committed in that
order. ``signoff run signoff/tnr.toml --only rebuilt,lock`` on this build
then passed 15 of 15 and 3 of 3. This is not a release run: release 1.1
needs ``--release`` from a clean checkout of a commit that holds the fix.

4. Figures Against the Recorded Run
===================================

Of the 97 figures in the run's sign-off report, 96 are equal to those of
run outline-3's sign-off (``runs/signoff.csv`` and
``runs/outline_11_run3.rst``), and the record group passed 18 of 18. The
one that differs is the RTL simulation's run time (16.1 s against 13.1 s).
The worst paths are therefore those of run outline-3's record.

5. Built Views
==============

The views that are built and not committed are the following, from the
run's final database.

============  ===============  ====================================
File          Bytes            MD5
============  ===============  ====================================
tnr.gds       99,510,544       d05e474596f8fffd5f62cc83cbf12710
tnr.v         6,768,166        b4c9fe632067a69dedb54f87d55188e8
tnr.spef      86,145,581       01b0d12ab957d0811606622c341a31f9
============  ===============  ====================================

The netlist equals run outline-3's byte for byte. The GDS has the same
10,639,431 records as run outline-3's, and only the date stamps of its
library and of its 200 structures differ. The SPEF differs only in its
``*DATE`` line. The Vt report equals ``views/tnr_vt.txt``, and the layout
picture drawn from the final database by ``scripts/layout_picture.py`` is
equal byte for byte to ``runs/tnr_outline3.png``.
