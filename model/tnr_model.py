# ============================================================================
# tnr_model.py  Bit-exact reference model of Copper-TNR
# ============================================================================

from collections import deque, namedtuple
from dataclasses import dataclass, field
from operator import add, sub

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

STRIPE_WIDTH    = 128
BLOCK_SIZE      = 8
BLOCKS_PER_ROW  = STRIPE_WIDTH // BLOCK_SIZE
GYRO_ENTRIES    = 128
MESH_SPACING    = 64
MESH_COLUMNS    = 3
MESH_NODES      = 128
WINDOW_MARGIN   = 32
WINDOW_WIDTH    = 192
ROW_WORDS       = 32
WORD_PIXELS     = 6
PIXEL_MAX       = 1023
NOISE_ENTRIES   = 64
NOISE_MAX       = 64

MASK16          = 0xFFFF
MASK32          = 0xFFFFFFFF

# Register offsets
REG_ID          = 0x000
REG_CTRL        = 0x004
REG_STATUS      = 0x008
REG_MESH_LOADED = 0x00C
REG_ERRORS      = 0x010
REG_IMG_SIZE    = 0x014
REG_CENTER      = 0x018
REG_GAIN        = 0x01C
REG_GYRO_CFG    = 0x020
REG_FRAME_TIME  = 0x024
REG_LINE_TIME   = 0x028
REG_BLEND_CFG   = 0x02C
REG_NOISE       = 0x100
REG_MESH        = 0x800


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def u16(value):
    return value & MASK16


def s16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def u32(value):
    return value & MASK32


def s32(value):
    value &= MASK32
    return value - 0x100000000 if value & 0x80000000 else value


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Config:
    """Register and parameter set of one frame.

    Field names follow the register fields. ``NOISE`` holds the 64 blend
    weights (0 to 64). ``SHIFT`` is the ``BLEND_CFG`` value that
    ``process_frame`` stages by default. The search radii are the RTL
    parameters, not registers. Ranges are checked on construction and by
    ``validate``, which raises ``ValueError``.
    """

    STRIPES: int
    HEIGHT: int
    CX: int = 0
    CY: int = 0
    FOCAL: int = 0
    ROLL: int = 0
    GYRO_SHIFT: int = 0
    SHIFT: int = 0
    NOISE: list = field(default_factory=lambda: [0] * NOISE_ENTRIES)
    SEARCH_RADIUS_X: int = 2
    SEARCH_RADIUS_Y: int = 2

    def __post_init__(self):
        self.validate()

    @property
    def width(self):
        """Frame width in pixels (128 * STRIPES)."""
        return STRIPE_WIDTH * self.STRIPES

    def validate(self):
        limits = (
            ("STRIPES", 2, 32),
            ("HEIGHT", 16, 4088),
            ("CX", 0, 0xFFF),
            ("CY", 0, 0xFFF),
            ("FOCAL", 0, MASK16),
            ("ROLL", 0, MASK16),
            ("GYRO_SHIFT", 0, 15),
            ("SHIFT", 0, 7),
            ("SEARCH_RADIUS_X", 1, 3),
            ("SEARCH_RADIUS_Y", 1, 3),
        )
        for name, low, high in limits:
            value = getattr(self, name)
            if not low <= value <= high:
                raise ValueError(f"{name} = {value} is outside {low} to {high}")
        if self.HEIGHT % BLOCK_SIZE:
            raise ValueError(f"HEIGHT = {self.HEIGHT} is not a multiple of 8")
        if len(self.NOISE) != NOISE_ENTRIES:
            raise ValueError(f"NOISE has {len(self.NOISE)} entries, not 64")
        for index, weight in enumerate(self.NOISE):
            if not 0 <= weight <= NOISE_MAX:
                raise ValueError(f"NOISE[{index}] = {weight} is outside 0 to 64")

    def candidates(self):
        """Search candidates (dx, dy) in raster order, dy outer."""
        return [(dx, dy)
                for dy in range(-self.SEARCH_RADIUS_Y, self.SEARCH_RADIUS_Y + 1)
                for dx in range(-self.SEARCH_RADIUS_X, self.SEARCH_RADIUS_X + 1)]

    def register_writes(self):
        """APB writes (offset, data) of the idle-only registers and BLEND_CFG."""
        writes = [
            (REG_IMG_SIZE, (self.HEIGHT << 16) | self.STRIPES),
            (REG_CENTER, (self.CY << 16) | self.CX),
            (REG_GAIN, (self.ROLL << 16) | self.FOCAL),
            (REG_GYRO_CFG, self.GYRO_SHIFT),
            (REG_BLEND_CFG, self.SHIFT),
        ]
        writes += [(REG_NOISE + 4 * index, weight)
                   for index, weight in enumerate(self.NOISE)]
        return writes


