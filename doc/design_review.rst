.. ===========================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ===========================================================================

=========================
Copper-TNR Design Review
=========================

1. Scope
========

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. A second round of cases was later found by
reading the plan again. A third round reviewed the first full pass of the
block: its layout, sign-off report, testbench and documents. Each finding
below names the failing case, its severity, the fix that the specification
now carries (or the reason for none) and the bench run or flow step that
covers it. Bench runs are named by their plusargs.

2. First review
===============

The findings of the first review are listed in the following table.

=====  ========  ==========================================  ==========================================  ==============================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================
R1     high      A 128-entry table holding two whole frames  Ring that keeps samples from the reference  ``test=starvation`` (three
                 is overwritten by the next frame's samples  frame's guard sample on, frees entries       frames, real-time gyro, every
                 while the current frame is still being      only at the end of a frame's last stripe,    row bit-exact, ready-low time
                 processed, so later stripes use wrong       and holds ``gyro_ready`` low while full.     printed)
                 orientations.                               At most 63 samples a frame.
R2     high      Toggle handshakes reset on one side only    Four-phase handshake, idle with both lines   ``test=apb_reset`` (recovery
                 repeat or invent an APB access after a      low, each reset clears only its own line,    time of the first access
                 reset of one side.                          core waits for the request low after its     after every APB reset, cut-off
                                                             reset, pending accesses end with PSLVERR.    read of ``IMG_SIZE`` then
                                                                                                          ``ID``), ``test=short_reset``,
                                                                                                          ``test=core_reset``
R3     high      After a core reset the DMA still returns    Marker request after every reset, beats      ``test=core_reset`` (stale
                 words of old requests, which are stored as  discarded up to a marker beat.               rows returned 6,000 cycles
                 the next stripe's rows.                                                                  late, after the next frame
                                                                                                          has started)
R4     high      The outline was sized at 0.12 um2 a cell,   0.15 um2 a cell for the estimate, outline    Area report of the first scan
                 ignoring about 8,000 scan flops, so         fixed at RTL freeze from the scan netlist    netlist, floorplan check
                 utilization would reach 63 to 78%.          area plus 15%.                               after placement
R5     medium    The band read kept using SRAM output for    A capture register per bank, loaded only     ``test=workload`` on RTL and
                 several pixels while other cycles wrote     in the cycle after that bank is read, word   netlists
                 the bank, but the macro output is then      select in C4.
                 undefined.
R6     medium    A mesh write delayed past a stripe start    Loaded bit per half, swap waits for it,      ``test=errors``
                 lands in the half just made idle.           PSLVERR on writes to the active or a
                                                             loaded half.
R7     medium    The bottom row and the right-edge word      Second row and word clamped to the frame,    ``test=edges``
                 need a row or word that is never fetched,   with weight zero, no wait on them.
                 and the pipeline hangs.
R8     medium    Divide by 6, clamp, select, compare and     Compare and arbitration moved to C2, which   Placed timing report,
                 arbitration in one stage take about         drives the macro address.                    ``runs/``
                 890 ps.
R9     medium    The IR check would add the specified macro  Sign-off reads run-time Liberty copies of    Sign-off power and drop
                 power to the fakeram Liberty's own power,   the fakerams without power groups.           figures
                 counting it twice.
R10    medium    The size ceiling of the limits allows 1.5   No change. The ceiling allows for            Cell count of every
                 times 100,000 cells.                        synthesis settings, and the planned 50,000   synthesis, ``runs/``
                                                             is held by the sizing parameter.
R11    low       A search lag of exactly two rows reads a    Lag of ``SEARCH_RADIUS_Y`` rows plus 16     ``test=residual``, also at
                 warped word before it is written.           cycles.                                     radii 2 x 2 and 3 x 3
=====  ========  ==========================================  ==========================================  ==============================

3. Second review
================

The cases of the second review are listed in the following table.

