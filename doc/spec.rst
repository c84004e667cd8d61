.. ===========================================================================
.. spec.rst  Copper-TNR block specification
.. ===========================================================================

===============================
Copper-TNR Block Specification
===============================

1. Design
=========

Copper-TNR is the gyro-aided temporal noise reducer of the camera ISP. The ISP
carries two instances, one for each concurrent video pipe. Each instance
filters 10-bit luma in vertical stripes 128 pixels wide at one output pixel
per core clock. Every pixel is blended with the previous output frame, after
that frame has been warped by the gyro orientation, by a lens and
stabilization mesh and by a residual block search. The block is hardened flat
on ASAP7 as the level ``tnr``, with about 50,000 standard cells and ten SRAM
macros.

The core clock follows from the pixel rate. A 3840 x 2160 frame holds 30
stripes of 276,480 pixels. With at most 6,000 fill cycles a stripe, a frame
takes 8,474,400 cycles, and 120 frames a second need 1.017 GHz. The core clock
is 1.10 GHz (909 ps), which leaves 7.6% for stalls from the neighbouring
stages.

The ports, stream formats and registers are given in the Copper-TNR Interface
Description. This document gives the arithmetic, the structure and the
physical plan.

2. Units and data flow
======================

The pixel path runs from the west edge to the east edge. The coordinate
generator gives each input pixel its position in the reference frame. The
band buffer fetches the reference rows around the stripe and interpolates the
warped pixel, while the current pixel waits in a matched delay. The pair of
current and warped pixels is written into the pair buffer. The residual search
reads the pair buffer ``SEARCH_RADIUS_Y`` rows and 16 cycles behind the
writes, and the blend reads it one block row behind the search. The units are
listed in the following table, with their planned size at 25 candidates.

=====================  ================  ==============  =======
Unit                   Module            Macros          Cells
=====================  ================  ==============  =======
Gyro integrator        ``tnr_gyro``      1 x 128x64       4,000
Coordinate generator   ``tnr_coord``     1 x 256x64       5,000
Reference band buffer  ``tnr_band``      4 x 128x64       7,000
Pair buffer            ``tnr_pair``      4 x 256x64       3,000
Residual search        ``tnr_search``    none            20,000
Blend                  ``tnr_blend``     none             4,000
Registers              ``tnr_regs``      none             3,000
Ports, gates, syncs    various           none             4,000
=====================  ================  ==============  =======

SRAMs and synchronizers sit behind the wrappers ``tnr_sram_128x64``,
``tnr_sram_256x64`` and ``tnr_sync``. Clock gates are not instantiated in the
RTL, because synthesis infers them from the register enables (section 10).
The SRAM models read as the kit's memories do: read data is valid only in the
cycle after a read, and no unit relies on the output after a write or an idle
cycle. Datapath registers carry no reset. Control registers have a
synchronous reset that takes priority over their enable, so their gated clock
runs during reset and every one of them is cleared.

The search candidate count is the sizing parameter. The top-level parameters
``SEARCH_RADIUS_X`` and ``SEARCH_RADIUS_Y`` each take 1 to 3, for 9 to 49
candidates at one pixel per cycle. The first full synthesis gave 67,110
standard cells at radii 2 x 2 (25 candidates) and 50,406 at 1 x 1 (9
candidates), so the radii are 1 x 1, the value nearest the planned 50,000
cells. The search grew by about 610 cells a candidate in unit synthesis, and
the pair buffer came out near 10,000 cells, against 3,000 planned, because
every reader keeps a queue of three words. The netlist of the frozen
RTL holds 52,185 standard cells, of which 11,556 are flip-flops and 10,397
buffers and inverters. Synthesis keeps every register as the RTL declares
it, and the RTL holds each stored value once, so that the netlist compares
register by register with the RTL. The block-motion record, for example,
holds each vector component once, and its sign extension in ``mv_data`` is
wiring. Most of the inverters restore the polarity at
a flop output, because the kit's flops that have a scan twin give only QN.

3. Arithmetic
=============

The arithmetic below is exact. The reference model and the RTL agree bit for
bit. Values are two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``s16(v)`` is the low 16 bits of ``v`` read
as a signed value, and ``mod 2^n`` keeps the low ``n`` bits.

3.1 Gyro integration and row rotation
-------------------------------------

Each sample ``(time, rate_x, rate_y, rate_z)`` that the table accepts becomes
an entry ``(time, ax, ay, az)``. The first sample after a core reset gives
``ax = ay = az = 0``. Every later sample ``i`` gives, for each axis,

    dt = (time_i - time_(i-1)) mod 2^16

    a_i = (a_(i-1) + ((rate_i * dt) >>> GYRO_SHIFT)) mod 2^16

where the product is exact (a signed 16-bit rate by an unsigned 16-bit
interval).

At the start of the first stripe of a frame the staged registers take effect:
the reference times take the current ones, and the current times take the
staged ones.

    ref_start = cur_start,  ref_line = cur_line

    cur_start = FRAME_TIME, cur_line = LINE_TIME

All four are zero after a core reset. The readout time of row ``y`` is

    t_cur(y) = (cur_start + ((y * cur_line) >> 8)) mod 2^16

and ``t_ref(y)`` likewise from the reference times.

The orientation ``A(t)`` at time ``t`` is taken from the entries held in the
table, oldest first. Let ``d(e) = s16(t - time_e)``.

* If ``d`` of the oldest entry is negative, ``A(t)`` is that entry's angles.
* Otherwise let ``e0`` be the newest entry with ``d(e0) >= 0``. If it is the
  newest entry of the table, ``A(t)`` is its angles.
* Otherwise, with ``e1`` the entry after ``e0``,

      span = (time_e1 - time_e0) mod 2^16

      off = (t - time_e0) mod 2^16

      frac = floor(off * 4096 / span)

      A(t) = (a_e0 + ((s16(a_e1 - a_e0) * frac) >>> 12)) mod 2^16, for each axis.

Samples that arrive after a frame has started lie after the readout time of
its last row, or the table is full and takes none, so they never change the
rotations of that frame. This holds while every reference readout time lies at
or before the readout time of the current frame's last row, which software
ensures by giving each frame a ``FRAME_TIME`` at or after the readout time of
the previous frame's last row. The first frame after a core reset has
reference times of zero, so the condition holds for it only while its last row
reads out less than 2^15 ticks after zero. Otherwise its rotations may depend
on when the samples arrived.

The rotation of row ``y`` is the difference of the orientations, for each
axis:

    rot(y) = s16(A(t_cur(y)) - A(t_ref(y)))

3.2 Coordinates
---------------

The mesh gives ``(mu, mv)`` at node row ``j`` and column ``k`` (Interface
Description, section 7.4), in Q16.16 pixels. For row ``y`` with
``j = y >> 6`` and ``a = y mod 64``, and for ``k`` = 0, 1, 2,

    MU_k = (mu[j][k] + (((mu[j+1][k] - mu[j][k]) * a) >>> 6)) mod 2^32

and ``MV_k`` likewise, with the difference taken exactly (33 bits). The
gyro terms are

    tx = (rot_y * FOCAL) mod 2^32

    ty = (-(rot_x * FOCAL)) mod 2^32

    r = (rot_z * ROLL) >>> 8

with ``FOCAL`` and ``ROLL`` unsigned. With the stripe origin ``x0 = 128 s``,
the row start and the per-pixel increments of cell ``c`` (0 or 1) are

    U0 = ((x0 << 16) + MU_0 + tx - r * (y - CY)) mod 2^32

    V0 = ((y << 16) + MV_0 + ty + r * (x0 - CX)) mod 2^32

    dU_c = (65536 + ((MU_(c+1) - MU_c) >>> 6)) mod 2^32

    dV_c = (((MV_(c+1) - MV_c) >>> 6) + r) mod 2^32

where ``y``, ``x0``, ``CX`` and ``CY`` are frame positions, each product is
taken modulo 2^32, and the differences of ``MU`` and ``MV`` are taken exactly
(33 bits) before the shift. The coordinates of stripe column ``x`` are accumulated
from the row start:

    u_0 = U0,  u_(x+1) = (u_x + dU_(x >> 6)) mod 2^32

and ``v`` likewise. Both are read as signed Q16.16 values.

Each coordinate is then cut to 5 fractional bits and clamped to the window of
the band buffer and to the frame. With ``X = x0 + x`` the frame column and
``W = 128 * STRIPES``,

    ut = u_x >>> 11

    uc = min(max(ut, max((X - 32) << 5, 0)), min(((X + 31) << 5) + 31, (W - 1) << 5))

    vt = v_x >>> 11

    vc = min(max(vt, max((y - 6) << 5, 0)), min(((y + 5) << 5) + 31, (HEIGHT - 1) << 5))

so that ``-32 <= u - X < 32`` and ``-6 <= v - y < 6``. The integer parts are
``ui = uc >> 5`` and ``vi = vc >> 5``, and the fractions ``fx = uc mod 32``
and ``fy = vc mod 32``.

3.3 Interpolation
-----------------

With ``P(c, r)`` the reference pixel at frame column ``c`` and row ``r``, the
four neighbours are

    p00 = P(ui, vi)
    p01 = P(min(ui + 1, W - 1), vi)
    p10 = P(ui, min(vi + 1, HEIGHT - 1))
    p11 = P(min(ui + 1, W - 1), min(vi + 1, HEIGHT - 1))

and the warped pixel is

    Wp = (p00 (32 - fx)(32 - fy) + p01 fx (32 - fy) + p10 (32 - fx) fy + p11 fx fy + 512) >> 10

Note that the clamped neighbours of the right and bottom edges always have
weight zero, because ``fx`` is 0 when ``ui = W - 1`` and ``fy`` is 0 when
``vi = HEIGHT - 1``.

3.4 Residual search and blend
-----------------------------

Let ``C(x, y)`` be the current pixel and ``Wp(x, y)`` the warped pixel of
stripe column ``x`` and row ``y``. Positions outside the stripe or the frame
take the nearest edge pixel:
``Wc(x, y) = Wp(min(max(x, 0), 127), min(max(y, 0), HEIGHT - 1))``.