# ----------------------------------------------------------------------------
# Gyro samples and table
# ----------------------------------------------------------------------------

GyroSample = namedtuple("GyroSample", "time rate_x rate_y rate_z")
GyroEntry = namedtuple("GyroEntry", "time ax ay az")


def pack_gyro_sample(sample):
    """64-bit gyro_data word of a sample (time, rate_x, rate_y, rate_z)."""
    time, rate_x, rate_y, rate_z = sample
    return (u16(time) << 48) | (u16(rate_z) << 32) | (u16(rate_y) << 16) | u16(rate_x)


def unpack_gyro_word(word):
    """GyroSample of a 64-bit gyro_data word, with signed rates."""
    return GyroSample(u16(word >> 48), s16(word), s16(word >> 16), s16(word >> 32))


def as_gyro_sample(sample):
    """GyroSample from a word or a 4-tuple, time unsigned and rates signed."""
    if isinstance(sample, int):
        return unpack_gyro_word(sample)
    time, rate_x, rate_y, rate_z = sample
    return GyroSample(u16(time), s16(rate_x), s16(rate_y), s16(rate_z))


class GyroTable:
    """Ring of orientation entries in arrival order.

    ``entries`` is the list of GyroEntry, oldest first, with the angles as
    unsigned 16-bit values. ``push`` returns False and changes nothing while
    the table is full, which is the model of ``gyro_ready`` low.
    """

    def __init__(self, capacity=GYRO_ENTRIES):
        self.capacity = capacity
        self.reset()

    def reset(self):
        """Core reset: empty table, and the next sample starts at zero."""
        self.entries = []
        self.last = None

    @property
    def count(self):
        return len(self.entries)

    @property
    def full(self):
        return len(self.entries) >= self.capacity

    def push(self, sample, gyro_shift=0):
        """Integrate and store one sample (tuple or 64-bit word).

        Every axis adds (rate * dt) >> gyro_shift to the previous angle,
        where dt is the 16-bit wrapped interval to the previous accepted
        sample and the rate is that of the new sample. The first sample after
        reset gives angles of zero. Returns True when the sample was taken.
        """
        if self.full:
            return False
        sample = as_gyro_sample(sample)

        if self.last is None:
            angles = (0, 0, 0)
        else:
            interval = u16(sample.time - self.last.time)
            rates = (sample.rate_x, sample.rate_y, sample.rate_z)
            previous = (self.last.ax, self.last.ay, self.last.az)
            angles = tuple(u16(angle + ((rate * interval) >> gyro_shift))
                           for angle, rate in zip(previous, rates))

        self.last = GyroEntry(sample.time, *angles)
        self.entries.append(self.last)
        return True

    def covers(self, time):
        """True when the table is full or its newest sample is at or after time."""
        if self.full:
            return True
        return bool(self.entries) and s16(self.entries[-1].time - time) >= 0

    def guard(self, start):
        """Index of the newest entry at or before start, or None."""
        for index in range(len(self.entries) - 1, -1, -1):
            if s16(self.entries[index].time - start) <= 0:
                return index
        return None

    def release(self, cur_start):
        """Free every entry older than the guard entry of cur_start.

        Nothing is freed when no entry is at or before cur_start. Returns the
        number of entries freed.
        """
        index = self.guard(cur_start)
        if index is None:
            return 0
        del self.entries[:index]
        return index

    def orientation(self, time):
        """Orientation (ax, ay, az) at a 16-bit time, unsigned 16-bit angles.

        Before the oldest entry the oldest angles are held, at or after the
        newest the newest angles, and in between the two bracketing entries
        are interpolated with a 12-bit fraction. An empty table gives zero.
        """
        entries = self.entries
        if not entries:
            return (0, 0, 0)

        oldest = entries[0]
        if s16(time - oldest.time) < 0:
            return (oldest.ax, oldest.ay, oldest.az)

        index = len(entries) - 1
        while s16(time - entries[index].time) < 0:
            index -= 1
        before = entries[index]
        if index == len(entries) - 1:
            return (before.ax, before.ay, before.az)

        after = entries[index + 1]
        span = u16(after.time - before.time)
        offset = u16(time - before.time)
        fraction = offset * 4096 // span
        return tuple(u16(first + ((s16(second - first) * fraction) >> 12))
                     for first, second in zip(before[1:], after[1:]))