=====  ========  ==========================================  ==========================================  ==============================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================
S1     high      Two core resets within the DMA latency      No row request is sent after a reset until   ``test=core_reset`` (both
                 leave two markers in flight, and the first  a marker beat has arrived, and every later   markers held in the DMA until
                 one ends the discard while the second       marker beat is discarded. Stale words then   the next frame has started,
                 reset's stale words are still queued.       always lie before the first marker that      row requests checked against
                                                             ends the discard.                            the returned marker beat)
S2     high      A core reset shorter than a ``pclk``        The core's reset flag seen by the APB side   ``test=short_reset``
                 period is missed by the APB side, and a     stays set until the core has seen the
                 pending access waits forever.               request low after its reset.
S3     medium    Control registers with the enable outside   Reset takes priority over the enable in      Four-state reset simulation,
                 the reset keep stale values (a full gyro    every control register, so the gated clock   ``test=core_reset``
                 ring stays full) after a reset.             runs during reset.
S4     medium    Gyro samples arriving late give rows of     The first stripe of a frame starts only      ``test=starvation``
                 the same frame different orientations in    when the table covers the frame's last row
                 different stripes.                          or is full.
S5     medium    The plan left open what the input does      After a core reset the input discards        ``test=core_reset``
                 after a core reset while the source holds   pixels up to the next frame start, which
                 a mid-stripe pixel.                         is held as the first pixel of a new frame.
S6     medium    No rule said when per-frame settings take   ``FRAME_TIME``, ``LINE_TIME`` and            ``test=staging``
                 effect, so a write for the next frame       ``SHIFT`` are staged and take effect
                 changed the end of the current one.         together at the next frame's first stripe
                                                             start.
=====  ========  ==========================================  ==========================================  ==============================

4. Review of the first full pass
================================

The findings on the first full pass (run clean-1) are listed in the
following table.

=====  ========  ==========================================  ==========================================  ==============================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================
F1     medium    The outline was sized from the scan         The growth from the scan netlist to the     Floorplan check on run clean-3
                 netlist with a 15% reserve that no run had  routed block that run clean-1 measured      and in CI, its negative test
                 measured, and the routed block of run       (1.070) sizes the free area, so the routed
                 clean-1 filled 51.0% of the free area       cells fill 54% (die 194.022 x 129.330 um).
                 against 54%. The floorplan check judged     The check judges the routed cells on the
                 only the planned figure.                    final database within one point, and holds
                                                             the placed design to the derivation. Its
                                                             negative test adds cell area in each mode.
F2     high      Sign-off fed each supply net over every M9  The feed model is a requirement on the      Sign-off ir on run clean-3
                 strap, which no chip does. Fed at points    chip, and sign-off takes its points from
                 50 um apart, the grid dropped 7.8% on VDD   the database. M8 copies of every rail and
                 and 8.9% on VSS, because nothing carried    0.8 um M9 straps spread the current: 2.20%
                 current between the M9 straps.              and 1.89% on run clean-1's routed block.
F3     high      scan_en and test_mode were held by case     Both nets get a buffer tree at placement    Sign-off electrical on run
                 analysis in every repair, so their nets     with the case analysis lifted and a 20%     clean-3
                 were never buffered for slew. Run clean-1   margin, are repaired again before route
                 had 15 pins over the slew limit at SS and   with 10%, and by the change stage on the
                 85 at FF.                                   extraction.
F4     high      Hold was repaired on placement and global-  The change stage repairs each mode on the   Sign-off slack on run clean-3
                 route estimates only, and never in shift    block's own extraction, read for each
                 mode, so run clean-1 missed hold by 3.0 ps  corner, with a 5 ps margin, and is on by
                 in func and by up to 14.5 ps in shift at    default. The block is routed again whole
                 FF.                                         after it.
F5     medium    Synthesis merged registers that always      The RTL holds each stored value once (the   Sign-off rtl on run clean-3
                 hold equal values and moved table address   block-motion record, the last frame
                 registers into read ports, so the RTL       column, the level-1 search keys), and
                 comparison failed from arbitrary start      synthesis keeps every register and uses
                 states (465 registers, 4 outputs, 37 macro  -nordff.
                 inputs).
