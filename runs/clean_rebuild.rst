.. ===========================================================================
.. clean_rebuild.rst  make signoff from a clean checkout, and the change
..                    stage on its routed database
.. ===========================================================================

==========================================================
Runs clean-1 and clean-2: Clean Rebuild and Routed Change
==========================================================

1. Runs
=======

Run clean-1 is one ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 50a8d69 with an empty ``build/``: synthesis,
floorplan, power grid, placement with scan, clock tree, global and detailed
route, fill, GDS, SPEF, the hand-off views and one complete ``signoff run``
in ``func`` and ``shift`` at SS, TT and FF. It took 2 hours 12 minutes of
wall time at a peak of 22.3 GB. Its flow carried, for the first time routed,
the tie cell split, the port buffers, the pclk delay, the SRAM clock lead,
the chain order by clock leaf, the 2.16 um gap between the macro rows, the
register arrays mapped as the RTL declares them, and the router at 12
threads.

Run clean-2 takes the routed database of run clean-1 through the
engineering change stage that was added after it (``make ECO=1``), with
``make -o`` holding the earlier stages, whose scripts changed in comments
and report names only. It has not yet given a database that sign-off could
read; section 4 gives its three attempts.

2. Run clean-1 by Stage
=======================

The stages ended at the following minutes from the start.

===================  =======  ==================================================
Stage                Minute   Figures
===================  =======  ==================================================
synthesis            2        51,691 cells, 11,502 flops, 7,237.6 um2
floorplan and grid   4        die 197.262 x 131.490 um
placement and scan   12       49,209 cells, 7,931.1 um2, setup and hold met
clock tree           26       mean insertion 389.5 ps, latest 413.3 ps
                              (target 350), registers within 23.8 ps of the
                              mean (target 30), SRAM clocks 338.8 to
                              351.6 ps, pclk mean 376.9 ps after 15 buffers,
                              2,817 hold buffers
global route         31       no overflow, M2 43.9%, M3 30.8%, 456 hold
                              buffers, 54,311 cells, 8,644.5 um2
detailed route       98       66.4 min at 12 threads, 0 violations
finish and views     103      GDS, SPEF, abstract and two Liberty models
sign-off             131      28 minutes at 8 jobs
===================  =======  ==================================================

The router's count by pass was 17,193, 1,997, 1,352, 39, 6, 6 and 0. The
latest register clock arrival misses the 350 ps insertion target of the
clock plan by 63 ps; the spread about the mean, which the hold and port
budgets depend on, meets its target.

3. Run clean-1 Sign-Off
=======================