The block ``(bx, by)`` holds columns ``8 bx`` to ``8 bx + 7`` and rows
``8 by`` to ``8 by + 7``. For each candidate ``(dx, dy)`` with
``|dx| <= SEARCH_RADIUS_X`` and ``|dy| <= SEARCH_RADIUS_Y``,

::

    SAD(dx, dy) = sum over the block of |C(x, y) - Wc(x + dx, y + dy)|

The block vector is the candidate with the lowest SAD. Ties go to the lower
``|dx| + |dy|``, and then to the first candidate in raster order (``dy``
outer, ``dx`` inner, both from the most negative).

Each pixel is blended with the warped pixel moved by its block's vector::

    R = Wc(x + dx, y + dy)

    k = NOISE[min(|C - R| >> SHIFT, 63)]

    out = ((64 - k) C + k R + 32) >> 6

4. Pipeline and timing
======================

The pixel path is cut into eight stages, so that the two critical paths of the
block, the band read path and the bank address path, each have a cycle of
their own. The stages are given in the following table.

=====  ====================================================================
Stage  Work
=====  ====================================================================
C0     coordinate accumulators, one 32-bit add and a select
C1     clamp, integer and fraction split, word index, register
C2     compare with the held words, read and write arbitration, bank
       address into the macros
C3     band macro read into each bank's capture register
C4     word select between the word-parity banks and 2 x 2 pixel select
C5     horizontal products ``p0 (32 - fx) + p1 fx``
C6     vertical products and sum
C7     round half up, shift by 10, warped pixel register
=====  ====================================================================

The latency from coordinate to interpolated pixel is 7 cycles, within the
limit of 8, and the current pixel's matched delay has the same depth. The
band macros have a typical view only, so their arcs take a 10% derate, which
puts their clock-to-output near 240 ps. Of the 882 ps left after the setup
uncertainty, a scan flop's clock-to-output and setup take about 130 ps and
clock skew and OCV about 60 ps. Each stage is therefore planned for about
550 ps of logic and 140 ps of wire at SS.

A stripe starts with 7 band rows and the DMA latency, about 500 cycles. The
first output row then follows its input row by about 10 rows (1,280 cycles),
because the search lags the writes by ``SEARCH_RADIUS_Y`` rows and 16 cycles
and the blend waits for a whole block row. The fill is therefore about 1,900
cycles a stripe, against the limit of 6,000, and a steady row takes 128
cycles. The bench measures 1,747 cycles for the first stripe after
``CTRL.ENABLE`` and 1,702 for the next, both of 2,160 rows (run
function-2). A bench assertion confirms 7 cycles from coordinate to warped
pixel for every pixel.

5. Coordinate generator
=======================

The coordinate generator (``u_coord``) takes the current pixels, keeps the
column, row and stripe counters, and gives every accepted pixel its position
in the reference frame in stage C0. It contains the mesh memory ``u_mesh``
and the row set-up.

5.1 Sequencing
--------------

A stripe starts in the cycle after its first pixel is seen offered and not
taken, while the following all hold: ``CTRL.ENABLE`` is set, the input is not
resynchronizing, the previous stripe has left the block, the idle mesh half is
loaded, and for stripe 0 the gyro table covers the frame. The offer is taken
from a register so that the input port does not drive the stripe start logic.
At the start the mesh halves swap and the new active half's loaded bit is
cleared. At stripe 0 the staged times and ``SHIFT`` also take effect and
``STATUS.BUSY`` is set. ``stripe_start`` is asserted in the next cycle, with
the new times and ``stripe_index`` already valid.

The readout time of the last row, which the coverage test uses, is formed by
shift and add, one bit of ``HEIGHT - 1`` a cycle, and is restarted by any
change of ``FRAME_TIME``, ``LINE_TIME`` or ``HEIGHT``. Stripe 0 is therefore
held off for 20 cycles after such a change, and for five cycles after the end
of a frame, so that the coverage answer always belongs to the current
registers.

A row starts only when its set-up is ready, ``band_rows`` is at least
``min(y + 7, HEIGHT)`` and ``y < pair_row_limit``. These conditions are
registered one cycle ahead for the next row to start. They are never too
optimistic, because both counts only grow within a stripe. Within a row
every offered pixel is accepted. The column, row and stripe counters load
their next values from registers of their own, so that the input valid only
selects them. ``frame_end`` is asserted and ``BUSY``
falls when ``stripe_done`` of the frame's last stripe arrives.

After a core reset the input accepts a pixel only after it has been seen
offered with ``tuser[1]`` low, so while resynchronizing it discards one pixel
every two cycles. The first pixel offered with ``tuser[1]`` set is never
taken, and becomes the first pixel of stripe 0.

Mesh commands are judged against the halves before a swap in the same
cycle. A load command or a refused write completes at once. An accepted
write waits for a cycle without a set-up read. ``mesh_cmd_valid`` must fall
in the cycle after ``mesh_cmd_done``.

5.2 Row set-up schedule
-----------------------

The set-up of row ``y + 1`` starts when row ``y`` takes its first pixel. It
runs in work registers, which are copied into the accumulators at the next
row's first pixel. Every product is formed by one multiply-accumulate unit
as base + a x b, four bits of b a cycle, so each work register is updated in
place. The request for ``rot(y)`` is raised at step 0. ``rot_x``, ``rot_y``
and ``rot_z`` stay valid in the gyro integrator until the set-up ends.

The schedule is given in the following table.

=========  ==============================================================
Steps      Work
=========  ==============================================================
0 to 9     six mesh reads, nodes (j, k) and (j + 1, k) for k = 0, 1, 2
3 to 20    node differences, MU_k and MV_k, U0 and V0 bases, dU_c, dV_c
20         wait for ``rot_valid``
21 to 24   r = (rot_z ROLL) >>> 8
25 to 32   U0 += FOCAL rot_y, V0 += -FOCAL rot_x
33 to 34   dV_0 += r, dV_1 += r
35 to 42   U0 += r (CY - y), V0 += r (x0 - CX)
45         set-up ready
=========  ==============================================================

A set-up takes 27 cycles more than its row's rotation (section 6.3). In
steady state it therefore ends within 125 cycles of its start, which is
less than one row. The set-up of row 0 at a stripe start takes up to 177
cycles, and runs while the band buffer fills.

5.3 C0 accumulators
-------------------

A taken pixel is held for one cycle in an input register, together with its
column, its row and the decodes of columns 0 and 64. The C0 registers are
loaded from it in the next cycle, so the input port drives only the counters,
``pix_in_tready`` and this register. ``c0_u`` takes U0 at column 0 and
``c0_u + dU`` otherwise, and ``c0_v`` is formed in the same way. The step
register holds dU_0 from column 0 and dU_1 from column 64. The select and both
operands of the add come straight from flip-flops, so the stage is one 32-bit
add and a select.

6. Gyro integrator
==================

6.1 Ring
--------

The table ``u_table`` is a ring of 128 entries {time, az, ay, ax}. Entries
are addressed by age from the head. A sample is held in one input register
and ``gyro_ready`` is low until the sample is written. Its angles are formed
by three passes of the shared multiplier, base + ((rate dt) >>> GYRO_SHIFT),
and the entry is then written at head + count. One job runs at a time.
Release goes first, then a rotation or a sample in turn.

6.2 Release and coverage
------------------------

``frame_end`` latches the frame's ``cur_start`` as the guard time. The
newest entry at or before that time is found by the same search as a row,
and the entries older than it are freed. ``covered`` is low while a release
is pending. Otherwise it is set when the table is full, or when the newest
sample time is at or after ``cover_time``.

6.3 Row rotation schedule
-------------------------

A rotation is computed for the reference side and then for the current side.
The steps for each side are listed in the following table.

============  ============================================================
Step          Work
============  ============================================================
time          t(y) = start + ((y line) >> 8), 4 cycles
oldest        probe entry 0, which gives the orientation when t is earlier
pointer       probe the side's pointer, reset to 0 at each stripe start
next          up to two single steps to the next entries
bisect        binary search over the rest of the ring, 4 cycles a probe
divide        frac = floor(off 4096 / span), 13 cycles
interpolate   three multiplier passes, a0 + ((s16(a1 - a0) frac) >>> 12)
============  ============================================================

A probe takes three cycles: address register, macro read, capture register.
The shared multiplier has four stages (nibble products, byte sums, product,
shift and add), so each pass returns four cycles after it is issued.
``rot`` is the difference of the two sides' orientations.

A side needs no bisection when the newest entry at or before its row's time is
the side's pointer or the entry after it. This holds in steady state, where
rows move on by at most one sample. A rotation then takes at most 89 cycles
from its request, or 98 when a sample job has just begun. Otherwise a side
bisects the entries from its last single step to the newest, with up to seven
probes, and a rotation takes up to 147 cycles, or 156 behind a sample job. At
a stripe start, where both pointers are 0, a rotation takes at most 141
cycles, or 150 behind a sample job. A release, which runs first after a frame
end, can delay a rotation further.
The runs ``staging`` and ``starvation``, whose rows lie 2.6 or more gyro
samples apart, measure rows of up to 320 and 358 cycles. The row rate of 128
cycles needs each set-up to end within one row, that is a rotation of at most
101 cycles (section 5.2), which steady state meets, as in the product.

7. Reference band buffer
========================

7.1 Bank map
------------

The band holds 16 rows of the 192-pixel window, 32 words a row, in four
128 x 64 banks. The bank of row ``r`` and word ``w`` is ``2 (r mod 2) +
(w mod 2)``, and its address is ``{(r >> 1) mod 8, w >> 1}``. Bits 63:60 of
every stored word are zero. The window starts at
``xw = min(max(x0 - 32, 0), 128 * STRIPES - 192)``, which is always a
multiple of 32. The bank map is given in the following table.