F6     low       The clock plan's 350 ps insertion was       Clock buffers, gates and gate feeds are     Clock report of run clean-3
                 missed: the latest register arrived at 413  SLVT: 363 ps latest and 335 ps mean at the
                 ps on run clean-1.                          tree stage. The target is derived again
                                                             from the tree's depth (section 12.1).
F7     medium    No run reached the product's frame size.    ``workload`` became one frame of two        ``test=workload``,
                 Every case had at most 32 rows and 3        2,160-row stripes, and ``wide`` one frame   ``test=wide``, run function-2
                 stripes, so row counters above bit 5,       of 30 stripes up to the right edge, both
                 fetch rows above 31, frame columns above    bit-exact. Bit 9 of the blend's row
                 383, mesh rows above 1 and the window       counter stuck at 0 now fails ``workload``.
                 clamp at 30 stripes were never used.        The same fault in its current-row reader
                                                             changes no port.
F8     medium    The fill figure was projected from 32-row   The fill is measured on each 2,160-row      ``test=workload``, latency
                 stripes and left out the first stripe       stripe and every stripe counts, the first   assertion in ``make bench``,
                 after ``CTRL.ENABLE``, the latency was      after ``CTRL.ENABLE`` from its enable       run function-2
                 quoted from the plan, and the power window  write. An assertion checks every pixel's
                 ran at about 71% output duty.               latency. The power window covers 2,032
                                                             steady rows at 100% duty.
F9     low       The review table named runs that do not     Names corrected. ``residual`` also runs at  ``test=starvation``,
                 exist (``test=starve``, ``test=motion``).   radii 2 x 2 and 3 x 3, bit-exact, through   ``test=residual``,
                                                             ``tests/run_bench.sh --radius``.            ``run_bench.sh --radius 2, 3``
F10    medium    A clearing write of ``ERRORS`` in the       The Interface Description states both       ``test=wide``
                 cycle in which the error is set, and a      outcomes: the error bit stays set, and the
                 ``MESH_LOADED`` write in the cycle of the   write is judged against the halves before
                 swap that clears the bit, had no stated     the swap and ends with PSLVERR. The bench
                 outcome.                                    places both on the exact cycle.
F11    medium    ``test=core_reset`` masked                  The run checks the whole register. The      ``test=core_reset``
                 ``ERRORS.PIX_SIDEBAND`` at its end,         design passes, so the RTL is unchanged.
                 although discarded pixels are not checked
                 and the reset clears ``ERRORS``.
F12    low       Coverage and mutant figures had no run      The function group was run on the RTL of    Run function-2
                 record, and the stated survivors did not    commit e465d38 and recorded, with its
                 match a run.                                survivors and the bench run times.
F13    low       The clock gate wrapper was instantiated     The file is removed, and the specification  Synthesis of commit e465d38
                 nowhere, because synthesis infers the       states how the gates are inferred (cell,
                 gates from the register enables.            minimum register count, test enable). The
                                                             requirements place clock gates behind
                                                             wrappers, so inferred gates depart from
                                                             them.
=====  ========  ==========================================  ==========================================  ==============================

Run clean-3 (commit f996773) carried the fixes of F1 to F13. In its
sign-off F1, F2, F3, F5 and F7 to F12 are closed: the routed cells fill
53.6% of the free area, the drop is 2.53% on VDD and 1.96% on VSS at the
feed points, no pin is over the slew limit, the RTL comparison passes and
every bench run passes on the RTL and the netlists. F4 is closed in func
and at TT, but 11 endpoints in shift at FF miss hold by up to 5.7 ps,
because the change stage's shift session extracted a database without the
wires of 89 clock nets. F6 is met at the tree stage against the derived
target (359.4 ps), while the spread about the mean (34.4 ps) misses its 30
ps. The run also showed 18 M8 edges under 40 nm at the SRAM pin copies of
the new grid. The fixes of both are in the flow and have not been run
(``runs/closure.rst``).

