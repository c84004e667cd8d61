.. ===========================================================================
.. integration.rst  Copper-TNR notes for chip integration
.. ===========================================================================

==================================
Copper-TNR Integration Notes
==================================

1. Block
========

Copper-TNR is delivered as one hard block, ``tnr``, on ASAP7. The ISP
carries two instances, one for each concurrent video pipe. Each instance is
placed as a rectangle with its pins on all four edges and a 24 x 24 um
keep-out in its south-east corner, which holds the SoC's thermal sensor and
process monitor. The block has no cells and no routing below M6 in that
corner, so the chip may route over it on M6 and above.

The die of release 1.1 is 190.350 x 126.900 um (24,155 um2), derived again
at its own RTL freeze; release 1.0's die is 194.022 x 129.330 um (25,093
um2) and stays with its commit. The pins lie on the edges given in the
following table, on M4 on the west and east edges and on M5 on the north and
south edges. The south pins lie west of the keep-out. Signals use M2 to M7
inside the block, and M8 and M9 carry only its power grid, so the chip may
not route over the block on M8 or M9 except for its supply connections.

======  ===========================================================  ======
Edge    Ports                                                        Pins
======  ===========================================================  ======
West    ``pix_in_*``                                                 21
East    ``pix_out_*``, ``mv_*``                                      55
North   ``ref_*``, ``fetch_*``                                       102
South   ``gyro_*``, ``apb_*``, clocks, resets, ``test_mode``,        184
        ``scan_*``
======  ===========================================================  ======

1.1 Placement of the two instances
-----------------------------------

The two instances are copies of one master and are placed independently.
The views describe the block in its own orientation (R0, north up), with the
keep-out in the south-east corner. A mirrored instance is legal as far as
the abstract goes, but its keep-out, its pin edges and its supply feed
lattice (section 6) mirror with it, and the chip must then place the
thermal sensor and process monitor and the feed points to match. Every edge
carries pins, so each instance needs routing room on every edge, except
where a neighbouring stage joins it by abutment on the pixel ports. The
block's M8 and M9 ring lies inside its outline, in a core margin of
2.16 um, so no shape of the block crosses the outline. Release 1.0
closed the block's timing with a hold margin of 5 ps on its own extraction
and signed off at 3.8 ps. From release 1.1 the change stage repairs hold
to 10 ps and the sign-off configuration holds every endpoint to at least
6 ps at FF in both modes, ports and SRAM pins included, because a chip
that times such a block flat, with the instance's SPEF and the chip's
wiring, has read hold 4 to 6 ps worse inside it than the block read alone.
The chip times the instances from their timing models and should still
check its own paths into the block at the FF corner with the SPEF of the
instance.

1.2 Pins of the abutting stages
-------------------------------

The pixel and block-motion pins, where a neighbouring stage joins the block
by abutment, lie as given in the following table. Positions are pin centres
in um from the block origin in R0, beside those of release 1.0's abstract.

.. include:: pins.rst

2. Views
========

The hand-off views are built from the final database. ``make finish`` writes
the database, the GDS, the netlist and the SPEF, and ``make handoff`` builds
the abstract, the constraints, the timing models and the Vt report from them,
each view in an OpenROAD session of its own. The views are listed in the
following table, with their files in ``build/tnr/final``. MODE is ``func`` or
``shift``, and CORNER is ``ss``, ``tt`` or ``ff``.

=========  ==========================  ===================  ==============
View       File                        Made by              In repository
=========  ==========================  ===================  ==============
GDS        ``tnr.gds``                 ``make finish``      no
Netlist    ``tnr.v``                   ``make finish``      no
SPEF       ``tnr.spef``                ``make finish``      no
LEF        ``tnr.lef``                 ``make handoff``     ``views/``
SDC        ``tnr_MODE_CORNER.sdc``     ``make handoff``     ``views/``
Liberty    ``tnr_MODE_CORNER.lib``     ``make handoff``     ``views/``
Vt report  ``tnr_vt.txt``              ``make handoff``     ``views/``
=========  ==========================  ===================  ==============

``make handoff-views`` copies the LEF, the SDC, the Liberty models and the
Vt report into ``views/``. The sign-off compares each of them with the view
just built, so the committed copies must be renewed after every final run.
ASAP7 has one set of extraction rules, so one SPEF serves every corner.

The abstract leaves the keep-out open below M6.