==========  ============  ============  ========================
Bank        Row parity    Word parity   Instance
==========  ============  ============  ========================
0           even          even          ``u_band.u_bank0``
1           even          odd           ``u_band.u_bank1``
2           odd           even          ``u_band.u_bank2``
3           odd           odd           ``u_band.u_bank3``
==========  ============  ============  ========================

The four neighbours of a pixel lie in rows ``vi`` and ``min(vi + 1, H - 1)``
and in window positions ``p`` and ``min(p + 1, 191)``. When the second row or
position is clamped, the first row's or position's pixel is used, so no
unfetched word is read.

7.2 Row residency and requests
------------------------------

A stripe start clears the row counters and invalidates every capture
register. Rows are then requested in order from 0 to ``HEIGHT - 1``, one
request of 32 words a row. Row ``R`` is requested once
``R <= rows_done + 9``, where ``rows_done`` counts the rows whose last pixel
has issued its bank reads. Row ``R`` overwrites row ``R - 16``, which no later
pixel needs, because a pixel of row ``y`` reads rows ``y - 6`` to ``y + 6``
only. ``band_rows`` counts the rows of the stripe whose 32 words are all
written, and follows the last write by one cycle. The pixel input starts row
``y`` only when ``band_rows >= min(y + 7, HEIGHT)``.

After every core reset one marker request is sent before any row request.
Every beat is discarded until a marker beat arrives, and marker beats that
arrive later are discarded as well. ``STATUS.MARKER`` is 1 meanwhile.
``fetch_valid`` and ``ref_tready`` are their registers gated by the
synchronized reset, so both are low in every cycle of a reset.

7.3 Read and write arbitration
------------------------------

Each bank has a 64-bit capture register with a tag of the row pair and word
pair it holds. A bank is read only when a pixel needs it and its tag
differs, and the capture register is loaded in the cycle after the read.
Reads always win. A reference word waits in a buffer of two words and is
written in the first cycle in which its bank is not read, in arrival order.
``ref_tready`` is registered. It is high when at most one word waits and no
word arrived in the previous cycle, so it drops for one cycle after a write
is delayed and stays low while the buffer is full. Requests are loaded only
into an empty request register, so requests are at least two cycles apart.

7.4 Pipeline
------------

The band pipeline never stalls and takes one pixel a cycle. The latency from
the C0 registers to the warped pixel register is 7 cycles. The stages as
built are given in the following table.

=====  ======================================================================
Stage  Work
=====  ======================================================================
C1     clamp to the window and frame, split into integer and fraction, word
       and pixel fields from constant tables, banks needed, row and word
       pairs
C2     tag compare, read and write arbitration, bank address into the macros
C3     macro read into the capture registers, one-hot pixel selects
C4     2 x 2 pixel select from the capture registers
C5     p0 (32 - fx) + p1 fx for the upper and lower rows
C6     h0 (32 - fy) + h1 fy reduced to a sum and a carry vector, with the
       carry out of bits 8 to 0 resolved
C7     final add, round half up and shift by 10, warped pixel register
=====  ======================================================================

The left and right stripes are marked at the stripe start, so C1 needs no
general window arithmetic. Each bound of each stripe class has its own table
of word and pixel fields, indexed by the column, and the unclamped position
uses a table indexed by the position less the window start. The window start
is a multiple of 32, and only its upper bits are subtracted. Each clamp test
is one difference compared with constants. C6 keeps only bits 19 to 9 of the
two vectors, because the lower bits reach the result through their carry
alone.

8. Pixel back end
=================

8.1 Pair buffer
---------------

The pair buffer holds 20 rows of the stripe in the four 256 x 64 banks
``u_pair.u_bank0`` to ``u_bank3``. A row takes 22 current and 22 warped words
of six pixels, and row ``y`` is kept in slot ``y mod 20``. Word 21 holds
pixels 126 and 127, and its other pixels are written as zero. The bank and
address of word ``w`` of row ``y`` are given in the following table, with
``kind`` 0 for warped and 1 for current words.

=========  ====================================
Field      Value
=========  ====================================
Bank       ``(y + w + kind) mod 4``
Address    ``128 kind + 6 (y mod 20) + (w >> 2)``
=========  ====================================

Because 20 is a multiple of 4, the bank follows from ``y mod 4``. Four
consecutive words of a row fall in four different banks, and the two halves
of a pair fall in neighbouring banks. Each bank uses 220 of its 256 words.

A word is packed when its sixth pixel or pixel 127 arrives, and both words of
the pair are written in the next cycle. Writes have priority over every read,
so a write never waits and the band is never refused.

The readers are listed in the following table. Each reader issues its words
in order, at most one a cycle, and its data reaches its queue four cycles
after the grant (bank input register, macro, capture register, queue). A
capture register is loaded only in the cycle after its bank was read.

=======================  ===============================================  ========  ==========
Reader                   Words                                            Per row   Queue
=======================  ===============================================  ========  ==========
Search row ``dy``        word ``w`` of row ``clamp(s + dy)``, for each    22 each   3 words
                         ``dy`` from ``-SEARCH_RADIUS_Y`` to
                         ``SEARCH_RADIUS_Y``
Search current           word ``w`` of row ``s``                          22        3 words
Blend current            word ``w`` of row ``b``                          22        3 words
Blend segment            words ``lo`` to ``lo + 2`` (at most 21) of row   48        3 segments
                         ``clamp(b + dy)`` for each block, with
                         ``lo = clamp(8 bx + dx) / 6``
=======================  ===============================================  ========  ==========

A free bank is granted in the following order: the write, the newest search
row, the blend segment, the blend current, the search current, then the other
search rows from the newest. The newest search row works closest to the
writes, and the segment reader needs three words in eight cycles. The other
readers read rows written long before and keep three words queued.

A reader asks for a word only once it has been packed. The search also
processes pixel ``(x, s)`` only once pixel ``(x + 16, s + SEARCH_RADIUS_Y)``
has arrived in raster order, or once the whole stripe has arrived. The newest
word is then in its queue at least three cycles before it is needed. The
blend starts block row ``B`` 16 cycles after the last vector of ``B`` is
stored, so it runs one block row behind the search, and its readers fetch
during the wait.

The input may start row ``y`` only when ``y < pair_row_limit``, where

    pair_row_limit = max(b - SEARCH_RADIUS_Y, 0) + 20

and ``b`` is the lowest row that either blend reader has still to request.
Every later read is of row ``b - SEARCH_RADIUS_Y`` or above, so the slot of
row ``y - 20`` is free when row ``y`` starts. In steady state the search
works about 8 rows after the blend and the writes ``SEARCH_RADIUS_Y`` rows
after the search. That keeps ``2 SEARCH_RADIUS_Y + 9`` rows live and lets the
input run ``11 - 2 SEARCH_RADIUS_Y`` rows ahead. While the output is stalled
the blend stops, ``b`` and the limit stop, and the input stops at its next
row start.

The accesses that each stream needs in a row of 128 cycles are given in the
following table. Each bank has 128 access cycles in a row.

=============  ======  ======  ======
Stream         RY = 1  RY = 2  RY = 3
=============  ======  ======  ======
Writes         44      44      44
Search         88      132     176
Blend          70      70      70
Total          202     246     290
Per bank       50.5    61.5    72.5
=============  ======  ======  ======

The accesses counted on each bank in one steady row of a unit simulation
(row 24, no stall) are given in the following table as writes, search reads
and blend reads. No stream lost a cycle, and output and input both ran at one
pixel per cycle.

=====  ============  ============  ============
Bank   1/1           2/2           3/3
=====  ============  ============  ============
0      12, 24, 19    12, 34, 15    12, 45, 14
1      12, 20, 17    12, 32, 16    12, 42, 18
2      10, 21, 17    10, 32, 19    10, 44, 19
3      10, 23, 17    10, 34, 20    10, 45, 19
=====  ============  ============  ============

The busiest bank is used in 74 of 128 cycles at radii 3/3.

8.2 Search
----------

The search keeps one window row of ``2 SEARCH_RADIUS_X + 1`` pixel registers
for each ``dy``. At pixel ``x`` the row holds ``Wc(x - SEARCH_RADIUS_X)`` to
``Wc(x + SEARCH_RADIUS_X)``. It is loaded whole from word 0 at column 0,
where the left pixels repeat pixel 0. Elsewhere it shifts by one pixel, and
pixel 127 repeats at the right edge. The current pixel is registered once
for each window row, and each copy drives one row of lanes. The pipeline is
given in the following table.

=======  ==================================================================
Stage    Work
=======  ==================================================================
F        window shift or load, current pixel, lag and block-row checks
S1       ``|C - W|`` in every lane, 10 bits
S2       sum over the eight pixels of a block row, 13 bits
S3       SAD store update
M1..M3   minimum of four, three levels
R        vector of the winning rank, result to the blend
=======  ==================================================================

Each lane keeps the 16 blocks of the block row in a 16-entry shift register
of 16 bits, which moves once per segment. The entry at its head is always the
current block, so no read multiplexer is needed. On a segment's last pixel
the head plus the segment sum enters at the tail, and on the first row of a
block row the head is taken as zero. The store therefore holds 16 x 16 bits
a candidate, which is 2,304, 6,400 and 12,544 bits at 9, 25 and 49
candidates.

On the last row of a block row the final SADs sit at the tails for eight
cycles. The minimum takes them in tie-break order (lower ``|dx| + |dy|``,
then raster order) and keeps the left operand on equal SADs. The first of
the lowest candidates therefore wins, and the block vector reaches the blend
five cycles after the block's last segment sum. The last row of block row
``B`` starts only when ``B`` is less than the released block rows plus 2,
because its results fill a vector bank.

8.3 Blend
---------

The blend keeps the vectors and SADs of two block rows (2 x 16 x 22 bits). A
bank is released when the blend has passed the block row's last pixel and
the block-motion stream has sent its 16 records. Records are sent in block
order from the bank, with ``stripe`` on the first record and ``frame`` as
well on the first record of a frame. The pipeline is given in the following
table.

