.. ===========================================================================
.. interface.rst  Copper-TNR ports, formats and registers
.. ===========================================================================

=================================
Copper-TNR Interface Description
=================================

1. Overview
===========

Copper-TNR (level and top module ``tnr``) filters 10-bit luma in vertical
stripes 128 pixels wide, one output pixel per ``clk`` cycle. Every port except
the APB4 slave is synchronous to ``clk``. The APB4 slave is synchronous to
``pclk``, which is asynchronous to ``clk``. This document gives what is seen
at the ports and in the registers. The arithmetic is given once, in the
specification, section 3.

All streams follow the AXI4-Stream and valid/ready rules: a transfer takes
place in a cycle in which both valid and ready are high, an asserted valid is
held with its data stable until the transfer, and ready may depend on valid.

2. Ports
========

The ports are listed in the following table. Direction is seen from the block.

==========================  =====  =====  =====  ==================================================
Port                        Dir    Width  Clock  Function
==========================  =====  =====  =====  ==================================================
``clk``                     in     1             core clock, 1.10 GHz
``rst_n``                   in     1             core reset, active low, asynchronous assertion
``pclk``                    in     1             APB clock, 200 MHz
``presetn``                 in     1             APB reset, active low, asynchronous assertion
``pix_in_tdata``            in     16     clk    current pixel, luma in bits 9:0, bits 15:10 ignored
``pix_in_tvalid``           in     1      clk
``pix_in_tlast``            in     1      clk    last pixel of a stripe row
``pix_in_tuser``            in     2      clk    bit 0 first pixel of a stripe, bit 1 first of a frame
``pix_in_tready``           out    1      clk
``pix_out_tdata``           out    16     clk    filtered pixel, luma in bits 9:0, bits 15:10 zero
``pix_out_tvalid``          out    1      clk
``pix_out_tlast``           out    1      clk    last pixel of a stripe row
``pix_out_tuser``           out    2      clk    as ``pix_in_tuser``
``pix_out_tready``          in     1      clk
``mv_data``                 out    32     clk    block-motion record
``mv_valid``                out    1      clk
``mv_ready``                in     1      clk
``ref_tdata``               in     64     clk    reference word, six pixels
``ref_tvalid``              in     1      clk
``ref_tlast``               in     1      clk    last word of a request
``ref_tuser``               in     1      clk    marker beat
``ref_tready``              out    1      clk
``fetch_data``              out    32     clk    fetch request
``fetch_valid``             out    1      clk
``fetch_ready``             in     1      clk
``gyro_data``               in     64     clk    gyro sample
``gyro_valid``              in     1      clk
``gyro_ready``              out    1      clk
``apb_psel``                in     1      pclk   APB4
``apb_penable``             in     1      pclk
``apb_pwrite``              in     1      pclk
``apb_paddr``               in     12     pclk   byte address, bits 1:0 ignored
``apb_pwdata``              in     32     pclk
``apb_pstrb``               in     4      pclk
``apb_pprot``               in     3      pclk   ignored
``apb_prdata``              out    32     pclk
``apb_pready``              out    1      pclk
``apb_pslverr``             out    1      pclk
``test_mode``               in     1             1 in scan test, 0 in functional mode
``scan_en``                 in     1             scan shift enable
``scan_in``                 in     12            scan chain inputs
``scan_out``                out    12            scan chain outputs
==========================  =====  =====  =====  ==================================================

In functional mode ``test_mode`` and ``scan_en`` must be 0. While
``test_mode`` is 1 no SRAM macro is enabled, so that scan shifting leaves the
memories untouched.

3. Image geometry
=================

A frame is ``128 * STRIPES`` pixels wide and ``HEIGHT`` rows high, with
``STRIPES`` from 2 to 32 and ``HEIGHT`` a multiple of 8 from 16 to 2624. A
4K frame has ``STRIPES`` = 30 and ``HEIGHT`` = 2160. The upper bound on
``HEIGHT`` comes from the mesh, whose half holds 42 node rows. Stripe ``s`` covers the
frame columns ``x0 = 128 * s`` to ``x0 + 127``. The block processes the
stripes of a frame in order, and each stripe whole, row by row from the top.
Stripe-local coordinates are used below: column ``x`` from 0 to 127 and row
``y`` from 0 to ``HEIGHT - 1``.