Each timing model is written with only its corner's Liberty loaded and the
SPEF read for that corner, from the SDC of its mode and corner without
driving cells, so that no driver delay is counted into its arcs. The models
are characterized at an ideal input edge. The functional models hold
``test_mode`` and ``scan_en`` at 0, so neither has arcs there. The shift
models give the scan ports their arcs, so that the chip can time its scan
connections. They are written with ``scan_en`` free, because OpenSTA passes
no clock edge through a clock gate whose test enable is held at 1, and
``scan_en`` drives those enables. The shift models therefore also carry the
capture paths at the shift clock, and ``scan_en`` has setup and hold arcs.

The Vt report gives the standard cells of the final database by Vt class,
with their count, area and leakage at TT, and the total. Fill, decap and tap
cells and the SRAM macros are not counted. The limits of the Vt mix are
checked by ``make check-vt``. The Vt report of release 1.0 (in ``views/``
at commit 7d4e1d8) counts the leakage of every cell twice. Its leakage
figures are to be read at half, as the Copper-TNR Release Notes, section
7, give them, and the chip's leakage budget should take the sign-off
figure given there. The report now in ``views/`` counts each cell once.

The SRAM macros are the kit's fakeram abstracts, which have no layout and
only a typical timing view. Every figure that rests on them is an estimate.

2.1 Constraints
---------------

The project's constraints (``constraints/tnr_func.sdc`` and
``constraints/tnr_shift.sdc``) count every port budget from the mean clock
arrival at the block's registers. They take that reference from a helper of
the sign-off tool, which names the register nearest the mean with
``-reference_pin`` and is installed only with that tool. The hand-off SDC is
self-contained instead, and is written for each mode and corner. The
project's constraints are read on the final database with the SPEF of that
corner and written back by the timer, and each reference pin is replaced by
its clock arrival at that corner, so that every port delay counts from the
clock port. An input delay becomes the budget plus that arrival, and an
output delay the budget minus it. The late arrival is used for ``-max``
delays and the early arrival for ``-min`` delays, as the timer uses them, and
both are given in a comment at the head of each file.

Everything else (clocks, uncertainty, case analysis, derates, drivers and
loads, and the exceptions) is as in the project's constraints, written out
port by port and cell by cell. The reasons for the exceptions are given in
the project's constraints. The files of one mode differ only in their port
delays, and a chip's timing tool reads the file of the corner that it times.

On the final database of run clean-2, the hand-off SDC gave the same worst
setup and hold slack at every port as the project's constraints, to within
0.001 ps, in both modes at SS, TT and FF.

3. Clocks and resets
====================

``clk`` runs at 1.10 GHz and ``pclk`` at 200 MHz, asynchronous to each other.
``pclk`` must be at least 2.5 times slower than ``clk`` for the APB reset
recovery. Both resets are active low, may be asserted at any time, and are
synchronized inside the block. No port accepts a transfer while its domain is
in reset, and every valid output is low then.

In scan test both clocks are driven in phase at 100 MHz, with ``test_mode``
and ``scan_en`` at 1. The 12 scan chains run from ``scan_in[i]`` to
``scan_out[i]``. Every scan flop of the kit has an inverting output, so a
chain inverts its data when its length is odd. The chains hold 963 flops
each (run clean-3), and a lockup latch (``DLLx1``) stands wherever a chain
passes from one clock to the other, so the chip need add none. The scan
ports have a budget of 2.0 ns at the shift clock of 10 ns, and the shift
timing models carry their arcs (section 2). No chain ends on a
synchronizer's first stage.

4. Port timing
==============

Port budgets count from the mean clock arrival at the block's registers, and
every port meets a register within one cell of its pin. The budgets are given
in the following table.

================================  ======  =========  =========
Ports                             Edge    Clock      Budget
================================  ======  =========  =========
``pix_in_*``                      West    ``clk``    360 ps
``pix_out_*``, ``mv_*``           East    ``clk``    360 ps
``ref_*``, ``fetch_*``            North   ``clk``    500 ps
``gyro_*``                        South   ``clk``    450 ps
``apb_*``                         South   ``pclk``   2.25 ns
``scan_*``                        South   both       2.0 ns in shift
================================  ======  =========  =========