=======  ==================================================================
Stage    Work
=======  ==================================================================
B0       current pixel and moved column ``clamp(x + dx)``
B1       ``R`` taken from the three segment words
B2       ``min(|C - R| >> SHIFT, 63)`` and ``R - C``
B3       ``k`` from the noise table
B4       ``(k (R - C) + 32) >>> 6``
B5       ``C`` plus that, into the output queue
=======  ==================================================================

This equals ``((64 - k) C + k R + 32) >> 6`` because ``64 C`` is a multiple
of 64. The output queue holds 8 pixels behind the port register, and a pixel
is launched only while fewer than 9 are in flight, so the pipeline never
stalls. ``pix_out_tvalid`` and ``mv_valid`` come from their port registers.
``stripe_done`` pulses once both the last pixel and the last record of the
stripe have been accepted.

9. Register crossing
====================

Every APB access is carried from ``pclk`` into ``clk`` and back by a
four-phase handshake. The APB side holds the word address, the write bit and
the write data in ``pclk`` registers and then raises the request. The core
sees the request through a two-flop synchronizer, carries out the access,
loads the read data and the error bit into ``clk`` registers and raises the
acknowledge. The APB side sees the acknowledge through its own synchronizer,
ends the transfer with the held response and drops the request. The core
then drops the acknowledge, and the APB side starts the next access only
once it sees the acknowledge low. Both signals are low when idle. The held
registers change only while both are low, so the other side reads them
stable. A mesh high word or a ``MESH_LOADED`` write is acknowledged when the
coordinate generator completes its command. A write with ``apb_pstrb`` other
than 4'b1111 ends with PSLVERR on the APB side and does not cross.

The crossing registers are listed in the following table.

==================  =========  ===========================================
Register            Clock      Crossing
==================  =========  ===========================================
request             pclk       synchronized into clk
acknowledge         clk        synchronized into pclk
reset flag          clk        synchronized into pclk
request address,    pclk       held, read by clk only while the request
write bit, data                is seen high
response data,      clk        held, read by pclk only while the
error bit                      acknowledge is seen high
==================  =========  ===========================================

A core reset sets the reset flag and clears every register of the map. An
acknowledge that is high stays high until the core sees the request low, so
the handshake keeps its phases. This is the one control register that a
reset does not simply clear, because a dropped acknowledge could otherwise be
taken as the answer to the next access. While the flag is set, the core
answers every request it sees with an error and no effect. The flag falls
together with the acknowledge of such an answer. If the APB side sees the
flag while idle, it sends a read to clear it. A pulse of any width,
including one shorter than a ``pclk`` period, therefore ends every access
with a defined outcome, and the core carries out no access that was
answered with PSLVERR.

An APB reset drops the request, holds ``apb_pready`` low and abandons the
transfer in progress. The core keeps running. A mesh command in flight
completes, but its answer is withheld. After the reset the APB side waits
until it has seen the acknowledge low on four ``pclk`` edges in a row before
it starts an access, which requires ``pclk`` to be at least 2.5 times slower
than ``clk`` (it is 5.5 times slower).

10. Clocks, resets and modes
============================

The clocks are listed in the following table.

=========  ========  ============  =============  ===================================================
Clock      Port      ``func``      ``shift``      Contents
=========  ========  ============  =============  ===================================================
``clk``    ``clk``   0.909 ns      10 ns          every unit and every register of the core
``pclk``   ``pclk``  5.0 ns        10 ns          APB4 slave and the request side of the crossing
=========  ========  ============  =============  ===================================================

``pclk`` is asynchronous to ``clk`` in ``func``. In ``shift`` both are driven
in phase at 100 MHz by the tester, and chains change clock only through a
lockup latch. Each clock has its own active-low reset (``rst_n`` and
``presetn``), synchronized into its domain by two flip-flops and then used as
a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1. Full scan uses 12
chains, balanced to within one flop. While ``test_mode`` is 1 the SRAM chip
enables are held low.

Every group of four or more flip-flops that shares an enable is clocked
through an instance of ``tnr_clock_gate`` in the RTL, which wraps
``ICGx1_ASAP7_75t_R``. The gate's test enable is ``scan_en``, so every gated
clock runs during shift, and synthesis infers no gate. There is one level of
gating: every gate takes the free ``clk`` or ``pclk``, and the SRAM clocks
stay on the free clock. Where a group holds registers with a synchronous
reset, the synchronized reset is ORed into the gate's enable, so that a
reset reaches every register whatever the enable. No gate's enable is
decoded from registers behind that gate, because such an enable could stay
unknown after power-up and never open the gate. Groups whose enable depends
on their own registers (the unit counters and state registers), groups of
fewer than four flops and registers loaded in every cycle stay on the free
clock, with a hold multiplexer where they have an enable. Register arrays
gated entry by entry hold each entry in a generate block of its own,
because Yosys reads an array written on several clocks as a memory that it
cannot map. The synthesized netlist holds 273 gates over 10,739 of its
11,507 flops, against 196 inferred gates over 9,661 flops in release 1.0.
Over the power window of the workload the gates are open 19.4% of the
time, weighted by their flops (``make clock-gates``). The gates are sized
up before the clock tree is built.

``scan_en`` reaches every scan flop and clock gate (about 11,750 pins) and
``test_mode`` the SRAM enable gates. Both are distributed as the nets that
they are, although the functional constraints hold them constant. Each
enters through a port buffer, and the placement stage repairs them with the
case analysis lifted, so that each gets a buffer tree built from the places
of its loads (run clean-3: 191 buffers on 14 nets), with a 20% slew margin
for the routed wires. The stages before route repair them again with 10%,
and the change on the routed database with 30% on the extraction. Every
pin must meet the Liberty and SDC slew and capacitance limits at SS, TT and
FF in both modes.

11. Floorplan
=============

11.1 Outline
------------

The outline is a rectangle of 3:2. Its free area, the core less the
macros, their 2 um halos and the keep-out, is sized so that the standard
cells of the routed block fill 54% of it. The routed cell area counts the
clock tree, hold and repair buffers, and leaves out taps, fill and decap,
as sign-off's cell area does. It is predicted from the cell area of the
scan netlist, which is taken from the synthesized netlist with every flop
counted at the area of its scan twin, times the growth from the scan
netlist to the routed block measured on a routed block of the same
netlist. The outline is fixed at RTL freeze. Release 1.0's outline is
derived in the following table.

=========================================  ======================  ==========
Item (release 1.0)                         Value                   Source
=========================================  ======================  ==========
Scan netlist cell area, run clean-1        8,079.0 um2             floorplan
Routed cell area, run clean-1              8,644.5 um2             sign-off
Growth, scan netlist to routed block       1.070
Scan netlist cell area at RTL freeze       8,145.0 um2             floorplan
Predicted routed cell area                 8,715 um2
Free area at 54%                           16,139 um2
Ten macros                                 5,317 um2
Core, with halos and keep-out as blocked   189.702 x 125.010 um
Die, with 2.16 um core margin              194.022 x 129.330 um
Die area                                   25,093 um2
Planned utilization of the free area       54.0%
=========================================  ======================  ==========

The halos and the keep-out are counted by the area that they really block
inside the core, because the macros sit flush with the core edge, and the
rows of each macro column stand 2.16 um apart (section 11.2), so that their
halos block that gap as well. Core width and height are rounded up to whole
sites and rows, which leaves the free area 3 um2 over the target.

The 3,867 taps (about 113 um2) are left out of the figure, so the cells
with taps fill about 0.7 points more. The routed block of run clean-3 has
8,658.7 um2 of cells, which fill 53.6% of the free area (54.3% with
taps). The 15% reserve of the first outline
was an estimate made before any block was routed, and it left run clean-1
at 51.0%. The flow settings carry the frozen scan cell area and the growth,
so later netlists keep the outline. The floorplan check holds the placed
design to this derivation, and the final database to 54% within one point.
An RTL change after the freeze needs a reason from a report, a review or a
failing test.

Release 1.1 changed the RTL after that freeze: explicit clock gates
(section 12.3) removed 414 um2 of hold multiplexers, and the leaf buffers of
the tree were sized to their loads. Its routed block (run power-4) has
8,233.5 um2 of cells, which fill 51.0% of release 1.0's free area. Release
1.1 therefore has an RTL freeze of its own, at commit 43dce17, which also
removes four ``keep`` attributes that the synthesis script's handling of the
gate ports had made unnecessary (the synthesized netlist is the same, byte
for byte). Its outline is derived again by the same method, with the growth
measured on run power-4, whose netlist is that of the freeze. The shape,
the core margin, the keep-out, the macros and their arrangement, the pin
edges and the grid are those of release 1.0.

=========================================  ======================  ==========
Item (release 1.1)                         Value                   Source
=========================================  ======================  ==========
Scan netlist cell area, run power-4        7,724.1 um2             floorplan
Routed cell area, run power-4              8,233.5 um2             sign-off
Growth, scan netlist to routed block       1.066
Scan netlist cell area at RTL freeze       7,724.1 um2             floorplan
Predicted routed cell area                 8,234 um2
Free area at 54%                           15,248 um2
Ten macros                                 5,317 um2
Blocked inside the core                    7,550 um2
Core, with halos and keep-out as blocked   186.030 x 122.580 um
Die, with 2.16 um core margin              190.350 x 126.900 um
Die area                                   24,155 um2
Free area of the outline                   15,254 um2
Planned utilization of the free area       54.0%
Die-area goal, 2% of cell area for         at most 24,470 um2      sign-off
closure
=========================================  ======================  ==========

The blocked area is the union of the macros with their halos and of the
keep-out inside the core; the core is 22,803.6 um2. The die is 938 um2
(3.7%) smaller than release 1.0's. The locked die-area goal (at most 25,300
um2) was derived from run clean-1 with room for 2% more cell area from
closure, and it stays, so that release 1.0's commit still passes it. The
sign-off configuration adds a goal of its own at release 1.1's die plus
the same room: 2% of 8,233.5 um2 is 164.7 um2 of cells, which need 304.9
um2 more free area at 54%, and a 3:2 die with the 2.16 um margin around
that larger core is 313.8 um2 larger, so the goal is at most 24,470 um2.
The 3,721 taps of the new outline are left out of the figure, as before.