5. Review of the outline and power grid
=======================================

The findings on the outline and the power grid, reviewed on the grid
database of the final outline before the first full run on them, are listed
in the following table.

=====  ========  ==========================================  ==========================================  ==============================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================
G1     high      The integration notes let the chip place    The integration notes give the feed points  Sign-off ir on the first full
                 its feed lattice at any phase, but the      as coordinates from the block origin (VSS   run, and on the same database
                 drop is analysed at one phase only (VSS     lattice through 97.011, 64.665 um, VDD      with ``power_sources.py
                 through the die centre, 8 VDD and 9 VSS     offset 25 um), as a requirement on the      --shift`` at 25 um in x, in y
                 points). Moved 25 um east, VSS rose from    chip. The specification states the          and in both
                 1.89% to 2.74%, 0.26 points under the       block's share of the 3% and the sign-off
                 limit, and no other phase was analysed.     configuration tightens ``ir_drop_pct`` to
                 The same notes give the whole 3% to the     it. If the phase cannot be fixed, the drop
                 block's grid and also share it with the     is judged at the worst of the four phases.
                 chip's, so the chip is left 0.26 to 1.1
                 points.
G2     medium    The ring is 0.5 um wide with 0.3 um         ``ring_width`` 0.48 um, below the wide      Spacing of the grid database
                 between the nets. The technology LEF asks   class, so 0.3 um stays legal. Each strap    against the LEF table after
                 0.5 um beside a wire of 0.5 um or wider     is widened only up to 0.5 um from the       ``pdngen``, then sign-off drc
                 over a run of 1.8 um, so the whole          ring (east VSS strap 191.435 to 191.962
                 perimeter breaks it on M8 (north and        um).
                 south) and on M9 (x 0.76 to 1.06 and
                 192.962 to 193.262 um). The widened east
                 VSS strap (191.435 to 192.235 um) stands
                 0.227 um from the VSS ring. Sign-off's
                 routing check leaves supply spacing to
                 drc, which passed the same ring on run
                 clean-1.
G3     low       The ring is cut inside the macro halos,     The ring is removed, since the M8 copies    ``check_power_grid`` in the
                 which reach into the margin from macros     join the straps, and the straps end at the  power grid stage, grid counts
                 at the core edge. The south M8 ring lacks   core edge. The specification and the        in its log
                 x 0.76 to 22.965 um (VDD) and 1.56 to       integration notes then drop the ring.
                 21.615 um (VSS) under the mesh, and 28.605
                 to 49.965 um and 27.255 to 51.315 um under
                 the gyro table. The north VSS ring lacks
                 108.255 to 129.615 and 148.755 to 170.115
                 um over pair banks 0 and 1 (top at 126.24
                 um). The specification states a closed
                 ring that joins the straps.
G4     medium    The supply pins are the 0.24 um strap       ``pdn.tcl`` widens each M9 pin box with     Abstract of the first full run
                 centres, while the metal is 0.8 um. The     its strap, so pin and metal agree, and the  (pin width 0.8 um), sign-off
                 abstract then shows each pin 0.24 um wide   integration notes give the pin width.       lvs ports
                 (VDD at x 190.365 to 190.605 um, for
                 example) inside an M9 obstruction from x
                 0.26 to 193.762 um. A chip via that lands
                 on a feed point is limited to 0.24 um,
                 and its resistance is in neither analysis.
G5     medium    The floorplan check reads the target        The check holds the specification's         ``check_floorplan.py`` and its
                 utilization, keep-out size and halo from    figures as constants (54% within one        negative test in CI, with a
                 the settings that it checks. With           point, 24 x 24 um, 2 um halos, 3:2) and     case that changes a setting
                 ``target_util`` 0.51 or ``keepout_size``    fails a setting that differs. The die area
                 20, the flow builds a wrong outline and     and the aspect ratio are judged too.
                 both the check and its negative test
                 pass. Aspect ratio and die area are not
                 checked in CI.
