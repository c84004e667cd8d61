# ============================================================================
# test_model.py  Hand-worked checks of the reference model
# ============================================================================

import random
import time
import unittest

import tnr_model as tnr


def candidate_index(dx, dy, radius=2):
    return (dy + radius) * (2 * radius + 1) + (dx + radius)


# ----------------------------------------------------------------------------
# Gyro integration and orientation
# ----------------------------------------------------------------------------

class GyroTableTest(unittest.TestCase):

    def interpolation_table(self):
        table = tnr.GyroTable()
        table.push((100, 0, 0, 0))
        table.push((200, 40, -10, 0))
        table.push((300, -20, 0, 5))
        return table

    def test_integration_with_wrap(self):
        table = tnr.GyroTable()
        table.push((65530, 5, 6, 7), gyro_shift=2)
        table.push((11, 1000, -3, 0), gyro_shift=2)
        table.push((30, 30000, -5, 7), gyro_shift=2)

        # dt = 17: 17000 >> 2 = 4250, -51 >> 2 = -13
        self.assertEqual(table.entries[0], (65530, 0, 0, 0))
        self.assertEqual(table.entries[1], (11, 4250, 65536 - 13, 0))

        # dt = 19: 4250 + 142500 wraps, -95 >> 2 = -24, 133 >> 2 = 33
        self.assertEqual(table.entries[2], (30, 146750 - 131072, 65523 - 24, 33))

    def test_word_and_tuple_agree(self):
        by_tuple = tnr.GyroTable()
        by_word = tnr.GyroTable()
        for sample in [(7, 0, 0, 0), (40, -300, 1200, -5), (90, 32767, -32768, 1)]:
            by_tuple.push(sample, 3)
            by_word.push(tnr.pack_gyro_sample(sample), 3)
        self.assertEqual(by_tuple.entries, by_word.entries)

    def test_interpolation_between_entries(self):
        table = self.interpolation_table()

        # frac = 30 * 4096 // 100 = 1228, 4000 * 1228 >> 12 = 1199, -1000 * 1228 >> 12 = -300
        self.assertEqual(table.orientation(130), (1199, 65536 - 300, 0))

        # frac = 2048 between (4000, -1000, 0) and (2000, -1000, 500)
        self.assertEqual(table.orientation(250), (3000, 65536 - 1000, 250))

        self.assertEqual(table.orientation(200), (4000, 65536 - 1000, 0))

    def test_interpolation_across_time_wrap(self):
        table = tnr.GyroTable()
        table.push((65500, 0, 0, 0))
        table.push((36, 100, 0, 0))

        # off = 46, span = 72, frac = 2616, 7200 * 2616 >> 12 = 4598
        self.assertEqual(table.entries[1].ax, 7200)
        self.assertEqual(table.orientation(10), (4598, 0, 0))

    def test_before_first_and_after_last(self):
        table = self.interpolation_table()
        self.assertEqual(table.orientation(90), (0, 0, 0))
        self.assertEqual(table.orientation(65000), (0, 0, 0))
        self.assertEqual(table.orientation(300), (2000, 64536, 500))
        self.assertEqual(table.orientation(400), (2000, 64536, 500))

        # oldest entry after release holds nonzero angles
        self.assertEqual(table.release(250), 1)
        self.assertEqual(table.orientation(150), (4000, 64536, 0))

    def test_coverage_and_full(self):
        table = self.interpolation_table()
        self.assertTrue(table.covers(299))
        self.assertTrue(table.covers(300))
        self.assertFalse(table.covers(301))
        self.assertFalse(tnr.GyroTable().covers(0))

        small = tnr.GyroTable(capacity=3)
        for sample in [(1, 0, 0, 0), (2, 0, 0, 0), (3, 0, 0, 0)]:
            self.assertTrue(small.push(sample))
        self.assertTrue(small.full)
        self.assertFalse(small.push((4, 9, 9, 9)))
        self.assertEqual(small.count, 3)
        self.assertTrue(small.covers(5000))

    def test_release_keeps_guard(self):
        table = self.interpolation_table()
        self.assertEqual(table.release(150), 0)
        self.assertEqual(table.release(250), 1)
        self.assertEqual([entry.time for entry in table.entries], [200, 300])

        # no entry at or before 150 now, so nothing is freed
        self.assertEqual(table.release(150), 0)
        self.assertEqual(table.release(300), 1)
        self.assertEqual([entry.time for entry in table.entries], [300])

        # integration goes on from the newest entry
        table.push((310, 10, 0, 0))
        self.assertEqual(table.entries[-1].ax, 2000 + 100)