The port fixes of commit f9f9a50 came after the freeze and make the scan
netlist 7,737.8 um2 (+0.18%). The outline stays that of the freeze. The
routed block of run outline-3 has 8,209.5 um2 of cells, which fill 53.8% of
the free area (54.6% with taps).

11.2 Macros
-----------

The macros are placed from the data flow by a script that finds them by
master and instance name. The four band banks form a 2 x 2 cluster at the
north edge under the reference and fetch pins. The four pair banks form a
second 2 x 2 cluster at the north edge of the east half, with the search
lanes below and between them. The mesh and gyro macros sit in the south-west
corner beside the gyro and APB pins, with the coordinate generator between
them and the band cluster. The blend lies between the pair cluster and the
east pins, north of the keep-out. Every fakeram has its pins on its west
edge, so the west column of each cluster is mirrored (MY) and both columns
face the channel between them, which holds the word select of the band and
the readers of the pair buffer.

The channels have no rails across the macro halos, so the cells in a
channel are fed only through the M9 straps that cross it. The pair channel
draws about 1.4 mW, and a channel with no feed point of a net in its rows
is fed along its straps from the rows south of the cluster. The pair
cluster is therefore placed from the feed lattice (section 11.4): its
channel rows hold the VDD line at x = die centre + 25 um and the VSS line
at x = die centre + 50 um, each widened by the half strap pitch by which a
point moves onto its strap (1.35 um), the strap's half width (0.4 um) and
a margin of 0.5 um. With the 2 um halos the channel is 33.5 um wide, and
in release 1.1's die the west bank column starts at x = 99.198 um and the
east column ends at 166.138 um, 24.2 um from the east edge of the die.
Release 1.0's cluster, with a 24 um channel ending 26 um from the east edge,
held only the VSS line in its rows. In release 1.1's smaller die that line
fell into the east halo, and the routed block (run outline-1) read 3.45% on
VDD and 3.10% on VSS. The routed block of this floorplan (run outline-2)
read 1.84% on VDD and 1.98% on VSS, before the change and Vt stages. The rows of a column stand one macro grid
step (2.16 um) apart: where two banks abut, the wire that leaves the lowest
pin of the upper bank cannot keep its M4 spacing to the lower bank's edge.

11.3 Pins and keep-out
----------------------

Pins are placed by edge as listed in the following table. The south pins lie
west of the keep-out.

======  ===========================================================  ======
Edge    Ports                                                        Pins
======  ===========================================================  ======
West    ``pix_in_*``                                                 21
East    ``pix_out_*``, ``mv_*``                                      55
North   ``ref_*``, ``fetch_*``                                       102
South   ``gyro_*``, ``apb_*``, clocks, resets, ``test_mode``,        184
        ``scan_*``
======  ===========================================================  ======

The keep-out is 24 x 24 um in the south-east corner of the die. It is a
placement blockage with no rows, and a routing blockage on M1 to M5, so only
M6 and M7 may cross it.

11.4 Power grid
---------------

The grid has M1 and M2 rails on every row, an M8 copy of every rail, and M9
straps across the core, joined by via stacks, with the supply pins on M9. M8
and M9 also form a ring in the core margin. The chip feeds each supply net
only at points on its M9 straps, so the grid must carry current sideways
between the straps as well as along them. The layers are given in the
following table.

======  ============================================  ========  =============
Layer   Shape                                         Width     Pitch per net
======  ============================================  ========  =============
M1, M2  rail on every row boundary                    0.018 um  0.54 um
M8      copy of every M2 rail                         0.18 um   0.54 um
M8      copy of every macro M4 supply pin             0.18 um   0.768 um
M9      strap, VDD and VSS 1.35 um apart              0.8 um    2.7 um
M8, M9  ring, 0.3 um apart and 0.6 um from the core   0.48 um
======  ============================================  ========  =============

Every crossing of an M9 strap with a rail of its own net carries a via stack
from M2 to M9, and every strap that crosses a macro drops a stack onto each
of its M4 supply pins. Each stack has one cut a level, because full-width
arrays closed six M3 tracks at every strap and put V6 and V8 cuts closer than
the deck allows. pdngen sizes the V6 and V7 pads of a stack to its strap, so
the straps are drawn 0.24 um wide for the stacks and then widened on M9
alone, and a stack blocks the same tracks as before. Where an M8 copy
crosses a strap of its net, two arrays of three V8 cuts at the deck's pitch
of 0.114 um flank the stack's own cut. The ring joins the straps through V8
arrays at the same pitch. It is kept below 0.5 um, the wide-wire class whose
0.5 um spacing its 0.3 um gap between the nets would break, and it is cut
where a macro halo reaches into the core margin, under the mesh and gyro
macros and over the pair banks, so it carries no current that the M8 copies
do not. The supply pins are as wide as their straps (0.8 um), so that the
abstract shows the metal that a chip via can land on.

The M8 copies lie straight above the rails of their own net and meet the M8
pad of every stack there, so no M8 shape of one net lies over a rail of the
other. M8 straps across the rows, as first planned, broke that rule: pdngen
drops every stack that would pass within spacing of an M8 strap of the other
net, which left 75 rail channels off the grid (run pdn-m8). The flow draws
the copies, the wide straps and the V8 arrays after pdngen, because pdngen
also drops a stack that meets an M8 stripe of its own net and would join the
parallel rails by vias along their whole length.

The widths follow from the sheet resistance of the grid, with M8 at 0.336
and M9 at 0.356 ohm a square (the extraction rules' values at minimum
width). Sign-off takes about 0.4 ohm a square for M9, which gives about 1.35
ohm a square along the straps. The M8 copies give 1.0 ohm a square across the rows, where the M1
and M2 rails alone gave 15, and the M9 straps give 1.2 ohm a square along
them, where straps of 0.24 um gave 4.0. A strap of 0.5 um or wider needs
0.5 um to the next one, which leaves 0.55 um between the VDD and VSS straps,
and the M8 copies of the two nets stand 0.09 um apart. Nothing is added
below M8, so the grid takes the same share of the signal layers as before
(14.6% of M2 and 2.3 to 4.3% of M3 to M7 at global route).

Sign-off analyses the static drop at the typical corner (0.70 V) in
functional mode, with the activity of the testbench run ``workload`` over
output rows 64 to 2,096 of its first 2,160-row stripe (19,075 to
255,762 ns), where both pixel ports move one pixel every cycle, and the
SRAMs at their full-load figures. Each net is fed at the points of a square
lattice of 50 um pitch. The VSS lattice passes through the centre of the die
and the VDD lattice is offset from it by 25 um in x and in y. Each point
inside the core is moved onto the nearest M9 strap of its net. In release
1.1's outline the VSS lattice passes through (95.175, 63.450) um from the
block origin and the VDD lattice through (120.175, 88.450) um, which gives
8 VDD and 9 VSS points; release 1.0's passed through (97.011, 64.665) um,
the centre of its die. The lattice
is fixed to the block, as a requirement on the chip, because the drop
depends on its phase (section 11.4, last table), and
``scripts/power_sources.py`` writes the points from the database into the
sign-off configuration, which compares them with those of the final
database. The limit is 3% of VDD (21 mV) on each of VDD and VSS. The drop on
the routed database of run clean-1, with its own grid and with the grid of
this section added to it, at the earlier workload window (23.3 mW), is given
in the following table. Both rest on the specified SRAM power and are
estimates.

==================================  =================  =================
Grid                                VDD                VSS
==================================  =================  =================
M9 straps of 0.24 um, no M8 copies  7.78% (54.4 mV)    8.92% (62.5 mV)
This grid                           2.20% (15.4 mV)    1.89% (13.2 mV)
==================================  =================  =================

The worst points lie between the pair banks and east of them, which are fed
through the straps over the pair macros. With both lattices moved 25 um
east (6 VDD and 12 VSS points), the drop was 1.88% on VDD and 2.74% on VSS.
On the routed block of run clean-3 at the steady full-height window (27.7
mW), sign-off gave 2.53% (17.7 mV) on VDD and 1.96% (13.7 mV) on VSS, an
estimate on the specified SRAM power.

12. Clock tree and routing
==========================

12.1 Clock tree
---------------

The core clock enters at ``clk`` on the south edge and is distributed by
buffered trees of ``BUFx12f`` cells. The registers on the free clock form
one tree, the clock gates another, and each clock gate drives a tree of its
own. ``pclk`` has a small tree of the same buffer. Clock wires are estimated
on M5 while the tree is built, because the platform's default clock wire is
more than twice as resistive as M5 and would size the tree for delay that it
does not have.

The clock cells, the gates and their feed buffers are LVT. In release 1.0
they were SLVT, and at its tree stage the clock cells held 67 of the
block's 134 uW of leakage in the timer's state-weighted figure, 58.6 uW of
it in the ``BUFx12f`` cells alone (the clock power breakdown of run
power-base, section 12.3). LVT cells leak about a tenth as much and are
about 9 ps slower a level. The tree of release 1.0 also drew every buffer
below a gate from ``BUFx12f``, although most leaves drive ten registers or
fewer, and those leaves took 10.2 of the tree's 17.4 mW with every gate
open. Two steps therefore follow the builder. A gate with 24 registers or
fewer drives them itself, and its subtree is removed (161 of the 273 gates
of the release 1.1 netlist). Every remaining leaf takes the smallest of
``BUFx4f``, ``BUFx6f`` and ``BUFx12f`` that keeps the clock slew at its
registers within 50 ps at the slow corner on the placement estimate, which
is ``BUFx4f`` for nearly all of them. The 10 ps under the 60 ps limit are
for the routed wires, which a target of 60 ps left at up to 70.1 ps at TT
on 106 pins (run power-1). On the final wires, the Vt stage moves the
driver of any clock pin still over 57 ps at TT to SLVT (section 12.3), the
only clock cells that are SLVT. The inner buffers of the gates' subtrees keep the builder's
size: sized down as well on the placement of release 1.0, they saved a
further 0.7 mW with every gate open but spread the register arrivals 35.7
ps about their mean. The gates are then fed as described below.