# ----------------------------------------------------------------------------
# Frame times and row rotation
# ----------------------------------------------------------------------------

class FrameTimes:
    """Current and reference readout times, and the active blend shift.

    ``start_frame`` is the first stripe start of a frame: the reference
    times take the current ones and the current times and shift take the
    staged register values. Everything is zero after reset.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.cur_start = 0
        self.cur_line = 0
        self.ref_start = 0
        self.ref_line = 0
        self.shift = 0

    def start_frame(self, frame_time, line_time, shift=0):
        self.ref_start = self.cur_start
        self.ref_line = self.cur_line
        self.cur_start = u16(frame_time)
        self.cur_line = u16(line_time)
        self.shift = shift

    def t_cur(self, y):
        """Readout time of current-frame row y (line time in Q8.8 ticks)."""
        return readout_time(self.cur_start, self.cur_line, y)

    def t_ref(self, y):
        """Readout time of reference-frame row y."""
        return readout_time(self.ref_start, self.ref_line, y)


def readout_time(start, line, y):
    return u16(start + ((y * line) >> 8))


def rotation(table, times, y):
    """Signed rotation (rot_x, rot_y, rot_z) of row y."""
    current = table.orientation(times.t_cur(y))
    reference = table.orientation(times.t_ref(y))
    return tuple(s16(a - b) for a, b in zip(current, reference))


def frame_rotations(table, times, height):
    """Rotation of every row 0 to height - 1."""
    return [rotation(table, times, y) for y in range(height)]


# ----------------------------------------------------------------------------
# Mesh
# ----------------------------------------------------------------------------

# A mesh is a list of node rows, each a list of three (mu, mv) pairs in
# Q16.16 pixels. Values may be given signed or as unsigned 32-bit words.

def mesh_rows_needed(height):
    """Node rows a stripe of this height reads (0 to (height - 1) / 64 + 1)."""
    return (height - 1) // MESH_SPACING + 2


def zero_mesh(height):
    return [[(0, 0)] * MESH_COLUMNS for _ in range(mesh_rows_needed(height))]


def mesh_entries(mesh):
    """64-bit mesh entries {mv, mu} in node order n = 3 j + k."""
    entries = [(u32(mv) << 32) | u32(mu) for row in mesh for mu, mv in row]
    if len(entries) > MESH_NODES:
        raise ValueError(f"mesh has {len(entries)} nodes, a half holds 128")
    return entries


def mesh_from_entries(entries):
    """Mesh rows of signed (mu, mv) from a list of 64-bit entries."""
    pairs = [(s32(entry), s32(entry >> 32)) for entry in entries]
    return [pairs[index:index + MESH_COLUMNS]
            for index in range(0, len(pairs) - MESH_COLUMNS + 1, MESH_COLUMNS)]


def mesh_words(entry):
    """APB words (low, high) of one 64-bit entry: low holds mu, high mv."""
    return (entry & MASK32, (entry >> 32) & MASK32)


def mesh_writes(mesh, half):
    """APB writes (offset, data) that load a mesh into half 0 or 1.

    Each entry is written low word first, because the high word stores the
    whole entry.
    """
    writes = []
    for node, entry in enumerate(mesh_entries(mesh)):
        offset = REG_MESH + 8 * (MESH_NODES * half + node)
        low, high = mesh_words(entry)
        writes.append((offset, low))
        writes.append((offset + 4, high))
    return writes


# ----------------------------------------------------------------------------
# Coordinate generation
# ----------------------------------------------------------------------------

RowSetup = namedtuple("RowSetup", "MU MV tx ty r U0 V0 dU dV")
RowSetup.__doc__ = """Row set-up of one stripe row.