# ----------------------------------------------------------------------------
# Frame times and rotation
# ----------------------------------------------------------------------------

class FrameTimesTest(unittest.TestCase):

    def test_staging_and_wrap(self):
        times = tnr.FrameTimes()
        self.assertEqual((times.t_cur(100), times.t_ref(100)), (0, 0))

        # 5 * 384 >> 8 = 7
        times.start_frame(1000, 384)
        self.assertEqual(times.t_cur(5), 1007)
        self.assertEqual(times.t_ref(5), 0)

        # 4 * 512 >> 8 = 8, 65530 + 8 wraps to 2
        times.start_frame(65530, 512)
        self.assertEqual(times.t_ref(5), 1007)
        self.assertEqual(times.t_cur(4), 2)

    def test_row_rotation(self):
        table = tnr.GyroTable()
        table.push((100, 0, 0, 0))
        table.push((200, 40, -10, 0))
        times = tnr.FrameTimes()
        times.start_frame(100, 0)
        times.start_frame(200, 0)
        self.assertEqual(tnr.rotation(table, times, 0), (4000, -1000, 0))


# ----------------------------------------------------------------------------
# Coordinates
# ----------------------------------------------------------------------------

class CoordinateTest(unittest.TestCase):

    def test_row_setup_with_mesh(self):
        config = tnr.Config(STRIPES=2, HEIGHT=128, CX=100, CY=40, FOCAL=512, ROLL=256)
        mesh = [
            [(0, 0), (0, 0), (0, 0)],
            [(0x10000, 0x20000), (-0x8000, 0x20000), (0, 0x21000)],
            [(0x30000, 0x20000), (0x8000, 0x20000), (-0x41, 0x21000)],
        ]
        setup = tnr.row_setup(config, 1, 70, mesh, (-3, 5, 100))

        # j = 1, a = 6, and -65 * 6 >> 6 = -7
        self.assertEqual(setup.MU, (65536 + 12288, 2**32 - 32768 + 6144, 2**32 - 7))
        self.assertEqual(setup.MV, (0x20000, 0x20000, 0x21000))
        self.assertEqual((setup.tx, setup.ty, setup.r), (2560, 1536, 100))

        self.assertEqual(setup.U0, 8388608 + 77824 + 2560 - 100 * 30)
        self.assertEqual(setup.V0, 4587520 + 131072 + 1536 + 100 * 28)
        self.assertEqual(setup.dU, (65536 - 1632, 65536 + 415))
        self.assertEqual(setup.dV, (100, 64 + 100))

        coordinates_u, coordinates_v = tnr.row_coordinates(setup)
        self.assertEqual(coordinates_u[0], 8465992)
        self.assertEqual(coordinates_u[64], 8465992 + 64 * 63904)
        self.assertEqual(coordinates_u[65], 12555848 + 65951)
        self.assertEqual(coordinates_u[127], 12555848 + 63 * 65951)
        self.assertEqual(coordinates_v[127], 4722928 + 64 * 100 + 63 * 164)

    def test_roll_rounds_down(self):
        config = tnr.Config(STRIPES=2, HEIGHT=64, ROLL=255)
        mesh = tnr.zero_mesh(64)
        self.assertEqual(tnr.row_setup(config, 0, 0, mesh, (0, 0, -1)).r, -1)
        self.assertEqual(tnr.row_setup(config, 0, 0, mesh, (0, 0, 1)).r, 0)

    def test_clamp_at_each_edge(self):
        config = tnr.Config(STRIPES=2, HEIGHT=32)
        clamp = tnr.clamp_split
        row = 10 << 16

        # frame left, window left, window right, frame right
        self.assertEqual(clamp(config, 0, 3, 10, -5 << 16, row), (0, 0, 10, 0))
        self.assertEqual(clamp(config, 1, 10, 10, (100 << 16) + 32768, row), (106, 0, 10, 0))
        self.assertEqual(clamp(config, 0, 10, 10, (50 << 16) + 49152, row), (41, 31, 10, 0))
        self.assertEqual(clamp(config, 1, 127, 10, 260 << 16, row), (255, 0, 10, 0))

        # frame top, window top, window bottom, frame bottom
        self.assertEqual(clamp(config, 0, 2, 2, 2 << 16, -1 << 16), (2, 0, 0, 0))
        self.assertEqual(clamp(config, 0, 2, 20, 2 << 16, (10 << 16) + 16384), (2, 0, 14, 0))
        self.assertEqual(clamp(config, 0, 2, 10, 2 << 16, 20 << 16), (2, 0, 15, 31))
        self.assertEqual(clamp(config, 0, 2, 30, 2 << 16, 33 << 16), (2, 0, 31, 0))

        # truncation toward minus infinity
        self.assertEqual(clamp(config, 0, 40, 10, (40 << 16) - 1, (10 << 16) - 1), (39, 31, 9, 31))

    def test_fetch_window(self):
        config = tnr.Config(STRIPES=3, HEIGHT=32)
        windows = [tnr.fetch_window(config, stripe) for stripe in range(3)]
        self.assertEqual(windows, [0, 96, 384 - 192])


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