The insertion delay follows from the tree's structure, at the slow corner
on the placement estimate. The wire from the ``clk`` pin on the south edge
to the root buffer at the centre of the registers takes about 80 ps, as in
release 1.0. Five to seven ``BUFx12f`` levels of about 29 ps each in LVT,
against 20 ps in SLVT, bring the gates' tree to the gate feeds, whose
inputs arrive at 311 ps on average. The feed buffer, the ``ICGx3`` and the
gate's subtree or its own load then take about 60 ps, so the registers
arrive at about 370 ps on average (370.1 ps measured on the release 1.1
placement), and the latest, within the spread below, at most 30 ps later.
The insertion target is therefore 415 ps, with 15 ps for the variation of
placement between runs. The mean moved 45 ps later than in release 1.0, and
the OCV that the 5% derates take below the last shared buffer, about half
the insertion, grew from about 17 to about 19 ps. The setup budget of
section 4 leaves 60 ps for skew and OCV, so every register must still
arrive within 30 ps of the mean. The port budgets count from the mean
register arrival, so the insertion delay does not reduce them, but the
spread of the port registers about that mean does. The targets at the slow
corner are given in the following table.

=============================================  ========
Figure                                         Target
=============================================  ========
Insertion delay, ``clk`` port to register      415 ps
Register arrival about the mean                30 ps
Clock-pin slew at the typical corner           60 ps
Leaf slew at the slow corner, sizing target    60 ps
Setup repair margin                            10 ps
Hold repair margin, slow and fast corners      10 ps
Hold margin of the change on the extraction    10 ps
Slew margin at placement, before route         20%, 10%
Slew margin of the change on the extraction    30%
Vt recovery, setup margin                      10 ps
Vt recovery, hold floor                        8 ps
=============================================  ========

The hold margin of the change stage is 10 ps, up from 5 ps in release 1.0,
which signed off at 3.8 ps after the route that follows the change. A chip
that times the block flat can read hold 4 to 6 ps worse inside it, and
sign-off holds every endpoint to 6 ps at FF in both modes.

The ten SRAMs run on the free clock. Their inputs need about 50 ps of hold
at every corner, while their read data leave setup to spare, so the SRAMs
are clocked 40 ps ahead of the register mean. Their clock pins are
disconnected before the tree is built, because the builder would otherwise
place them on the gates' tree with no regard for that lead. Once the gates
are fed, each SRAM gets a ``BUFx12f`` of its own at the tap of the gates'
tree that gives the lead, chosen with a feed model fitted over four rounds
as for the gates. Hung beside their pins on the register tree instead, the
SRAMs arrived 12 to 34 ps after the register mean, and their write data
took several hold buffers an input.

The SRAM lead stays 40 ps in the LVT tree. The hold that the SRAM inputs
need is the macro's own, and the lead is taken from the register mean, so
the SRAM feeds move with the tree. On the release 1.1 placement the SRAMs
arrive 32.8 to 47.7 ps ahead of the register mean. Sign-off holds the
registers on port paths within 5% of the period or 30 ps of the mean at
every corner, which the spread target above covers. In ``shift`` the tester
drives ``clk`` and ``pclk`` in phase, and ``pclk`` is delayed by a chain of
``BUFx12f`` cells until its registers arrive within one buffer of the
``clk`` register mean (14 LVT buffers, 363.6 against 370.1 ps). The change
stage repairs the paths between the clocks against 23 ps of hold
uncertainty: the constraints' 8 ps and 15 ps for the drift of that chain
through the route that follows the change, which was 12.9 ps at FF over 17
SLVT buffers in run clean-4. The drift comes from the chain's rerouted
wires, and the LVT chain has fewer hops, so the 23 ps stands for this
tree until a routed run measures its drift.

The tree builder balances the gates' tree against the register tree up to
the gate inputs only, and leaves out the gate and the subtree below it (44
to 137 ps at the slow corner). On the first full-size tree that spread the
register arrivals from 302 to 464 ps, and hold repair inserted 10,154
buffers, most of them on scan inputs driven straight from the previous flop
of their chain. The gates are therefore sized to ``ICGx3`` before the tree,
and after it each gate is fed again, through a ``BUFx4f`` of its own placed
at the tap, from the point of the gates' tree whose arrival plus the feed,
the gate and its subtree best meets the mean arrival of the free-clock
registers. Taps on the register tree are not used, because feeds hung on its
few upper nets made every register later. The feed delay is modelled as a
fixed buffer delay plus a delay a um of distance to the gate, fitted again to
the measured gate inputs after each of four rounds, and buffers of the
gates' tree left idle are removed. Each net of the gates' tree carries at
most 12 feeds. A gate whose best tap lies on a full net takes the place of
the gate on that net that loses least by moving to its own best tap on a
net with room, when the first gains more than the second loses. With 8
feeds a net and the gates taken in name order, the model predicted every
gate input within 3 ps, but the gates taken last found the nets with their
good taps full, and the register arrivals spread 34.4 ps about their mean
(run clean-3). With the exchange and 12 feeds a net, the same placement
gave 17.3 ps, with the free-clock register mean unchanged (run
cts-exchange).

12.2 Routing
------------

Signals are routed on M2 to M7, and M1 serves only for pin access. M8 and
M9 carry the power grid alone. The keep-out is blocked on M1 to M5, so wires
cross it only on M6 and M7. The global router holds back capacity by layer
for pin access: half of M2, 30% of M3, 20% of M4 and M5 and 15% of M6 and
M7. The route is taken in the following order:

#. Repair of slew and capacitance with ``scan_en`` and ``test_mode``
   free, with a 10% margin, and global route of the database with its
   clock tree, which must finish without overflow. The run stops there
   otherwise.
#. Repair on global-route parasitics, setup first and then hold at both
   corners.
#. Antenna repair. The ASAP7 technology LEF states no antenna rules.
#. Detailed route at a fixed count of 12 threads (8 up to run route-3), so
   that a run repeats exactly. The result must carry no violation.
#. An engineering change on the routed database, on by default (``make
   ECO=0`` leaves it out), one session a mode, each with ``scan_en`` and
   ``test_mode`` free. The block is extracted as sign-off extracts it, with
   the platform's via resistances, and each corner reads the SPEF on its
   own. Slew and capacitance are repaired with a 30% margin and hold with a
   10 ps margin, first in ``func`` and then in ``shift``, where the paths
   between ``pclk`` and ``clk`` are timed against 23 ps of hold
   uncertainty. Only buffers and sizes change,
   and the global routes of the touched nets are made again. A net that
   the repair makes has no extraction and is taken at its pin loads, so
   each session then times its new nets on the estimate from their global
   routes and repairs them again with the same margin, with every older
   net held. In run power-3, without this check, one new net behind a
   slew buffer of the change drove 87 loads over a 32 um box and ended at
   0.373 ns at FF. In run power-4 the check added 3 buffers on 371 new
   nets in ``func`` and none on 471 in ``shift``, and sign-off's worst
   slew is 0.2611 ns at FF. The flow
   cannot time shift mode with the scan enable held at 1, because OpenSTA
   passes no clock edge through a clock gate whose test enable is held.
   With it free, both the scan and the data inputs are timed, which covers
   the held case. Routing only the touched nets stopped on a pin without an
   access point (run clean-2), and in a later trial the router's first pass
   grew to hundreds of thousands of markers, so the change is routed whole
   again on its global routes.
#. Vt recovery on the routed database, on by default (``make VT=0``
   leaves it out), as section 12.3 describes. Only masters of the same
   footprint change, so no wire is touched.
#. Filler cells in every row, with the taps kept and every supply pin
   connected.
#. Extraction with the platform's rules, read once for each corner, for the
   final setup and hold reports.

The platform gives M8 and M9 no resistance, so they take the extraction
rules' values for the final power analysis. The SRAMs have no layout in the
kit and are black boxes in the GDS.

The first full-size route (run route-2) left no overflow in global route,
with at most 42.1% of M2 and 32.5% of M3 in use. The detailed router took
about 2.8 hours at 8 threads, brought its first-pass count of 16,457 down to
2 by the fifth pass, and left those 2: M4 spacing between the ``rdata[0]``
wire of band banks 0 and 1 and the top edge of the bank below. With the
2.16 um row gap, the clean rebuild (run clean-1) routed in 66 minutes at 12
threads to no violation, from 17,193 in its first pass, with at most 43.9%
of M2 and 30.8% of M3 in use at global route. The iteration limit is 24
passes.

12.3 Power and Vt recovery
--------------------------

Power is judged by sign-off at TT in ``func`` over the workload's window
(19,075 to 255,762 ns), with the macro powers of the specification. The
targets of release 1.1 against release 1.0 are listed in the following
table. They stand as goals in the sign-off configuration.

==========================  ============  ============
Figure                      Release 1.0   Release 1.1
==========================  ============  ============
``power_mw``                27.73 mW      26.3 mW
``clock_power_mw``          8.10 mW       6.8 mW
``leakage_power_mw``        0.181 mW      0.075 mW
Hold at FF, both modes      3.8 ps        6 ps
==========================  ============  ============

``scripts/clock_power.tcl`` splits the clock network of a database into
the root buffer, the upper levels, the gate feeds, the gates, the trees and
leaves below the gates, the free-clock leaves, the SRAM feeds and the
``pclk`` tree, by cell type and Vt class, and the leakage by Vt class and
cell type. With sign-off's power of each instance and its activity, its
parts add up to ``clock_power_mw`` (run power-base). It also lists every
gate with its registers, its enable duty and the power of its subtree.