4. Pixel streams
================

4.1 Pixel input
---------------

The current frame enters stripe by stripe, each stripe in raster order, 128
pixels a row. ``tuser[0]`` is 1 on the first pixel of every stripe,
``tuser[1]`` on the first pixel of every frame (with ``tuser[0]``), and
``tlast`` on the last pixel of every stripe row. The block keeps its own
column, row and stripe counters from ``IMG_SIZE`` and uses the sideband bits
only for checking and for recovery after a core reset. A pixel whose
``tuser`` or ``tlast`` disagrees with the counters is processed in the
position that the counters give, and sets ``ERRORS.PIX_SIDEBAND``. Pixels
discarded while the input resynchronizes (section 8.1) are not checked.

``pix_in_tready`` is low in the following cases:

* while the core is in reset, and while ``CTRL.ENABLE`` is 0,
* at a stripe start, until the previous stripe has left the block (last
  output pixel and last block-motion record accepted), the idle mesh half is
  loaded, and, for the first stripe of a frame, the gyro table covers the
  frame (section 6.3),
* at a row start, until the row's coordinate set-up is done, reference rows
  up to ``min(y + 6, HEIGHT - 1)`` are held in the band buffer, and the pair
  buffer has room for the row,
* for a few cycles within a row, when the pipeline is full because the output
  is stalled.

In steady state a row is accepted at one pixel per cycle.

4.2 Pixel output
----------------

The filtered stripe leaves in the order in which it entered. Each output pixel
carries the sideband bits of its position: ``tuser[0]`` on the first pixel of
each stripe, ``tuser[1]`` also on the first pixel of a frame, and ``tlast`` on
column 127 of every row.
``pix_out_tready`` may be held low for any time. The block then stops taking
input once its buffers are full, and loses no pixel.

4.3 Block-motion stream
-----------------------

One record is sent for every 8 x 8 block of a stripe, in raster order of the
blocks (block row ``by`` outer, block column ``bx`` from 0 to 15 inner). The
records of a block row are sent once the search has completed that block row.
The order between records and output pixels is free, but a stripe ends only
when both its pixels and its records have been accepted. The record format is
given in the following table.

=======  ============  =============================================================
Bits     Field         Meaning
=======  ============  =============================================================
15:0     ``sad``       lowest SAD of the block
19:16    ``dx``        horizontal residual vector, two's complement
23:20    ``dy``        vertical residual vector, two's complement
27:24    ``bx``        block column in the stripe, 0 to 15
28       ``stripe``    1 on the first record of a stripe
29       ``frame``     1 on the first record of a frame
31:30                  zero
=======  ============  =============================================================

A stalled ``mv_ready`` stalls the search after at most one block row, and
with it the output and then the input.

5. Reference interface
======================

5.1 Fetch request
-----------------

The band buffer asks the reference DMA for reference rows, one request a row.
The request format is given in the following table.

=======  ============  =============================================================
Bits     Field         Meaning
=======  ============  =============================================================
7:0      ``count``     number of words, 32 for a row, 0 for a marker
19:8     ``x``         frame column of the first pixel
31:20    ``row``       reference frame row
=======  ============  =============================================================

A row request names ``x = xw`` and ``count = 32``, where the window start
``xw = min(max(x0 - 32, 0), 128 * STRIPES - 192)`` keeps all 192 pixels inside
the frame. In a marker request ``x`` and ``row`` are zero. Rows are requested
in increasing order from 0 to ``HEIGHT - 1`` in every stripe. A request may be
accepted in the cycle it is presented. The block never withdraws a request
except by a core reset. A request withdrawn by a core reset before it was
accepted is dropped by the DMA.

5.2 Reference stream
--------------------