One pixel a cycle, and with it the fill limit of 6,000 cycles a stripe, holds
while the reference DMA accepts every row request in the cycle in which it is
presented, offers its 32 words without a gap, and has the first word accepted
at most 342 cycles after the request. The bound follows from the
specification, section 7.2. Row ``R`` is requested 7 cycles after the last
pixel of row ``R - 10`` is accepted, and row ``R - 6`` can start 385 cycles
after that pixel only if the last word of row ``R`` was accepted at least 5
cycles earlier. Each cycle in which ``ref_tready`` is low between the first
and the last word of a row, or in which the write of its last word waits for a
bank read, lowers the bound by one. The testbench's ``workload`` run loses up
to 7 such cycles a row and keeps the rate at a latency of 335 cycles, but not
at 336.

5. Software
===========

The registers and the stream formats are given in the Copper-TNR Interface
Description. The points below are those that a driver most easily gets wrong:

* After a core reset every register must be written again, and APB accesses
  may end with an error for the time given in the Interface Description,
  section 8.1. A driver polls ``ID`` until it reads without error.
* ``GYRO_CFG`` must be written before the second gyro sample after a core
  reset is offered.
* The mesh of each stripe is written into the idle half, and the half's
  loaded bit is set after its last entry. The next half may be written once
  ``STATUS.ACTIVE`` has changed.
* ``FRAME_TIME``, ``LINE_TIME`` and ``BLEND_CFG`` belong to the next frame
  and may be written at any time. Every other configuration register and the
  noise table are written only between frames.
* The first frame after a core reset has no valid reference, and its
  reference readout times are zero. Software should give it a noise table
  of zeros, so that the output equals the input.

6. Power
========

The grid uses M1 and M2 rails, an M8 copy of every rail and of every SRAM
supply pin, M9 straps 0.8 um wide at a pitch of 2.7 um for each net, and an
M8 and M9 ring. The supply pins lie on the centre line of each M9 strap. The
chip's grid feeds the block at points on its M9 straps, at most 50 um apart
in x and in y for each net, with the VDD points offset from the VSS points
by 25 um in both directions. The lattice is fixed to the block, through
the centre of its die: in release 1.1 the VSS points lie on the lines
x = 95.175 + 50 n um and y = 63.450 + 50 m um from the block origin, and the
VDD points 25 um further in x and in y, each on the nearest M9 strap of its
net (8 VDD and 9 VSS points). Release 1.0's lattice, through 97.011 and
64.665 um, stays with its commit. The drop was analysed at these points only,
and a shift of the lattice by 25 um raised it on VSS from 1.89% to 2.74%
(specification, section 11.4), so the chip must keep them. The M8 copies
carry the current between the straps, so the chip need not contact each
strap along its length. The points are listed in the sign-off configuration
(``signoff/tnr_power_sources.toml``). The supply pins are 0.8 um wide, as
their straps. For the static drop
analysis the SRAMs are counted at 0.9 mW for each 256 x 64 and 0.6 mW for
each 128 x 64 at full load. The drop limit of 3% applies to this block's own
grid and has to be shared with the chip's grid, since their drops add.

7. Open items
=============

Release 1.0 is commit 7d4e1d8. A clean ``make signoff`` of that commit
with ``--release`` (run release-1) ended SIGNOFF PASS with every sign-off
group that applies passed and an empty pending list, and rebuilt the views
in ``views/`` equal. The Copper-TNR Release Notes give its contents,
figures and limits. Hold at FF has 3.8 ps to spare at ``scan_in[1]`` and
5.2 ps at an SRAM write data pin, in the block alone: the chip must time
these paths with the instance's SPEF, and may read a few picoseconds less
there.
Figures that rest on the fakeram abstracts (the SRAM paths, the power and
the drop) are estimates.

The work of release 1.1 reached SIGNOFF PASS in its recorded run
(outline-3) on its own outline, a die of 190.350 x 126.900 um with the pair
cluster placed from the feed lattice (specification, sections 11.1 and
11.2), at 22.4 mW at TT against 27.7 mW, with hold at FF +9.1 ps in both
modes and setup at SS +13.5 ps, and its first release run (release-11)
rebuilt it with the same figures. The views in ``views/`` are those of run
outline-3, with the derates of the two SRAM masters in the SS SDC views in
the fixed order of the hand-off that release-11 rebuilt. The abstract's size, its pin positions and the feed lattice of
section 6 differ from release 1.0's. Until release 1.1 is named, a chip
that integrates a release takes the views of release 1.0 from commit
7d4e1d8.