The Vt recovery stage runs on the routed database after the change stage.
The block is extracted as sign-off extracts it, and the slow, typical and
fast corners each read the SPEF. ``scan_en`` and ``test_mode`` are free, so
the scan and data paths of both modes are timed together. In three passes,
with a guard of 120, 40 and then 10 ps, every logic cell and flop whose
pins keep the guard above a setup margin of 10 ps, and whose hold is at
least 8 ps, moves up one class (SLVT to LVT, LVT to RVT). Each pass then takes back
every moved cell whose own pins, or whose drivers' pins, have fallen under
the margin or the floor. A higher class has a smaller input capacitance,
so a swap speeds up the cell's drivers and can take hold from their other
paths. Last, no path may end under the worst slack that the stage found:
every moved cell on such a path, loading one of its nets, driving a side
input of one of its cells or sharing a clock leaf with one of its flops
returns. Every delay is computed again from the extraction after each
round, because incremental updates over thousands of swaps left stale
slacks in a trial. Gates, latches and clock cells never move up.

Ahead of the recovery, the ``func`` session repairs on the final wires
what the route after the change stage can move. The driver of every net
with a clock pin over 57 ps at the typical corner moves to SLVT, and the
driver of every net with a pin over 310 ps at the fast corner moves one
class down, in at most two rounds. These are the only clock cells that
the stage changes, and the clock plan's 60 ps and the fast corner's
0.32 ns are met with a few percent to spare for sign-off's timer. Then,
in up to four rounds, every cell on a path under the setup margin at the
slow corner moves one class down (RVT to LVT, LVT to SLVT), the flop that
launches the path included. A moved cell whose hold, or the hold of the
cells that it drives, falls under the floor returns. Cells moved down
take no part in the recovery, and the recovery's bound for setup is the
worst slack after this repair. The route after the change stage took
setup from its sessions' 0 ps to -20.7 ps in run power-2, so without
this repair the stage could only hold the miss. In run power-3 it moved
11 clock drivers to SLVT and 40 path cells one class down, and sign-off
read +10.5 ps of setup and 59.1 ps of clock-pin slew. A driver moved for
data slew did not help the one net left over 0.32 ns, whose slew came
from its wire; the change stage's check of its new nets closed it in run
power-4, where the stage moved 10 clock drivers to SLVT and 4 path cells
one class down, and sign-off read +10.5 ps of setup and 58.6 ps of
clock-pin slew.

The floor of 8 ps is the 6 ps of the hold target plus 2 ps between the
stage's timer and sign-off's on the same extraction, and the setup margin
covers the same difference for setup. A swap keeps the cell's footprint
and pin shapes, which every class of a function and size shares in the
kit: the stage compares each pair of masters before its first swap, and
counts the routed nets and their wire length before and after, which must
be equal. The ``func`` session writes its swaps to a list. A session in
``shift`` applies the list to the same routed database, takes back any swap
that its paths do not allow and writes the final list, and a last step
applies that list to the routed database without extracting it. No timing
session writes a database, because the extraction drops the router's
patches: the first sign-off of run power-1, on a database written after
extraction, found 11 wires missing from the GDS and 13,815 V1 enclosure
markers.

13. Verification
================

13.1 Reference model
--------------------

The reference model is a plain Python 3 program that uses the standard
library only. It computes every value that the block presents at its ports,
bit for bit, from the arithmetic of section 3 and the formats of the
Copper-TNR Interface Description. The testbench's case generator imports it.
The model works on whole frames. It takes the configuration registers, the
current and reference frames, one mesh per stripe, the staged frame times and
the gyro samples held by the link partner, and returns the output frame, the
block-motion records of every stripe in stream order and the rotation of
every row. It carries the gyro table and the frame times into the next frame.

The model has no notion of cycles. It leaves out latency, back-pressure, the
order between output pixels and records, the APB crossing and its error
responses, the mesh loaded bits, the marker exchange of the reference stream,
the sideband error flags and resets within a frame. The testbench checks
these against the Interface Description directly. The model's self-test
works one case by hand for each formula and checks that a zero mesh with
zero rotation gives a warped pixel equal to the reference pixel.

13.2 Testbench
--------------

The self-checking testbench ``tnr_tb`` drives every interface of ``tnr``
from case files that the case generator writes with the reference model.
Each pixel and block-motion record is compared in order, bit for bit, with
its sideband bits. The reference DMA model returns each request after 256
cycles and keeps its queue through a core reset. Every run checks the
valid/ready rules of all six streams and the marker and row order of the fetch
requests. The bench passes each reset through a two-flop synchronizer model of
its own. In every cycle in which the second stage reads the reset low, from
the second edge that samples it low to the second that samples it high,
``pix_in_tready``, ``ref_tready``, ``gyro_ready``, ``pix_out_tvalid``,
``mv_valid`` and ``fetch_valid`` must be low in a core reset, and
``apb_pready`` in an APB reset. From the first cycle of the first APB reset on,
``apb_pslverr`` and ``apb_prdata`` must be zero in every ``pclk`` cycle in
which ``apb_pready`` is low. A watchdog ends a run after 40,000 cycles without
progress. The runs are listed in the following table.

==================  ============================================================  ===================
Run                 Content                                                       Review findings
==================  ============================================================  ===================
``workload``        One frame of 256 x 2,160 (two full-height stripes), all       R5, F7, F8
                    sources valid and sinks ready, bit-exact, with a mesh whose
                    column steps change from row to row. Prints
                    ``stripe_fill_cycles`` and the power window, and gives the
                    activity for power.
``backpressure``    2 frames of 256 x 24 with random gaps and long stalls on      R5
                    every stream.
``edges``           3 stripes (left, middle, right edge) with mesh and gyro       R7
                    motion beyond the window and the frame. The DMA delays
                    the bottom two rows of every stripe by 700 cycles.
``core_reset``      ``rst_n`` in mid-stripe with rows outstanding and a pixel     R3, S1, S3, S5, F11
                    held, a second reset while the first marker is still in
                    the DMA, an access and a gyro transfer in the first cycle
                    after it, discard up to the next frame start, then two
                    stripes bit-exact and ``ERRORS`` zero. The rows
                    outstanding at the first reset, and every request queued
                    behind them, return 6,000 cycles late, so the next stripe
                    starts while the band still waits for a marker beat. The
                    run fails if that beat returns before ``STATUS.BUSY`` is
                    read as 1.
``apb_reset``       ``presetn`` in mid-access and between accesses during a       R2
                    stripe, an access in the first cycle after each, core
                    resets after an odd and an even number of accesses with a
                    read in the first cycle after each, then a frame. Each
                    reset in mid-access cuts off a read of ``IMG_SIZE`` and
                    is followed by a read of ``ID`` (one reset of three
                    ``pclk`` cycles, then one-cycle resets one, two and three
                    cycles into the read). The first access after an APB
                    reset must not end within 8 ``pclk`` cycles of
                    ``presetn`` rising (two to leave reset, four with the
                    acknowledge low, two through its synchronizer).
``short_reset``     ``rst_n`` low for four ``clk`` cycles with an APB write       R2, S2
                    pending (PSLVERR, no effect), and again late in an access.
``starvation``      3 frames with gyro samples released in real time, so each     R1, S4
                    frame start waits for coverage while the table fills. The
                    DMA adds 300 to 800 cycles to random rows.
``errors``          Every PSLVERR case of the Interface Description with          R6
                    read-back, sideband errors, a misplaced ``ref_tlast``, and
                    the last mesh entry written 400 cycles after the stripe
                    could start.
``residual``        Uniform true motion of (``SEARCH_RADIUS_X``,                  R11, F9
                    ``SEARCH_RADIUS_Y``), so every block takes the newest
                    search row, and one white block over a black reference
                    whose last candidate wins with a SAD of 65,322.
``staging``         ``FRAME_TIME``, ``LINE_TIME`` and ``BLEND_CFG.SHIFT``         S6
                    written in mid-frame, taking effect at the next frame.
``wide``            One frame of 3,840 x 16 (30 stripes), bit-exact to the        R7, F7, F10
                    right edge, where the mesh pushes past the frame.
                    ``ERRORS.PIX_SIDEBAND`` is set in the cycle of its
                    clearing write, and ``MESH_LOADED`` is written in the
                    cycle of a mesh swap.
``race``            APB resets whose second sampling edge steps across the        R2, S4, S6
                    answer of a read, a core reset that begins while a pixel, a
                    gyro sample, an output pixel and a block-motion record are
                    offered, then 24 frames bit-exact whose starts meet writes
                    of ``FRAME_TIME`` or ``LINE_TIME``.
==================  ============================================================  ===================

The collisions of ``wide`` are placed from the ports. A pixel with a wrong
``tlast``, or the first pixel of a stripe, is offered on a ``clk`` edge
counted from the first edge after the ``pclk`` edge that takes the APB
access. Reads of ``ERRORS`` find the last offset whose error the access
still sees, and clearing writes then go on that offset, which must clear the
bit, and on the next, where the set and the clear meet and the bit must stay
set. Reads of ``STATUS`` find, by halving, the first offset whose swap the
access no longer sees. ``MESH_LOADED`` writes for the half that becomes
active then go on that offset and the three after it, and writes for the
half that becomes idle on the three after it. Every one of them must end
with PSLVERR and leave the half unloaded.

The races of ``race`` are placed from the ports as well. A read of ``ID``
without a reset is answered on edge S + N, where S is its setup edge. Five
reads follow, each on a setup edge an even number of ``pclk`` edges after the
first, so that ``clk`` keeps its phase. ``presetn`` is low for three edges, and
its second sampling edge steps from S + N - 3 to S + N + 1. The master holds
each read up to that edge. The answer must be held back up to S + N - 1,
where the answer register is loaded, and given from S + N on, and a read in
the first cycle after each reset must return ``ID``. The core reset is raised
while both pixel ports move in mid-row and a record waits on ``mv_ready``,
which the bench holds low. The last gyro sample of the segment is first
offered in the first cycle of the reset. All four offers must stand in the
last cycle before the reset and in its first cycle.