The DMA returns the words of every accepted request in request order, ``count``
words for a row request. Word ``i`` holds the pixels ``x + 6 i`` to
``x + 6 i + 5``, pixel ``k`` of the word in bits ``10 k + 9`` to ``10 k``,
bits 63:60 zero. ``ref_tlast`` is 1 on the last word of each request, and
``ref_tuser`` is 0 on every word.

A marker request (``count`` = 0) is answered by one marker beat, with
``ref_tuser`` = 1 and ``ref_tlast`` = 1 and any ``ref_tdata``. After every
core reset the band buffer sends one marker request before any row request,
discards every beat until a marker beat arrives, and sends no row request
until then. A marker beat that arrives later is discarded. In this way words
that were requested before a reset, and markers of earlier resets, never
reach the band, whatever the number of resets while the DMA still holds
them. A word whose ``ref_tlast`` disagrees with the word count sets
``ERRORS.REF_LAST`` and is otherwise taken as counted. Discarded beats are
not checked.

``ref_tready`` may be low for a cycle when a bank is being read, and is low
while the write buffer is full.

6. Gyro link
============

6.1 Sample format
-----------------

A sample is one transfer of ``gyro_data``, in the format given below. Times
are in ticks of a system timer (1 us in the product) and wrap at 2^16. Rates
are two's complement.

=======  ============  =============================================================
Bits     Field         Meaning
=======  ============  =============================================================
15:0     ``rate_x``    angular rate about x
31:16    ``rate_y``    angular rate about y
47:32    ``rate_z``    angular rate about z
63:48    ``time``      sample time
=======  ============  =============================================================

Sample times must increase, and the samples held by the table must span less
than 2^15 ticks. At most 63 samples may arrive for each frame.

6.2 Table
---------

The gyro table holds up to 128 entries in arrival order. ``gyro_ready`` is low
while the table is full, while the core is in reset, and from the acceptance
of a sample until that sample is written (specification, section 6.1). While
the table is not full, an offered sample therefore waits at most 156 cycles
for ``gyro_ready``. The first sample after a core reset starts the orientation
at zero. Every later sample is integrated
with the ``GYRO_SHIFT`` in force when it is accepted, so ``GYRO_CFG`` must be
written before the second sample after a reset is offered. Section 3.1 of the
specification gives the integration and the interpolation.