class InterpolationTest(unittest.TestCase):

    def test_bilinear_ties_up(self):
        self.assertEqual(tnr.interpolate(100, 101, 100, 101, 16, 0), 101)
        self.assertEqual(tnr.interpolate(0, 16, 0, 0, 1, 0), 1)
        self.assertEqual(tnr.interpolate(0, 15, 0, 0, 1, 0), 0)

        # weights 240, 144, 400, 240 give 268800 / 1024 = 262.5
        self.assertEqual(tnr.interpolate(100, 200, 300, 400, 12, 20), 263)

    def test_edge_neighbours(self):
        config = tnr.Config(STRIPES=2, HEIGHT=32)
        reference = [[(x + 3 * y) % 1024 for x in range(256)] for y in range(32)]
        self.assertEqual(tnr.warp_pixel(config, reference, 255, 0, 31, 0), 348)

        # (347 + 348) / 2 rounds up
        self.assertEqual(tnr.warp_pixel(config, reference, 254, 16, 31, 0), 348)


# ----------------------------------------------------------------------------
# Search and blend
# ----------------------------------------------------------------------------

class SearchTest(unittest.TestCase):

    def test_sad_at_stripe_edges(self):
        config = tnr.Config(STRIPES=2, HEIGHT=16)
        current = [[5] * 128 for _ in range(16)]
        warped = [list(range(128)) for _ in range(16)]
        sads = tnr.stripe_sads(config, current, warped)

        # columns -2 and -1 take column 0, dx = 1 and dx = 2 both give 16 a row
        self.assertEqual(sads[0][0], [200, 168, 144, 128, 128] * 5)
        self.assertEqual(tnr.choose_vector(config, sads[0][0]), (1, 0, 128))

        # columns 118 to 125: 113 + ... + 120 = 932 a row
        self.assertEqual(tnr.choose_vector(config, sads[1][15]), (-2, 0, 932 * 8))
        self.assertEqual(tnr.block_sad(current, warped, 15, 1, -2, 0), 7456)

    def test_tie_rules(self):
        config = tnr.Config(STRIPES=2, HEIGHT=16)
        self.assertEqual(tnr.choose_vector(config, [50] * 25), (0, 0, 50))

        sads = [100] * 25
        for dx, dy in [(1, 0), (0, 1), (-1, 0), (0, -1)]:
            sads[candidate_index(dx, dy)] = 10
        self.assertEqual(tnr.choose_vector(config, sads), (0, -1, 10))

        sads = [100] * 25
        sads[candidate_index(2, 2)] = 5
        sads[candidate_index(-1, -1)] = 5
        self.assertEqual(tnr.choose_vector(config, sads), (-1, -1, 5))

        sads = [100] * 25
        sads[candidate_index(-2, -2)] = 3
        sads[candidate_index(1, 0)] = 4
        self.assertEqual(tnr.choose_vector(config, sads), (-2, -2, 3))

        sads = [100] * 25
        sads[candidate_index(-2, 2)] = 1
        sads[candidate_index(2, -2)] = 1
        self.assertEqual(tnr.choose_vector(config, sads), (2, -2, 1))

    def test_record_words(self):
        self.assertEqual(tnr.motion_record(128, 1, 0, 0, True, True), 0x30010080)
        self.assertEqual(tnr.motion_record(7456, -2, 0, 15), 0x0F0E1D20)
        self.assertEqual(tnr.motion_record(3, 0, -1, 4, True), 0x14F00003)
        self.assertEqual(tnr.decode_motion_record(0x0F0E1D20), (7456, -2, 0, 15, 0, 0))


