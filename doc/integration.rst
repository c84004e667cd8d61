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

2. Views
========

The hand-off views are listed in the following table. ``make finish``
builds the GDS, the DEF, the netlist and the SPEF, and ``make handoff``
builds the abstract and the timing models from the final database. Each
timing model is written in a session of its own, from the functional
constraints without driving cells, so that no driver delay is counted into
its arcs. None of the views is kept in the repository.

==============  ===========================================  =============================
View            File                                         Made by
==============  ===========================================  =============================
GDS             ``build/tnr/final/tnr.gds``                  ``make finish``
Netlist         ``build/tnr/final/tnr.v``                    ``make finish``
SPEF            ``build/tnr/final/tnr.spef``                 ``make finish``
LEF             ``build/tnr/final/tnr.lef``                  ``make handoff``
Liberty         ``build/tnr/final/tnr_slow.lib``,            ``make handoff``
                ``build/tnr/final/tnr_fast.lib``
SDC             ``constraints/tnr_func.sdc``,                in the repository
                ``constraints/tnr_shift.sdc``
Vt report       ``make vt-report``                           from the final database
==============  ===========================================  =============================

The abstract leaves the keep-out open below M6. The timing models are for
the functional mode only, and their constraints are characterized at an
ideal input edge. ``scan_en`` and ``test_mode`` have no arcs, because the
functional constraints hold them.

The SRAM macros are the kit's fakeram abstracts, which have no layout and only
a typical timing view. Every figure that rests on them is an estimate.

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
chain inverts its data when its length is odd.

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

5. Software
===========

The registers and the stream formats are given in the Copper-TNR Interface
Description. The points below are those that a driver most easily gets wrong:

* After a core reset every register must be written again, and the first
  APB accesses in about seven ``pclk`` cycles may end with an error. A driver
  polls ``ID`` until it reads without error.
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
by 25 um in both directions. The lattice is fixed to the block: the VSS
points lie on the lines x = 97.011 + 50 n um and y = 64.665 + 50 m um from
the block origin, and the VDD points 25 um further in x and in y, each on
the nearest M9 strap of its net. The drop was analysed at these points only,
and a shift of the lattice by 25 um raised it on VSS from 1.89% to 2.74%
(specification, section 11.4), so the chip must keep them. The M8 copies
carry the current between the straps, so the chip need not contact each
strap along its length. The points are listed in the sign-off configuration
(``signoff/tnr_power_sources.toml``). The supply pins are 0.8 um wide, as
their straps. For the static drop
analysis the SRAMs are counted at 0.9 mW for each 256 x 64 and 0.6 mW for
each 128 x 64 at full load. The drop limit of 3% applies to this block's own
grid and has to be shared with the chip's grid, since their drops add.