MU and MV are the three interpolated mesh columns, tx, ty, U0, V0 and the
increments dU and dV (one per 64-pixel cell) are unsigned 32-bit words, and
r is the signed roll term."""

PixelTrace = namedtuple("PixelTrace", "x u v ui fx vi fy warped")


def row_setup(config, stripe, y, mesh, rot):
    """RowSetup of frame row y in a stripe, from its mesh and rotation."""
    row = y // MESH_SPACING
    weight = y % MESH_SPACING
    upper = mesh[row]
    lower = mesh[row + 1]

    mesh_u = []
    mesh_v = []
    for k in range(MESH_COLUMNS):
        mu0, mv0 = s32(upper[k][0]), s32(upper[k][1])
        mu1, mv1 = s32(lower[k][0]), s32(lower[k][1])
        mesh_u.append(u32(mu0 + (((mu1 - mu0) * weight) >> 6)))
        mesh_v.append(u32(mv0 + (((mv1 - mv0) * weight) >> 6)))

    rot_x, rot_y, rot_z = rot
    tx = u32(rot_y * config.FOCAL)
    ty = u32(-(rot_x * config.FOCAL))
    roll = (rot_z * config.ROLL) >> 8

    x0 = STRIPE_WIDTH * stripe
    start_u = u32((x0 << 16) + mesh_u[0] + tx - roll * (y - config.CY))
    start_v = u32((y << 16) + mesh_v[0] + ty + roll * (x0 - config.CX))
    step_u = tuple(u32(65536 + ((s32(mesh_u[c + 1]) - s32(mesh_u[c])) >> 6))
                   for c in (0, 1))
    step_v = tuple(u32(((s32(mesh_v[c + 1]) - s32(mesh_v[c])) >> 6) + roll)
                   for c in (0, 1))

    return RowSetup(tuple(mesh_u), tuple(mesh_v), tx, ty, roll,
                    start_u, start_v, step_u, step_v)


def row_coordinates(setup):
    """Accumulated (u, v) of stripe columns 0 to 127, as signed Q16.16."""
    u, v = setup.U0, setup.V0
    coordinates_u = []
    coordinates_v = []
    for x in range(STRIPE_WIDTH):
        coordinates_u.append(s32(u))
        coordinates_v.append(s32(v))
        cell = x >> 6
        u = (u + setup.dU[cell]) & MASK32
        v = (v + setup.dV[cell]) & MASK32
    return coordinates_u, coordinates_v


def clamp_split(config, stripe, x, y, u, v):
    """Clamped integer and fraction (ui, fx, vi, fy) of a Q16.16 coordinate."""
    column = STRIPE_WIDTH * stripe + x
    height = config.HEIGHT

    truncated_u = s32(u) >> 11
    low_u = max((column - 32) << 5, 0)
    high_u = min(((column + 31) << 5) + 31, (config.width - 1) << 5)
    clamped_u = min(max(truncated_u, low_u), high_u)

    truncated_v = s32(v) >> 11
    low_v = max((y - 6) << 5, 0)
    high_v = min(((y + 5) << 5) + 31, (height - 1) << 5)
    clamped_v = min(max(truncated_v, low_v), high_v)

    return clamped_u >> 5, clamped_u & 31, clamped_v >> 5, clamped_v & 31


def fetch_window(config, stripe):
    """First frame column xw of the 192-pixel reference window."""
    x0 = STRIPE_WIDTH * stripe
    return min(max(x0 - WINDOW_MARGIN, 0), config.width - WINDOW_WIDTH)


def interpolate(p00, p01, p10, p11, fx, fy):
    """Bilinear mix with 5-bit fractions, rounded half up."""
    return (p00 * (32 - fx) * (32 - fy) + p01 * fx * (32 - fy)
            + p10 * (32 - fx) * fy + p11 * fx * fy + 512) >> 10


def warp_pixel(config, reference, ui, fx, vi, fy):
    """Warped pixel at (ui + fx/32, vi + fy/32) of a reference frame.

    ``reference`` is a frame as a list of HEIGHT rows of 128 * STRIPES
    pixels. The second column and row are clamped to the frame.
    """
    right = min(ui + 1, config.width - 1)
    below = min(vi + 1, config.HEIGHT - 1)
    top = reference[vi]
    bottom = reference[below]
    return interpolate(top[ui], top[right], bottom[ui], bottom[right], fx, fy)


def row_trace(config, stripe, y, mesh, rot, reference):
    """PixelTrace of every column of one row, for debugging a mismatch."""
    setup = row_setup(config, stripe, y, mesh, rot)
    coordinates_u, coordinates_v = row_coordinates(setup)
    trace = []
    for x in range(STRIPE_WIDTH):
        u, v = coordinates_u[x], coordinates_v[x]
        ui, fx, vi, fy = clamp_split(config, stripe, x, y, u, v)
        warped = warp_pixel(config, reference, ui, fx, vi, fy)
        trace.append(PixelTrace(x, u, v, ui, fx, vi, fy, warped))
    return trace


def warp_row(config, stripe, y, mesh, rot, reference):
    """Warped pixels Wp of stripe columns 0 to 127 of row y."""
    setup = row_setup(config, stripe, y, mesh, rot)
    x0 = STRIPE_WIDTH * stripe
    last_column = config.width - 1
    last_row = config.HEIGHT - 1
    column_limit = last_column << 5

    low_v = max((y - 6) << 5, 0)
    high_v = min(((y + 5) << 5) + 31, last_row << 5)

    u, v = setup.U0, setup.V0
    warped = []
    for x in range(STRIPE_WIDTH):
        column = x0 + x
        truncated_u = ((u ^ 0x80000000) - 0x80000000) >> 11
        truncated_v = ((v ^ 0x80000000) - 0x80000000) >> 11
        clamped_u = min(max(truncated_u, max((column - 32) << 5, 0)),
                        min(((column + 31) << 5) + 31, column_limit))
        clamped_v = min(max(truncated_v, low_v), high_v)

        ui, fx = clamped_u >> 5, clamped_u & 31
        vi, fy = clamped_v >> 5, clamped_v & 31
        top = reference[vi]
        bottom = reference[min(vi + 1, last_row)]
        right = min(ui + 1, last_column)
        warped.append((top[ui] * (32 - fx) * (32 - fy) + top[right] * fx * (32 - fy)
                       + bottom[ui] * (32 - fx) * fy + bottom[right] * fx * fy
                       + 512) >> 10)

        cell = x >> 6
        u = (u + setup.dU[cell]) & MASK32
        v = (v + setup.dV[cell]) & MASK32
    return warped


def warp_stripe(config, stripe, reference, mesh, rotations):
    """Warped pixels of a whole stripe, HEIGHT rows of 128."""
    return [warp_row(config, stripe, y, mesh, rotations[y], reference)
            for y in range(config.HEIGHT)]


# ----------------------------------------------------------------------------
# Residual search
# ----------------------------------------------------------------------------

MotionRecord = namedtuple("MotionRecord", "sad dx dy bx stripe frame")


def edge_pixel(warped, x, y):
    """Wc: warped pixel with column and row clamped to the stripe and frame."""
    row = warped[min(max(y, 0), len(warped) - 1)]
    return row[min(max(x, 0), STRIPE_WIDTH - 1)]


def block_sad(current, warped, bx, by, dx, dy):
    """SAD of one block and candidate, summed pixel by pixel."""
    total = 0
    for y in range(BLOCK_SIZE * by, BLOCK_SIZE * by + BLOCK_SIZE):
        for x in range(BLOCK_SIZE * bx, BLOCK_SIZE * bx + BLOCK_SIZE):
            total += abs(current[y][x] - edge_pixel(warped, x + dx, y + dy))
    return total


def stripe_sads(config, current, warped):
    """SAD of every candidate for every block of a stripe.

    ``current`` and ``warped`` are HEIGHT rows of 128 stripe pixels. Returns
    sads[by][bx], a list in the order of ``config.candidates()``.
    """
    radius_x = config.SEARCH_RADIUS_X
    height = len(warped)
    padded = [[row[0]] * radius_x + list(row) + [row[-1]] * radius_x
              for row in warped]
    candidates = config.candidates()

    sads = []
    for by in range(height // BLOCK_SIZE):
        first = BLOCK_SIZE * by
        block_row = [[0] * len(candidates) for _ in range(BLOCKS_PER_ROW)]
        for index, (dx, dy) in enumerate(candidates):
            columns = [0] * STRIPE_WIDTH
            start = radius_x + dx
            for y in range(first, first + BLOCK_SIZE):
                source = padded[min(max(y + dy, 0), height - 1)]
                differences = map(abs, map(sub, current[y], source[start:start + STRIPE_WIDTH]))
                columns = list(map(add, columns, differences))
            for bx in range(BLOCKS_PER_ROW):
                block_row[bx][index] = sum(columns[BLOCK_SIZE * bx:BLOCK_SIZE * bx + BLOCK_SIZE])
        sads.append(block_row)
    return sads


def choose_vector(config, sads):
    """Block vector (dx, dy, sad) from the SADs in candidate order.

    The lowest SAD wins, then the lowest |dx| + |dy|, then the first in
    raster order.
    """
    best = None
    for (dx, dy), sad in zip(config.candidates(), sads):
        key = (sad, abs(dx) + abs(dy))
        if best is None or key < best[0]:
            best = (key, dx, dy, sad)
    return best[1], best[2], best[3]


def motion_record(sad, dx, dy, bx, stripe_first=False, frame_first=False):
    """32-bit mv_data word of one block."""
    return (sad & MASK16) | ((dx & 15) << 16) | ((dy & 15) << 20) \
        | ((bx & 15) << 24) | (int(stripe_first) << 28) | (int(frame_first) << 29)


def decode_motion_record(word):
    """MotionRecord of an mv_data word, with signed dx and dy."""
    def signed4(value):
        value &= 15
        return value - 16 if value & 8 else value
    return MotionRecord(word & MASK16, signed4(word >> 16), signed4(word >> 20),
                        (word >> 24) & 15, (word >> 28) & 1, (word >> 29) & 1)


# ----------------------------------------------------------------------------
# Blend
# ----------------------------------------------------------------------------

def blend_pixel(current, moved, noise, shift):
    """Output pixel from C and the moved warped pixel R."""
    weight = noise[min(abs(current - moved) >> shift, NOISE_ENTRIES - 1)]
    return ((64 - weight) * current + weight * moved + 32) >> 6


def blend_stripe(config, shift, current, warped, vectors):
    """Output rows of a stripe, with vectors[by][bx] = (dx, dy)."""
    noise = config.NOISE
    height = len(warped)
    output = []
    for y in range(height):
        by = y // BLOCK_SIZE
        row = []
        for x in range(STRIPE_WIDTH):
            dx, dy = vectors[by][x // BLOCK_SIZE]
            c = current[y][x]
            r = warped[min(max(y + dy, 0), height - 1)][min(max(x + dx, 0), STRIPE_WIDTH - 1)]
            weight = noise[min(abs(c - r) >> shift, 63)]
            row.append(((64 - weight) * c + weight * r + 32) >> 6)
        output.append(row)
    return output


# ----------------------------------------------------------------------------
# Stripe and frame
# ----------------------------------------------------------------------------

StripeResult = namedtuple("StripeResult", "output records vectors sads warped")
StripeResult.__doc__ = """Result of one stripe.