G6     low       The specification sizes the straps with M9  The specification quotes the sheet          Sign-off ir on the first full
                 at 0.356 ohm a square, while sign-off uses  resistance that sign-off uses, and the      run
                 the kit's value of about 0.4, so the        strap figure with it.
                 straps give about 1.35 ohm a square along
                 them at sign-off, not 1.2.
=====  ========  ==========================================  ==========================================  ==============================

Each finding was settled before the first full run on the new outline and
grid (run clean-3), as follows. G1: the lattice is fixed to the block as a
requirement on the chip, with its coordinates in the integration notes, and
the 3% limit stays the block's own. G2: the ring is 0.48 um wide. G3: the
ring stays, and the specification states where it is cut and that the M8
copies carry its current. G4: the supply pins are widened with their
straps. G5: the floorplan check holds the specification's utilization,
keep-out, halo and aspect ratio as constants, and its negative test changes
the utilization target in a copy of the settings. G6: the specification
quotes sign-off's sheet resistance for M9.


6. Review of the release 1.1 plan
=================================

The plan of release 1.1 (power recovery without a change of function,
outline, pins, macros or limits) was reviewed by reading it against the
requirements and release 1.0. A reading of the Vt report against sign-off's
power figures found P6. The findings are listed in the following table.

=====  ========  ==========================================  ==========================================  ==============================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================
P1     high      Control registers give their reset          The synchronized reset is ORed into the     ``test=core_reset``,
                 priority over their enable. Behind an       enable of every gate that serves reset      ``test=apb_reset``,
                 explicit gate that is closed while          registers, and no gate's enable is decoded  ``test=short_reset``, the
                 ``rst_n`` falls (``gyro_ready``, the gyro   from registers behind that gate. Groups     lockstep comparison
                 ring's head and count), they keep their     whose enable depends on their own           (``make lockstep``), the
                 values through the reset. An enable         registers stay on the free clock.           four-state reset simulation
                 decoded from registers behind its own                                                   and ``make
                 gate can stay unknown after power-up.                                                   check-gate-enables``
P2     high      Release 1.0 repaired hold to 5 ps in the    The change stage repairs hold to 10 ps.     Sign-off goal ``hold_slack_ns``
                 change stage and signed off at 3.8 ps. A    The Vt recovery stage has a setup margin    of at least 6 ps, met at
                 chip that times the block flat can read     of 10 ps and a hold floor of 8 ps, checks   +9.3 ps in run power-4
                 hold 4 to 6 ps worse, and a Vt stage run    both modes at SS, TT and FF on the
                 with the change stage's margins would       extraction, and moves no clock cell up.
                 push setup to zero.
P3     high      Nested gates would be fed by the gate       One level of gating: every gate takes the   Synthesis gate report
                 feed scripts as if their clock pins were    free clock, each unit's idle term is        (``make clock-gates``) and the
                 registers, and an SRAM behind a unit gate   folded into its group gates' enables, and   tree stage report of register
                 stops the tree stage. Unit gates save       the SRAM clocks stay on the free clock.     arrival about the mean
                 nothing in the power window.
P4     medium    A release run straight after the Vt stage   A clean recorded run and ``make             The release run
                 fails the record (figures more than 2%      handoff-views`` come first and are
                 from ``runs/signoff.csv``) and the rebuilt  committed, then the release run.
                 views.
P5     medium    Equivalence and the RTL comparison judge    A lockstep simulation of the release 1.0    ``make lockstep`` and
                 release 1.1 against itself, so a gate       RTL beside the current RTL over the         ``make lockstep-negative`` in
                 that drops a reset or a wake-up edge        bench runs compares every output in every   CI
                 passes both.                                cycle, and is seen to fail on a changed
                                                             register. The bench must print the window
                                                             and fill figures of release 1.0.
P6     high      The Vt report added the state-independent   Each cell counts once, at its               ``make vt-selftest`` in CI,
                 leakage of each cell to the mean of its     state-independent value or the mean of its  with a Liberty fixture that
                 per-state values, so release 1.0 was        states; the release notes carry an          the old rule fails
                 published at 440.7 uW against 220.3 uW.     erratum.
=====  ========  ==========================================  ==========================================  ==============================

The structural check of P1 (``scripts/check_gate_enables.py``) traces each
gate's enable back to the flops that feed it. It passes on the 273 gates of
release 1.1, finds 62 flops that feed the enables of their own gates among
the inferred gates of release 1.0 (the band's tag registers), and fails on
its own negative case. The same check evaluates the synthesized netlist with
both synchronized resets asserted and every other source unknown: 98 gates
serve 1,152 reset flops, and each of them opens in reset. The locked
testbench does not see a gate enable without its reset term, since a stripe
start clears those registers before they are read, and the check's negative
target moves one gate of the design netlist off its reset term and must see
it fail.

The per-entry gates of register arrays brought out one more fault before any
run: an unpacked array whose entries are written on different gated clocks
is read by Yosys as a memory with several write clocks, which ``memory_map``
refuses, so both the synthesis script and sign-off's reading of the RTL
stopped. Each such entry is now a register of its own generate block, and
the array that the logic reads is assembled from them.

Review of the outline of release 1.1
------------------------------------

The plan to derive release 1.1's outline again at its own RTL freeze was
reviewed by reading it against the requirements, run power-4 and the
locked limits. Run outline-1 then found Q3 on the routed database of the
new outline, before any later stage ran. The findings are listed in the
following table.

=====  ========  ==========================================  ==========================================  ==============================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================
Q1     high      ``signoff/tnr_power_sources.toml`` holds    The feed points are written from the new    The drop estimate of run
                 release 1.0's feed points, which still      grid by ``scripts/power_sources.py`` in     outline-1 on the new points,
                 land on straps of the right net in the      the commit that brings the outline          and the ``rebuilt`` group of
                 smaller die, so the drop would be judged    (fea82c1), and the lattice is renewed in    the recorded and release runs
                 on the old lattice and the release run      the specification and the integration
                 would fail ``rebuilt`` after hours.         notes.
Q2     medium    The locked die goal (at most 25,300 um2)    A project goal in ``signoff/tnr.toml`` at   The ``goals`` group of the
                 leaves 4.7% over the derived die, so a      the derived die plus 2% of cell area at     recorded and release runs
                 die at 50.4% utilization would pass it,     54% (at most 24,470 um2, specification,
                 and tightening the lock would fail          section 11.1); the locked goal stays.
                 release 1.0's commit.
Q3     high      The pair channel has no rails across the    The pair cluster is placed from the feed    Sign-off's drop on the routed
                 halos and is fed only through its own       lattice: its channel holds the VDD line     database of run outline-2,
                 straps. In the smaller die the VSS line     at the die centre + 25 um and the VSS       1.84% on VDD and 1.98% on
                 through the die centre + 50 um fell into    line at + 50 um, each with the half strap   VSS, and the recorded run
                 the east halo and no VDD line reached the   pitch, the strap's half width and 0.5 um
                 rows: the routed block of run outline-1     (channel 33.5 um instead of 24).
                 read 3.45% on VDD and 3.10% on VSS.
=====  ========  ==========================================  ==========================================  ==============================

Lesser points of the same reading were folded into the work: the
utilization row leaves ``signoff/pending`` in the commit of the outline,
since the floorplan check fails on a row that covers no miss; the planned
utilization is the floorplan's own formula and cannot fail, so the cell
area after global route is the figure to judge; and ``place_pins`` is given
edge regions only, so the pins move with the outline and the integration
notes list the new positions for the abutting pixel stages.