class BlendTest(unittest.TestCase):

    def test_blend_rounding(self):
        noise = [0] * 64
        noise[1] = 16
        noise[3] = 32
        noise[63] = 64

        # 6496 / 64 = 101.5 rounds up
        self.assertEqual(tnr.blend_pixel(100, 103, noise, 0), 102)

        # index 3 >> 1 = 1, (4800 + 1648 + 32) >> 6
        self.assertEqual(tnr.blend_pixel(100, 103, noise, 1), 101)

        self.assertEqual(tnr.blend_pixel(0, 1023, noise, 0), 1023)
        self.assertEqual(tnr.blend_pixel(500, 510, noise, 0), 500)


# ----------------------------------------------------------------------------
# Stream words and figures
# ----------------------------------------------------------------------------

class WordTest(unittest.TestCase):

    def test_reference_word(self):
        word = tnr.pack_reference_word([1, 0, 0, 0, 0, 1023])
        self.assertEqual(word, 0x0FFC000000000001)
        self.assertEqual(tnr.unpack_reference_word(word), [1, 0, 0, 0, 0, 1023])

        reference = [[x % 1024 for x in range(384)]]
        words = tnr.reference_row_words(reference, 0, 96)
        self.assertEqual(len(words), 32)
        self.assertEqual(tnr.unpack_reference_word(words[31]), [282, 283, 284, 285, 286, 287])

    def test_gyro_word(self):
        word = tnr.pack_gyro_sample((0x1234, -1, 2, -32768))
        self.assertEqual(word, 0x123480000002FFFF)
        self.assertEqual(tnr.unpack_gyro_word(word), (0x1234, -1, 2, -32768))

    def test_mesh_writes(self):
        mesh = [[(0, 0)] * 3, [(0, 0), (0, 0), (-0x8000, 0x12345)]]
        writes = tnr.mesh_writes(mesh, 1)
        self.assertEqual(writes[10:12], [(0xC28, 0xFFFF8000), (0xC2C, 0x12345)])
        self.assertEqual(tnr.mesh_from_entries(tnr.mesh_entries(mesh)), mesh)

    def test_fetch_word(self):
        self.assertEqual(tnr.fetch_request_word(32, 96, 7), 0x706020)
        self.assertEqual(tnr.decode_fetch_request(0x706020), (32, 96, 7))


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