Entries are freed only when the last stripe of a frame ends. All entries older
than that frame's guard entry are then freed, where the guard entry is the
newest entry whose time is at or before the frame's first row readout time
(``(time - t(0))`` as a 16-bit two's complement value is 0 or less). If no
entry is at or before that time, none is freed. The reference frame of the
next frame therefore keeps every sample it needs. The link partner must buffer
the samples of up to one frame while the table is full.

6.3 Frame coverage
------------------

The first stripe of a frame starts only when the table holds a sample at or
after the readout time of the frame's last row, or is full. The times are
those in ``FRAME_TIME`` and ``LINE_TIME`` when the stripe starts. The rotation
of every row then depends on the samples alone and not on when they arrived.

7. APB4 registers
=================

7.1 Access rules
----------------

Registers are 32 bits wide at word addresses. An access is carried into the
``clk`` domain and back, so every access has wait states (about 4 ``pclk``
cycles). An access ends with ``apb_pslverr`` = 1 and has no effect, except as
section 8.1 says of a mesh entry write, when:

* the address is not in the map, or a read-only register or the mesh window
  is written with a read, or the mesh window is read,
* a write has ``apb_pstrb`` other than 4'b1111,
* an idle-only register is written while ``STATUS.BUSY`` is 1,
* a noise table entry is written with ``k`` (bits 6:0) above 64,
* a mesh entry is written into the active half or into a loaded half, or a
  loaded bit is set for the active half or for a half already loaded,
* the core is in reset, or has left reset and not yet resynchronized with the
  APB side (section 8).

``apb_prdata`` is zero when ``apb_pslverr`` is 1 and in write accesses.
``apb_pslverr`` and ``apb_prdata`` are zero in every cycle in which
``apb_pready`` is low. An APB
access in the same cycle as a core event (a stripe start, a mesh swap, a frame
end) is judged against the state before that event.

7.2 Register map
----------------

The registers are listed in the following table. Access ``RW`` may be written
at any time, ``RWI`` only while idle, ``RO`` is read-only, ``W1S`` and
``W1C`` set or clear the bits written as 1, and ``WO`` is write-only.

=======  ================  ======  ===========  ================================================
Offset   Register          Access  Reset        Fields
=======  ================  ======  ===========  ================================================
0x000    ``ID``            RO      0x544E5201   block identifier
0x004    ``CTRL``          RW      0x00000000   [0] ``ENABLE`` pixel input enable
0x008    ``STATUS``        RO      see 7.3      see 7.3
0x00C    ``MESH_LOADED``   W1S     0x00000000   [0] half 0 loaded, [1] half 1 loaded
0x010    ``ERRORS``        W1C     0x00000000   [0] ``PIX_SIDEBAND``, [1] ``REF_LAST``
0x014    ``IMG_SIZE``      RWI     0x00000000   [5:0] ``STRIPES``, [27:16] ``HEIGHT``
0x018    ``CENTER``        RWI     0x00000000   [11:0] ``CX``, [27:16] ``CY`` (frame pixels)
0x01C    ``GAIN``          RWI     0x00000000   [15:0] ``FOCAL``, [31:16] ``ROLL``
0x020    ``GYRO_CFG``      RWI     0x00000000   [3:0] ``GYRO_SHIFT``
0x024    ``FRAME_TIME``    RW      0x00000000   [15:0] readout time of the next frame's row 0
0x028    ``LINE_TIME``     RW      0x00000000   [15:0] readout time of one row, ticks in Q8.8
0x02C    ``BLEND_CFG``     RW      0x00000000   [2:0] ``SHIFT``
0x100    ``NOISE[0..63]``  RWI     0x00000000   [6:0] blend weight ``k``, 0 to 64, at 0x100 + 4 i
0x800    ``MESH[0..255]``  WO      none         mesh entry ``e`` at 0x800 + 8 e, see 7.4
=======  ================  ======  ===========  ================================================

Unused register bits read as zero and ignore writes. Every register in the
map is in the ``clk`` domain and takes its reset value on a core reset.

A write of 1 to a bit of ``ERRORS`` clears it, unless an error of the same
kind is recorded in the cycle in which the write acts. The bit then stays
set, so that no error is lost to a clearing write.

``FRAME_TIME``, ``LINE_TIME`` and ``BLEND_CFG.SHIFT`` are staged. Their values
take effect together when the first stripe of the next frame starts, and the
values that the frame had been using pass to the reference side at the same
time (section 3.1 of the specification). Writes during a frame therefore
affect the next frame only. Before the first frame after reset the current
times are zero.

7.3 Status
----------

The ``STATUS`` fields are given in the following table. Right after a core
reset ``ACTIVE``, ``RESYNC`` and ``MARKER`` are 1 and the other fields 0.

=======  ===============  ===============================================================
Bits     Field            Meaning
=======  ===============  ===============================================================
0        ``BUSY``         a frame is in progress, from its first stripe start to the end
                          of its last stripe
1        ``ACTIVE``       the mesh half in use (1 after reset)
2        ``LOADED0``      mesh half 0 loaded
3        ``LOADED1``      mesh half 1 loaded
4        ``GYRO_FULL``    the gyro table is full
5        ``RESYNC``       the pixel input is discarding up to a frame start
6        ``MARKER``       the band buffer waits for its marker beat
15:8     ``GYRO_COUNT``   entries in the gyro table, 0 to 128 (bit 15 set at 128)
21:16    ``STRIPE``       stripe in progress or next, stepped when the last input pixel
                          of a stripe is accepted, and 0 after the last stripe of a frame
=======  ===============  ===============================================================

7.4 Mesh and noise table
------------------------

The mesh memory holds two halves of 128 entries. Entry ``e`` is node
``n = e mod 128`` of half ``e / 128``, and node ``n = 3 j + k`` is mesh row
``j`` (frame rows ``64 j``) and column ``k`` (stripe columns ``64 k``). An
entry holds the displacement ``mu`` (in the low word, at 0x800 + 8 e) and
``mv`` (in the high word, at 0x804 + 8 e), two's complement Q16.16 pixels.
A write of the low word is held in the block, and the write of the high word
stores the whole entry, so the low word must be written first. The checks of
7.1 are made on the high word.

At every stripe start the block swaps to the idle half, which must be loaded,
and clears that half's loaded bit. The half it leaves becomes idle and
unloaded, and may be written for the stripe after next. After reset half 1 is
active and neither half is loaded, so the first stripe uses half 0. Software
writes the next stripe's mesh into the idle half and then sets its loaded bit.
A stripe needs mesh rows 0 to ``(HEIGHT - 1) / 64 + 1``.

A ``MESH_LOADED`` write that acts in the cycle of a swap is judged against
the halves before the swap, as 7.1 states for every access. Setting the bit
of the half that becomes active therefore ends with ``apb_pslverr`` = 1,
because that half is already loaded, and the swap clears the bit. Setting
the bit of the half that becomes idle also ends with ``apb_pslverr`` = 1,
because that half is still active. It stays unloaded until its new mesh is
written and its bit is set again.

The noise table gives the blend weight ``k`` for each index of the blend
(specification, section 3.4). Its entries and the other idle-only registers
must be written between frames.

8. Resets
=========

Each reset input is synchronized into its own clock domain by two flip-flops.
The core is in reset from the second ``clk`` edge at which ``rst_n`` is
sampled low to the second edge at which it is sampled high, and likewise the
APB side with ``presetn`` and ``pclk``.

8.1 Core reset alone
--------------------

A core reset clears every register of the map, the gyro table, the frame and
stripe counters and all pipelines. The mesh memory keeps its contents, but both
halves become unloaded. While in reset, ``pix_in_tready``, ``ref_tready``,
``gyro_ready``, ``pix_out_tvalid``, ``mv_valid`` and ``fetch_valid`` are low.
A pixel or block-motion record that was offered and not accepted is
withdrawn. After reset:

* the band buffer sends its marker request and resynchronizes the reference
  stream (section 5.2),
* once ``CTRL.ENABLE`` is set, the pixel input accepts and discards pixels
  until one with ``tuser[1]`` = 1 is offered, which is held as the first pixel
  of a new frame (``STATUS.RESYNC`` is 1 meanwhile),
* ``gyro_ready`` is high from the second ``clk`` cycle, and the next sample
  starts a new orientation.

``pix_in_tready``, ``ref_tready`` and ``gyro_ready`` are registers, so they
are still low in the first ``clk`` cycle after the reset ends.

The APB side sees the core's reset state through a synchronizer. From the
start of a core reset, every request that the core sees is answered with an
error and has no effect, until one such answer has been given with the request
seen low again. A pending or new access that the APB side starts while it sees
the reset state ends with ``apb_pslverr`` = 1 at once. An access that the core
carried out just before the reset may end without an error, and its effect is
then cleared by the reset. A mesh entry written by such an access stays in the
mesh memory. A mesh entry write that meets the start of a core reset may be
stored even when its access ends with ``apb_pslverr`` = 1. Accesses that complete within nine ``pclk`` cycles after
the end of the reset may still end with ``apb_pslverr`` = 1, at every clock
ratio that section 8.2 allows. A core reset pulse of any width has this
effect, even one shorter than a ``pclk`` period.

8.2 APB reset alone
-------------------

An APB reset returns the APB side to idle and holds ``apb_pready`` low while
in reset. An access in progress is abandoned. If the core had already carried
it out, its effect stands, and a mesh command in flight completes without
answer. The core keeps running, and its registers keep their values. After the
reset the APB side starts a new access only once it has seen the core's
acknowledge low on four ``pclk`` edges in a row, which requires ``pclk`` to be
at least 2.5 times slower than ``clk``. The first access after the reset may
therefore take a few more cycles.