output and warped are HEIGHT rows of 128 pixels, records the mv_data words
in stream order, vectors[by][bx] the (dx, dy, sad) of each block and
sads[by][bx] the SAD of every candidate in candidate order."""

FrameResult = namedtuple("FrameResult", "output records stripes rotations halves")
FrameResult.__doc__ = """Result of one frame.

output is HEIGHT rows of 128 * STRIPES pixels, records a list per stripe of
mv_data words, stripes the StripeResult of each stripe, rotations the
(rot_x, rot_y, rot_z) of every row and halves the mesh half used by each
stripe."""


class GyroStall(Exception):
    """The first stripe of a frame cannot start because the table lacks coverage."""


def stripe_pixels(frame, stripe):
    """Columns of one stripe of a frame, HEIGHT rows of 128."""
    x0 = STRIPE_WIDTH * stripe
    return [row[x0:x0 + STRIPE_WIDTH] for row in frame]


def process_stripe(config, stripe, current, reference, mesh, rotations, shift,
                   first_of_frame=False):
    """Warp, search and blend one stripe.

    ``current`` holds the stripe's own 128 columns, ``reference`` the whole
    reference frame. ``rotations`` has one entry per frame row.
    """
    warped = warp_stripe(config, stripe, reference, mesh, rotations)
    sads = stripe_sads(config, current, warped)
    vectors = [[choose_vector(config, block) for block in block_row]
               for block_row in sads]

    records = []
    for by, block_row in enumerate(vectors):
        for bx, (dx, dy, sad) in enumerate(block_row):
            first = by == 0 and bx == 0
            records.append(motion_record(sad, dx, dy, bx, first, first and first_of_frame))

    moves = [[(dx, dy) for dx, dy, _ in block_row] for block_row in vectors]
    output = blend_stripe(config, shift, current, warped, moves)
    return StripeResult(output, records, vectors, sads, warped)


class ModelState:
    """State that persists from frame to frame.

    ``gyro`` is the GyroTable, ``times`` the FrameTimes, ``pending`` a deque
    of samples that the link partner still holds, and ``active_half`` the
    mesh half in use (1 after reset, swapped at every stripe start). A reset
    leaves ``pending`` alone, because those samples are outside the block.
    """

    def __init__(self, capacity=GYRO_ENTRIES):
        self.gyro = GyroTable(capacity)
        self.times = FrameTimes()
        self.pending = deque()
        self.active_half = 1

    def reset(self):
        self.gyro.reset()
        self.times.reset()
        self.active_half = 1

    def rot(self, y):
        """Rotation of row y from the present table and times."""
        return rotation(self.gyro, self.times, y)

    def offer(self, samples):
        """Queue samples (tuples or words) behind those already pending."""
        self.pending.extend(samples)

    def fill_table(self, gyro_shift):
        """Push pending samples while the table has room. Returns the count."""
        pushed = 0
        while self.pending and not self.gyro.full:
            self.gyro.push(self.pending.popleft(), gyro_shift)
            pushed += 1
        return pushed


def process_frame(config, state, current, reference, meshes, frame_time,
                  line_time, shift=None):
    """Process one frame and advance the state.

    ``current`` and ``reference`` are HEIGHT rows of 128 * STRIPES 10-bit
    pixels, ``meshes`` one mesh per stripe. ``frame_time``, ``line_time`` and
    ``shift`` are the staged FRAME_TIME, LINE_TIME and BLEND_CFG.SHIFT
    (``config.SHIFT`` when shift is None), which take effect at the first
    stripe start.

    Pending gyro samples are pushed while the table has room, before the
    frame and again after the release at its end. Raises GyroStall, with
    the times not yet staged, when the table neither is full nor holds a
    sample at or after the last row's readout time. Offer more samples and
    call again.
    """
    config.validate()
    height, width = config.HEIGHT, config.width
    if len(current) != height or len(reference) != height:
        raise ValueError("current and reference frames must have HEIGHT rows")
    if any(len(row) != width for row in current) or any(len(row) != width for row in reference):
        raise ValueError("frame rows must have 128 * STRIPES pixels")
    if len(meshes) != config.STRIPES:
        raise ValueError(f"{len(meshes)} meshes given for {config.STRIPES} stripes")
    for stripe, mesh in enumerate(meshes):
        if len(mesh) < mesh_rows_needed(height) or any(len(row) != MESH_COLUMNS for row in mesh):
            raise ValueError(f"mesh of stripe {stripe} needs {mesh_rows_needed(height)} rows of 3")

    # Frame start
    state.fill_table(config.GYRO_SHIFT)
    last_time = readout_time(frame_time, line_time, height - 1)
    if not state.gyro.covers(last_time):
        raise GyroStall(f"no gyro sample at or after time {last_time} and table not full")
    if shift is None:
        shift = config.SHIFT
    state.times.start_frame(frame_time, line_time, shift)
    rotations = frame_rotations(state.gyro, state.times, height)

    # Stripes
    output = [[] for _ in range(height)]
    records = []
    stripes = []
    halves = []
    for stripe in range(config.STRIPES):
        state.active_half ^= 1
        halves.append(state.active_half)
        result = process_stripe(config, stripe, stripe_pixels(current, stripe), reference,
                                meshes[stripe], rotations, shift, stripe == 0)
        for row, part in zip(output, result.output):
            row.extend(part)
        records.append(result.records)
        stripes.append(result)

    # Frame end
    state.gyro.release(state.times.cur_start)
    state.fill_table(config.GYRO_SHIFT)
    return FrameResult(output, records, stripes, rotations, halves)


# ----------------------------------------------------------------------------
# Stream words
# ----------------------------------------------------------------------------

def pack_reference_word(pixels):
    """64-bit reference word of six pixels, pixel k in bits 10k+9:10k."""
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (pixel & PIXEL_MAX) << (10 * index)
    return word


def unpack_reference_word(word):
    return [(word >> (10 * index)) & PIXEL_MAX for index in range(WORD_PIXELS)]


def reference_row_words(reference, row, x, count=ROW_WORDS):
    """Words the DMA returns for a row request (row, x, count)."""
    pixels = reference[row]
    if x < 0 or x + WORD_PIXELS * count > len(pixels):
        raise ValueError(f"request at column {x} for {count} words leaves the frame")
    return [pack_reference_word(pixels[x + WORD_PIXELS * index:x + WORD_PIXELS * (index + 1)])
            for index in range(count)]


def fetch_request_word(count, x, row):
    """32-bit fetch_data word."""
    return (count & 0xFF) | ((x & 0xFFF) << 8) | ((row & 0xFFF) << 20)


def decode_fetch_request(word):
    """(count, x, row) of a fetch_data word."""
    return word & 0xFF, (word >> 8) & 0xFFF, (word >> 20) & 0xFFF