class FrameTest(unittest.TestCase):

    def test_identity_warp(self):
        config = tnr.Config(STRIPES=3, HEIGHT=32, CX=190, CY=16, FOCAL=0, ROLL=300,
                            NOISE=[64] * 64)
        state = tnr.ModelState()
        state.offer([(0, 0, 0, 0), (5000, 0, 0, 0)])
        generator = random.Random(1)
        reference = [[generator.randrange(1024) for _ in range(384)] for _ in range(32)]
        meshes = [tnr.zero_mesh(32)] * 3

        result = tnr.process_frame(config, state, reference, reference, meshes, 100, 256)
        self.assertTrue(all(rot == (0, 0, 0) for rot in result.rotations))

        for stripe in range(3):
            for y in (0, 17, 31):
                setup = tnr.row_setup(config, stripe, y, meshes[stripe], (0, 0, 0))
                coordinates_u, coordinates_v = tnr.row_coordinates(setup)
                self.assertEqual(coordinates_u, [(128 * stripe + x) << 16 for x in range(128)])
                self.assertEqual(coordinates_v, [y << 16] * 128)
            self.assertEqual(result.stripes[stripe].warped, tnr.stripe_pixels(reference, stripe))

        self.assertEqual(result.output, reference)
        for records in result.records:
            self.assertTrue(all(word & 0x00FFFFFF == 0 for word in records))

    def test_gyro_stall(self):
        config = tnr.Config(STRIPES=2, HEIGHT=16)
        state = tnr.ModelState()
        state.offer([(0, 0, 0, 0), (10, 0, 0, 0)])
        frame = [[0] * 256 for _ in range(16)]
        meshes = [tnr.zero_mesh(16)] * 2
        with self.assertRaises(tnr.GyroStall):
            tnr.process_frame(config, state, frame, frame, meshes, 5, 256)
        self.assertEqual(state.times.cur_start, 0)

        state.offer([(20, 0, 0, 0)])
        tnr.process_frame(config, state, frame, frame, meshes, 5, 256)
        self.assertEqual(state.times.cur_start, 5)

    def test_random_frames(self):
        config = tnr.Config(STRIPES=3, HEIGHT=32, CX=192, CY=16, FOCAL=40, ROLL=200,
                            GYRO_SHIFT=4, SHIFT=2,
                            NOISE=[max(0, 64 - 2 * i) for i in range(64)])
        generator = random.Random(7)
        state = tnr.ModelState()
        state.offer([(1000 * i, generator.randrange(-3000, 3000), generator.randrange(-3000, 3000),
                      generator.randrange(-3000, 3000)) for i in range(12)])

        def frame():
            return [[generator.randrange(1024) for _ in range(384)] for _ in range(32)]

        def mesh():
            return [[(generator.randrange(-0x30000, 0x30000), generator.randrange(-0x30000, 0x30000))
                     for _ in range(3)] for _ in range(tnr.mesh_rows_needed(32))]

        reference = frame()
        start = time.perf_counter()
        first = tnr.process_frame(config, state, frame(), reference, [mesh() for _ in range(3)],
                                  2500, 20000)
        elapsed = time.perf_counter() - start
        self.assertLess(elapsed, 5.0)

        self.assertEqual(first.halves, [0, 1, 0])
        self.assertEqual([len(records) for records in first.records], [64, 64, 64])
        flags = [[word >> 28 for word in records[:2]] for records in first.records]
        self.assertEqual(flags, [[3, 0], [1, 0], [1, 0]])

        # guard of 2500 is the sample at 2000
        self.assertEqual(state.gyro.entries[0].time, 2000)

        second_current = frame()
        meshes = [mesh() for _ in range(3)]
        second = tnr.process_frame(config, state, second_current, first.output, meshes, 5000, 20000)
        self.assertEqual(second.halves, [1, 0, 1])
        self.assertEqual((state.times.ref_start, state.times.ref_line), (2500, 20000))
        self.assertTrue(any(rot != (0, 0, 0) for rot in second.rotations))

        # fast paths against the plain formulas
        stripe = second.stripes[2]
        current = tnr.stripe_pixels(second_current, 2)
        for y in (0, 13, 31):
            trace = tnr.row_trace(config, 2, y, meshes[2], second.rotations[y], first.output)
            self.assertEqual([pixel.warped for pixel in trace], stripe.warped[y])
        for bx, by in [(0, 0), (15, 3), (7, 2)]:
            expected = [tnr.block_sad(current, stripe.warped, bx, by, dx, dy)
                        for dx, dy in config.candidates()]
            self.assertEqual(stripe.sads[by][bx], expected)
            dx, dy, _ = stripe.vectors[by][bx]
            for y in range(8 * by, 8 * by + 8):
                for x in range(8 * bx, 8 * bx + 8):
                    moved = tnr.edge_pixel(stripe.warped, x + dx, y + dy)
                    self.assertEqual(stripe.output[y][x],
                                     tnr.blend_pixel(current[y][x], moved, config.NOISE, 2))


if __name__ == "__main__":
    unittest.main()