In the segment after the core reset the gyro samples lie 20 ticks apart and
their rates change sign at every sample, so the orientation is the same at
every time halfway between two samples. Every frame and row time lies
halfway, so a frame gives the same output with the old and the new times,
while a row whose rotation is formed before the samples that cover it gives
another. The case generator checks both, and that every frame starts at or
after the last row of the frame before it. Eight steps follow, at offsets A - 2
to A + 5 counted as in ``wide``. In each, the first pixel of a frame is offered
against a write of ``FRAME_TIME`` (80 ticks later, line time zero), the first
pixel of the next frame against a write of ``LINE_TIME`` (from zero to 40
ticks), and the times of a third frame are written in mid-frame. The table
covers only the times before each write until 1,500 cycles after the offer,
so a frame whose first pixel is taken earlier must have taken the old times.
Over the offsets the frames must go from the old times to the new ones
exactly once. They change between A + 1 and A + 2.

The fill figure ``stripe_fill_cycles`` is the worst fill over the stripes of
``workload``, each measured on its 2,160 rows: the cycles from the later of
the previous stripe's last output and the stripe's first offered pixel to
its own last output pixel or record, less one cycle a pixel. The first
stripe after ``CTRL.ENABLE`` is measured from the start of the enable write
and counts like every other. It takes 1,747 cycles and the stripe after it
1,702 (run function-2). The other runs print the same figure for each of
their stripes.

The power window runs from output row 64 to output row 2,096 of the first
stripe of ``workload``, printed as ``steady_from_ns`` and ``steady_to_ns``.
Both pixel ports move one pixel every cycle in it.

An assertion bound into the RTL checks that every pixel takes at most 8
cycles from its coordinate (C0) to its warped pixel (C7), and prints the
range. It reads internal signals, which the sign-off bench may not do, so
``make bench`` runs it and sign-off and the gate-level runs do not. Every
pixel of every run takes 7 cycles. ``tests/run_bench.sh --radius N`` builds
the top with both search radii at ``N`` and runs the bench on cases written
for them. At radii 2 x 2 and 3 x 3 all runs pass, with fills of 1,875 and
2,003 cycles.

Of the 30 mutants that sign-off draws over all modules, 29 are caught, and
of the 20 in control logic, 19 (run function-2). The survivors change
nothing at the ports. In the first, the search's active flag never falls at
the end of a stripe, which is redundant with the pair-buffer streams running
dry. In the second, the APB side loads its held request outside the idle
state, which only loads the values of the access in progress again, or
values that the core does not read while its acknowledge is high. Bit 9 of
the row of the blend's current-row reader stuck at 0, a survivor of an
earlier draw, lets that reader issue up to three reads early, of rows that
are already written, and ``workload`` gives the same output in the same
cycles with it.

13.3 Own checks
---------------

The project's own checks cover what sign-off does not measure. Each
prints a PASS or FAIL line, and each has a negative target that must see it
fail on a broken copy made at run time.

The four-state reset simulation runs the RTL in Icarus Verilog from an
unknown state, with the SRAM models and the kit's clock-gate model. Both
clocks run at their functional periods, both resets are held low for 60 ns
and then released, and every input is idle. From 30 ns on, the control
outputs (``pix_in_tready``, ``pix_out_tvalid``, ``pix_out_tlast``,
``pix_out_tuser``, ``mv_valid``, ``ref_tready``, ``fetch_valid``,
``gyro_ready``, ``apb_pready``, ``apb_pslverr``, ``scan_out``) must be 0 or 1
at every falling ``clk`` edge for 923 cycles, which include a write and
read-back of ``CTRL.ENABLE``. Data outputs must be known whenever their valid
is high. The negative target removes the reset of the gyro sample valid flag.

The Vt report counts the standard cells of a database by threshold flavour
(``_R``, ``_L``, ``_SL``), leaving out fill, decap, tap cells and macros, and
sums their leakage from the kit's TT Liberty. That Liberty gives each cell a
state-independent leakage beside one value for each input state, and either
kind alone is the cell's whole leakage. Each cell is therefore counted once,
at its state-independent value, or at the mean over its input states where
the Liberty gives none. The leakage is also listed by cell type (the master
name without its ``_ASAP7_75t_`` suffix) and Vt class, largest first, in 20
rows and the rest. The targets are SLVT at most 28% and RVT at least 35% of
the counted cells. Besides its negative target, the report has a self-test
in ``make test``. Over every cell of the kit that has both kinds of entry,
the state-independent value must equal the mean over states within 1e-5 of
the value, and a rule that adds the two must fail on a Liberty fixture. The
report of release 1.0 added them, and its leakage figures are corrected in
the Copper-TNR Release Notes, section 7.

The scan shift simulation runs the stitched netlist in shift mode
(``test_mode`` and ``scan_en`` 1, both clocks in phase at 10 ns) with the
kit's cell models, each flop and latch given 50 ps from clock to output. A
single 1, then 64 random bits and then zeros are shifted into all 12 chains.
The first known bit at each ``scan_out`` gives the chain length and polarity,
and every later bit must follow them. The polarity must match the parity of
the length, the 12 lengths must be within one flop of each other and add up
to the number of scan flops, and no plain flip-flop may remain.

Flat timing across a hierarchy does not apply, because ``tnr`` is one level
with no hardened partition.

The clock gate check traces the enable of every gate in the synthesized
netlist back through the logic to the flops that feed it, and fails if any
of them is clocked by the same gate, since such an enable could stay
unknown after power-up and never open the gate (design review P1). The
same check evaluates the netlist in three values with both synchronized
resets asserted, ``scan_en`` and ``test_mode`` at 0, and every other input,
flop and macro output unknown, from the cell functions of the kit's
Liberty. A flop whose next state is then 0 or 1 is a reset flop, and the
gate that clocks it must have its enable at 1, so that reset reaches it
whatever the functional enable. The locked testbench cannot see a missing
reset term, because a stripe start clears those registers before they are
read. The negative target runs a three-cell netlist whose gate is enabled
from its own flop, a small netlist with one gate that lacks the reset term,
and a copy of the synthesized netlist in which one gate's enable is moved
off its reset term. A cell without a function, an undriven net in an
enable cone or a netlist line that is not understood fails the check.

The gate duty check runs the workload with a monitor bound to every gate
and counts the cycles in which each enable is high over the power window
(19,075 to 255,762 ns). Each count must not exceed the committed reference
(``tests/gate_duty_reference.txt``, written by ``make gate-duty-reference``)
by even one cycle, since the workload is fixed and the counts repeat
exactly. A gate that is missing, new, or never opens against a nonzero
reference fails, and a lower count passes and is listed. An enable that is
wider than needed changes no output, so the testbench cannot see it and
only the power shows it. The negative target widens the step compare of
``u_coord.u_setup.u_gate_row_du1`` in a copy of the RTL (2,032 enabled
cycles become 124,171) and must see the check fail.

One mutant of the enables survives the testbench: ``busy`` held at 1 in
the enable of ``u_coord.u_setup.u_gate_row_du1``, which is ``busy && step
== 18``. A k-induction proof in SymbiYosys (Yices, depth 100, with the
gated clocks and the gate latch modelled exactly) shows that the term is
redundant. With ``rst`` asserted at the first clock edge and every other
input free, ``step`` is 0 or 46 whenever ``busy`` is low, and the gate's
enable equals ``step == 18`` in every later cycle. The proof runs on the
RTL with a latch model of the kit's clock gate, and does not cover the
cycle before the first reset edge or states loaded through the scan
chains. Its negative target ends the set-up at step 17 in a copy of the
RTL, so that the unit idles at step 18, and must see a counterexample.

13.4 Lockstep comparison with release 1.0
-----------------------------------------

Release 1.1 keeps the function of release 1.0 except in the first cycle of a
reset and at a frame start that meets a write of ``FRAME_TIME`` or
``LINE_TIME``, where release 1.0 departs from the Copper-TNR Interface
Description (sections 6.3 and 8). Equivalence only compares the current RTL
with its own netlist. ``make lockstep`` therefore runs the release 1.0 RTL
(commit ``e465d38``) beside the current RTL in one Verilator model under the
current testbench. The release RTL is taken from
the repository history at run time, and every module of each copy is given a
prefix (``r10_`` and ``r11_``). A top named ``tnr`` drives both copies from the
same inputs and the bench from the current copy. The SRAM models and the kit's
clock gate cell are shared. All twelve runs of section 13.2 are made at a
``clk`` period of 0.909 ns. ``race`` is compared up to its first frame start
against a time write, because release 1.0 may start that frame with times
that the gyro table does not cover.

Every output port is compared with ``!==`` at each rising edge of its own
clock, the APB response outputs at ``pclk`` and all others, ``scan_out``
included, at ``clk``. The outputs of both designs are undefined before the
first reset of their domain, so each domain is compared from the edge that
follows four edges in a row sampling its reset low, and then to the end of the
run, through every later reset. Release 1.0 clears its port registers one
edge after the documented reset begins. The first cycle of a reset is the
first in which the second stage of a two-flop synchronizer model reads it
low. In that cycle ``pix_in_tready``, ``gyro_ready``, ``pix_out_tvalid`` and
``mv_valid`` may differ where the current value is 0, and ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` where all three current values are 0. Such
a difference prints a ``LOCKSTEP ALLOWED`` line and is counted apart. Any
other difference prints a ``LOCKSTEP MISMATCH`` line and raises an error. A run
passes with ``BENCH PASS``, no mismatch, and compared cycles in both domains,
and the workload must print 19,075 ns, 255,762 ns and 1,747 cycles as its
window and fill figures. ``make lockstep`` also compares ``core_reset`` with
the two designs trading places, so that release 1.0's ports are judged as the
current ones, and fails unless the allowance refuses them all.
``make lockstep-negative`` inverts bit 0 of the output pixel register in the
current copy, and passes only if the comparison reports it in ``workload``.
Both targets are part of ``make test``. The twelve runs give no mismatch and
14 allowed differences, two in ``core_reset``, four in ``apb_reset``, two in
``short_reset`` and six in ``race``.

The comparison covers only what reaches the ports within the runs.
``test_mode`` and ``scan_en`` are held low, so the test enables of the clock
gates and the scan paths are not compared. Verilator holds two states and
starts every register at zero, so an unknown value after power-up is left to
the four-state reset simulation of section 13.3.