The run ended SIGNOFF FAIL only because the pending row of the routing
group had nothing left to excuse: the two M4 markers beside the band SRAMs
are gone with the row gap. Three groups stayed open, and the make target
stopped before the own checks, which it now runs whatever the verdict. The
own checks were then run on the same database with ``make checks``, and
the sign-off run was repeated on it with the routing row removed
(section 5).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   fail slew/func/SS: 15 pins over; worst _84771_/A 0.5727 ns (at most 0.32)
   fail slew/func/FF: 85 pins over; worst _84771_/A 0.5189 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed
   fail hold/func/FF: -0.003038 ns, u_band.u_fetch.window_start[9] to u_band.c2_fy[1]/SI
   fail hold/shift/TT: -0.006786 ns, u_regs.acknowledge to u_regs.u_acknowledge_sync.stage1/D
   fail hold/shift/FF: -0.01449 ns, same path; 20 of 23889 endpoints miss
   OPEN  rtl          3 of 6 items passed
   fail outputs: 4 of 123 outputs differ from the RTL: mv_data[18], mv_data[19], mv_data[22], mv_data[23]
   fail registers: 465 of 11488 registers' next states differ from the RTL
   fail macros: 37 of 745 macro inputs differ from the RTL
   FAIL  routing      6 of 7 items passed
   fail pending/*: nothing fails under the pending row tnr:routing: remove the row
   figures: power_mw=23.28 setup_slack_ns=0.027247 hold_slack_ns=-0.01449 cell_area_um2=8644.5
            ir_drop_pct=0.717 drc_violations=0 wire_length_um=308533

Against run route-2, shift-mode hold went from -187 ps at 328 to 550
endpoints to -14.5 ps at 20, since the pclk registers now arrive 22 ps
after the clk register mean at SS (sign-off's figures), where they were
about 250 ps before. Slew went from 29 pins at up to 1.71 ns to 15 at up to
0.57 ns, and every port now has its buffer. The slew misses left are on
nets that the case analysis holds constant in both modes (the SRAM enable
gates fed from ``test_mode``), which the flow's repair never saw, and at FF
on scan enable pins at 0.33 to 0.34 ns. The RTL comparison improved from
920 unpaired RTL registers to 176, and from 425 differing macro inputs to 37.

The comparison's remaining misses come from two synthesis steps that are
correct but not visible from the comparison's arbitrary start states:
synthesis merges flops that can only ever hold equal values once written
(the motion vector's sign bits, duplicated in ``mv_data``, are written from
one signal into the vector entries, so bits 18 and 19, and 22 and 23, come
from one flop), and it moves the address register of a lookup table into
the table's read port. A trial synthesis of the same RTL that keeps every
register after the arrays are mapped and leaves registers out of read ports
(``synth -nordff``, 11,593 flops, 7,325.7 um2) brought the comparison on the
synthesized netlist down to 26 differing registers, all fed through 9 RTL
registers without a partner (``u_band.u_locate.u_width_fixed``, an alias
of ``u_band.width_last``, and two entries of
``u_search.u_minimum.level1``), with every output and macro input passing.
That change has not been routed. In ``flow/synth.tcl`` it reads as follows,
after the arrays are mapped and before generic synthesis, where both
``synth`` calls take ``-nordff``:

.. code-block:: tcl

   opt_clean
   yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$sdffe} \
       {t:$sdffce} {t:$adffe} {t:$aldff} {t:$aldffe}

A run that kept only the registers (without ``-nordff``) left 27 registers
differing, through 77 registers of the netlist without a partner: the
address registers of the ``u_band.u_locate`` field tables, moved into the
tables' read ports.

4. Run clean-2: the Engineering Change
======================================

The change stage repairs the routed block in two sessions, ``func`` and
then ``shift``, each with ``scan_en`` and ``test_mode`` free, and then
routes again. Its three attempts were these.

#. Repair on global-route parasitics: the resizer could not build its
   trees from the saved global routes (RSZ-0074 on ``net6238``, 75 of 83
   pins), also after a fresh global route. The repair now estimates from
   placement.
#. Repair on placement parasitics, with a 20% slew and capacitance margin:
   ``func`` added 7 buffers on 3 nets and resized one cell (42 cells
   changed with the legalization), ``shift`` added 3 hold buffers. The
   router, given only the touched nets, stopped in its third pass with
   DRT-1231 (a pin without an access point) on the scan input of a flop
   beside a new buffer. With the nets of every cell within 2 um and one
   row of a changed cell stripped as well (599 and 101 nets), it stopped
   again in its third pass on three such pins (two scan inputs and one
   scan enable).
#. The same change, with every signal wire removed and the block routed
   whole again on its global routes: 63.9 minutes at 12 threads, 17,105
   violations in the first pass and 0 in the seventh. The run then went
   on with ``make -o ... signoff ECO=1`` at commit af4f42f: fill, GDS,
   SPEF, views, sign-off and the own checks.

The sign-off run of run clean-2 gave the following against run clean-1.

=================================  =====================  =====================
Item                               clean-1                clean-2 (ECO=1)
=================================  =====================  =====================
cells, cell area                   54,311, 8,644.5 um2    54,321, 8,646.1 um2
router violations                  0                      0
hold, func FF                      -3.0 ps, 1 endpoint    -1.5 ps, 1 endpoint
hold, shift TT                     -6.8 ps, 2             met
hold, shift FF                     -14.5 ps, 20           -6.7 ps, 15
slew over 0.32 ns, SS / FF         15 / 85 pins           63 / 110 pins
worst slew                         0.57 ns (SRAM enable   0.36 ns (scan enable
                                   gates)                 pins, FF)
=================================  =====================  =====================

Run clean-2 ended SIGNOFF OPEN with 25 groups passing and rtl, slack and
electrical open, as run clean-1 did; setup slack was +21.6 ps (clean-1:
+27.2 ps), power 23.28 mW, and the RTL comparison unchanged. The own checks
pass on its final database (Vt mix SLVT 6.5%, RVT 64.1%; scan shift; four-
state reset; floorplan rules 6 of 6). Their make target was stopped and the
checks were run by their scripts, because the sub-make that ``make signoff``
calls does not get the ``-o`` flags that held the earlier stages, and had
started to rebuild them from the floorplan. Run clean-2's sign-off figures
are not in ``runs/signoff.csv``, which keeps those of run clean-1.

The change fixed the SRAM enable gates and the synchronizer input, but the
whole new route lengthened the scan enable nets: the repair saw them on
placement parasitics, which read low, and left them, while the extracted
slew at the flops' SE pins rose to 0.34 ns at SS and 0.36 ns at FF. The
shift-mode misses left are APB read data paths (``u_regs.response_data``
to ``apb_prdata``, pclk to pclk) at FF, which the change's 5 ps margin on
placement parasitics did not cover. Neither open group closes, and slew has
more pins over, so the stage stays off by default and the recorded figures
are those of run clean-1. The next change should repair on extracted
parasitics.

5. Sign-Off Repeated on Run clean-1
===================================

The sign-off run was repeated on the final database of run clean-1 with
the routing row removed from ``signoff/pending`` (at 4 jobs, 36 minutes). It
gave the same figures, recorded in ``runs/signoff.csv``, and ended as
follows. The rows' reason texts were updated while it ran, so its report
shows the earlier texts.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        33 of 36 items passed
   OPEN  rtl          3 of 6 items passed
   SIGNOFF OPEN tnr (not signed off): 25 passed; open: rtl, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the same database gave the following results.

====================  =================================================
Check                 Result
====================  =================================================
four-state reset      PASS, no control output unknown in 923 cycles
Vt mix                PASS, SLVT 6.5%, RVT 64.1%, 204.3 uW at TT
scan shift            PASS, 12 chains of 958 to 959 flops, 11,502 flops
floorplan rules       6 of 6; 54.8% planned from today's scan netlist
                      (54.0% from the frozen one), 51.0% placed
====================  =================================================

