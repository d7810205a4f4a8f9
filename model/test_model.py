# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tnr_model as m

WIDTH = m.WIDTH
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def texture(seed, height, low=100, high=900):
    generator = np.random.default_rng(seed)
    return generator.integers(low, high, size=(height, WIDTH))


def flat_table(luma, chroma):
    return np.full(m.TABLE_ENTRIES, (chroma << 16) | luma, dtype=np.int64)


def shift(image, dx, dy, chroma=False):
    height = image.shape[0]
    rows = m.clamp_rows(np.arange(height)[:, None] + dy, height)
    columns = np.arange(WIDTH)[None, :] + dx
    columns = m.clamp_chroma_columns(columns) if chroma else m.clamp_luma_columns(columns)
    return image[rows, columns]


# ============================================================================
# Literal model, one sample at a time
# ============================================================================

def literal_stripe(cur_y, cur_c, ref_y, ref_c, height, floor, table, search_range):
    def clamp_y(r):
        return min(max(r, 0), height - 1)

    def clamp_x(x):
        return min(max(x, 0), WIDTH - 1)

    def clamp_c(x):
        if x < 0:
            return x & 1
        if x > WIDTH - 1:
            return WIDTH - 2 + (x & 1)
        return x

    order = []
    for dx in range(-search_range, search_range + 1):
        for dy in range(-2, 3):
            order.append((dx * dx + dy * dy, dy, dx))
    order.sort()
    vectors = {}
    for block_row in range(height // 4):
        for block in range(WIDTH // 4):
            best = None
            for _, dy, dx in order:
                total = 0
                for j in range(4):
                    for i in range(4):
                        y = 4 * block_row + j
                        x = 4 * block + i
                        total += abs(int(cur_y[y][x]) - int(ref_y[clamp_y(y + dy)][clamp_x(x + dx)]))
                if best is None or total < best[0]:
                    best = (total, dx, dy)
            _, dx, dy = best
            cdx = int(dx / 2) * 2
            mv = zero = 0
            for j in range(4):
                for i in range(4):
                    y = 4 * block_row + j
                    x = 4 * block + i
                    mv += abs(int(cur_c[y][x]) - int(ref_c[clamp_y(y + dy)][clamp_c(x + cdx)]))
                    zero += abs(int(cur_c[y][x]) - int(ref_c[y][x]))
            chroma = (0, 0) if mv > zero else (cdx, dy)
            vectors[block_row, block] = (dx, dy, chroma[0], chroma[1])

    out_y = np.zeros((height, WIDTH), dtype=np.int64)
    out_c = np.zeros((height, WIDTH), dtype=np.int64)
    for y in range(height):
        def ref_luma(x):
            dx, dy, _, _ = vectors[y // 4, x // 4]
            return int(ref_y[clamp_y(y + dy)][clamp_x(x + dx)])

        def ref_chroma(x):
            _, _, dxc, dyc = vectors[y // 4, x // 4]
            return int(ref_c[clamp_y(y + dyc)][clamp_c(x + dxc)])

        d_y = [int(cur_y[y][x]) - ref_luma(x) for x in range(WIDTH)]
        d_c = [int(cur_c[y][x]) - ref_chroma(x) for x in range(WIDTH)]
        luma_edge = {-1: 0, WIDTH: WIDTH - 1}
        chroma_edge = {-2: 0, -1: 1, WIDTH: WIDTH - 2, WIDTH + 1: WIDTH - 1}
        for x in range(WIDTH):
            left = d_y[luma_edge.get(x - 1, x - 1)]
            right = d_y[luma_edge.get(x + 1, x + 1)]
            s_y = abs(left) + abs(d_y[x]) + abs(right)
            left = d_c[chroma_edge.get(x - 2, x - 2)]
            right = d_c[chroma_edge.get(x + 2, x + 2)]
            s_c = abs(left) + abs(d_c[x]) + abs(right)
            word = int(table[ref_luma(x) >> 2])
            word_c = int(table[ref_luma(x & ~1) >> 2])
            gains = []
            for energy, variance in ((s_y * s_y, word & 0xFFFF), (s_c * s_c, word_c >> 16)):
                g = 0 if energy == 0 else min(4095, (4096 * energy) // (energy + variance))
                gains.append(g)
            g_y = max(gains[0], floor)
            if x % 2 == 0:
                g_y_cosited = g_y
            g_c = max(gains[1], floor, g_y_cosited)
            out_y[y][x] = min(max(ref_luma(x) + ((g_y * d_y[x] + 2048) >> 12), 0), 1023)
            out_c[y][x] = min(max(ref_chroma(x) + ((g_c * d_c[x] + 2048) >> 12), 0), 1023)
    return out_y, out_c, vectors


# ============================================================================
# Stripe function
# ============================================================================

@test
def candidate_order():
    vectors = m.candidates(6)
    assert len(vectors) == 65
    assert vectors[:9] == [(0, 0), (0, -1), (-1, 0), (1, 0), (0, 1),
                           (-1, -1), (1, -1), (-1, 1), (1, 1)]
    assert vectors[9:13] == [(0, -2), (-2, 0), (2, 0), (0, 2)]
    assert vectors[-1] == (6, 2)
    for search_range in range(4, 9):
        assert len(m.candidates(search_range)) == 5 * (2 * search_range + 1)


@test
def edge_clamps():
    columns = np.array([-6, -5, -2, -1, 0, 1, 190, 191, 192, 193, 196, 197])
    assert m.clamp_chroma_columns(columns).tolist() == [0, 1, 0, 1, 0, 1, 190, 191, 190, 191, 190, 191]
    assert m.clamp_luma_columns(columns).tolist() == [0, 0, 0, 0, 0, 1, 190, 191, 191, 191, 191, 191]
    assert m.clamp_rows(np.array([-2, -1, 0, 7, 8, 9]), 8).tolist() == [0, 0, 0, 7, 7, 7]
    assert m.chroma_dx(np.array([-6, -5, -3, -1, 0, 1, 3, 4, 5])).tolist() == [-6, -4, -2, 0, 0, 0, 2, 4, 4]


@test
def zero_motion_flat_block():
    flat = np.full((4, WIDTH), 500)
    result = m.process_stripe(flat, flat, flat, flat, 4, 0, flat_table(300, 300))
    assert (result.sad == 0).all()
    assert (result.choice == 0).all()
    assert (result.dx == 0).all() and (result.dy == 0).all()
    assert (result.energy_y == 0).all() and (result.gain_y == 0).all()
    assert (result.out_y == 500).all() and (result.out_c == 500).all()


@test
def zero_motion_textured_block():
    ref_y = texture(1, 8)
    ref_c = texture(2, 8)
    result = m.process_stripe(ref_y, ref_c, ref_y, ref_c, 8, 0, flat_table(100, 100))
    assert (result.choice == 0).all()
    assert not result.fallback.any()
    assert (result.out_y == ref_y).all() and (result.out_c == ref_c).all()


@test
def shifted_block_found():
    ref_y = texture(3, 8)
    ref_c = texture(4, 8)
    cur_y = shift(ref_y, 3, -1)
    cur_c = shift(ref_c, 2, -1, chroma=True)
    result = m.process_stripe(cur_y, cur_c, ref_y, ref_c, 8, 0, flat_table(100, 100))
    assert (result.dx[1, 2:46] == 3).all() and (result.dy[1, 2:46] == -1).all()
    assert result.sad[result.choice[1, 10], 1, 10] == 0
    assert not result.fallback[1, 10]
    assert (result.chroma_dx[1, 10], result.chroma_dy[1, 10]) == (2, -1)
    assert (result.diff_y[4:8, 8:184] == 0).all()
    assert (result.out_y[4:8, 8:184] == cur_y[4:8, 8:184]).all()


@test
def tie_goes_to_lower_candidate_horizontal():
    row = np.where(np.arange(WIDTH) % 2 == 0, 300, 700)
    ref_y = np.tile(row, (8, 1))
    cur_y = np.tile(np.roll(row, 1), (8, 1))
    flat = np.full((8, WIDTH), 512)
    result = m.process_stripe(cur_y, flat, ref_y, flat, 8, 0, flat_table(100, 100))
    assert result.sad[2, 1, 20] == result.sad[3, 1, 20] == 0
    assert (result.dx[1, 20], result.dy[1, 20]) == (-1, 0)


@test
def tie_goes_to_lower_candidate_vertical():
    column = np.where(np.arange(12) % 2 == 0, 300, 700)
    ref_y = np.tile(column[:, None], (1, WIDTH))
    cur_y = np.tile(np.roll(column, 1)[:, None], (1, WIDTH))
    flat = np.full((12, WIDTH), 512)
    result = m.process_stripe(cur_y, flat, ref_y, flat, 12, 0, flat_table(100, 100))
    assert result.sad[1, 1, 20] == result.sad[4, 1, 20] == 0
    assert (result.dx[1, 20], result.dy[1, 20]) == (0, -1)


@test
def tie_at_left_edge_takes_shortest():
    ref_y = texture(5, 8)
    cur_y = np.array(ref_y)
    cur_y[:, 0:4] = ref_y[:, 0:1]
    flat = np.full((8, WIDTH), 512)
    result = m.process_stripe(cur_y, flat, ref_y, flat, 8, 0, flat_table(100, 100))
    assert (result.dx[:, 0] == -3).all() and (result.dy[:, 0] == 0).all()


@test
def chroma_fallback_taken():
    ref_y = texture(6, 8)
    ref_c = texture(7, 8)
    cur_y = shift(ref_y, 3, -1)
    result = m.process_stripe(cur_y, ref_c, ref_y, ref_c, 8, 0, flat_table(100, 100))
    assert (result.dx[1, 10], result.dy[1, 10]) == (3, -1)
    assert result.sad_chroma_zero[1, 10] == 0 and result.sad_chroma_mv[1, 10] > 0
    assert result.fallback[1, 10]
    assert (result.chroma_dx[1, 10], result.chroma_dy[1, 10]) == (0, 0)
    assert (result.ref_c_mc[4:8, 40:44] == ref_c[4:8, 40:44]).all()


@test
def chroma_fallback_not_taken():
    ref_y = texture(8, 8)
    ref_c = texture(9, 8)
    cur_y = shift(ref_y, -3, 1)
    cur_c = shift(ref_c, -2, 1, chroma=True)
    result = m.process_stripe(cur_y, cur_c, ref_y, ref_c, 8, 0, flat_table(100, 100))
    assert (result.dx[1, 10], result.dy[1, 10]) == (-3, 1)
    assert result.sad_chroma_mv[1, 10] == 0 and result.sad_chroma_zero[1, 10] > 0
    assert not result.fallback[1, 10]
    assert (result.chroma_dx[1, 10], result.chroma_dy[1, 10]) == (-2, 1)


@test
def chroma_equal_sums_keep_vector():
    ref_y = texture(10, 8)
    cur_y = shift(ref_y, 2, 0)
    flat = np.full((8, WIDTH), 512)
    result = m.process_stripe(cur_y, flat, ref_y, flat, 8, 0, flat_table(100, 100))
    assert result.sad_chroma_mv[1, 10] == result.sad_chroma_zero[1, 10] == 0
    assert not result.fallback[1, 10]
    assert (result.chroma_dx[1, 10], result.chroma_dy[1, 10]) == (2, 0)


@test
def odd_chroma_takes_cosited_luma_gain():
    # Cr of pixel 1 is co-sited with luma sample 0: gC = max(g0C, FLOOR, gY(0)).
    flat = np.full((8, WIDTH), 512)
    cur_y, cur_c = np.array(flat), np.array(flat)
    cur_c[2, 1] = 520
    cur_y[2, 2] = 552
    result = m.process_stripe(cur_y, cur_c, flat, flat, 8, 0, flat_table(1024, 1024))
    assert result.gain_y[2, 1] == 2497 and result.gain_y[2, 0] == 0
    assert result.gain0_c[2, 1] == 819 and result.gain_c[2, 1] == 819
    assert result.out_c[2, 1] == 514


@test
def zero_energy_zero_variance():
    flat = np.full((4, WIDTH), 512)
    table = flat_table(0, 0)
    result = m.process_stripe(flat, flat, flat, flat, 4, 0, table)
    assert (result.energy_y == 0).all() and (result.variance_y == 0).all()
    assert (result.gain0_y == 0).all() and (result.gain_y == 0).all() and (result.gain_c == 0).all()
    result = m.process_stripe(flat, flat, flat, flat, 4, 77, table)
    assert (result.gain0_y == 0).all() and (result.gain_y == 77).all() and (result.gain_c == 77).all()
    assert (result.out_y == 512).all() and (result.out_c == 512).all()


@test
def energy_with_zero_variance_saturates():
    flat = np.full((4, WIDTH), 512)
    cur = np.array(flat)
    cur[:, 100] = 520
    result = m.process_stripe(cur, flat, flat, flat, 4, 0, flat_table(0, 0))
    assert (result.gain0_y[:, 99:102] == 4095).all()
    assert (result.out_y[:, 100] == 512 + ((4095 * 8 + 2048) >> 12)).all()
    assert (result.out_y[:, 100] == 520).all()


@test
def review_example_gain_40():
    ref_y = texture(11, 4)
    cur_y = np.array(ref_y)
    cur_y[:, 4:8] = shift(ref_y, 2, 1)[:, 4:8]
    cur_y[2, 3] += 10
    flat = np.full((4, WIDTH), 512)
    result = m.process_stripe(cur_y, flat, ref_y, flat, 4, 0, flat_table(10000, 10000))
    assert (result.dx[0, 0], result.dy[0, 0]) == (0, 0)
    assert (result.dx[0, 1], result.dy[0, 1]) == (2, 1)
    assert result.diff_y[2, 2] == 0 and result.diff_y[2, 3] == 10 and result.diff_y[2, 4] == 0
    assert result.sum_y[2, 3] == 10 and result.energy_y[2, 3] == 100
    assert result.gain_y[2, 3] == 40
    assert result.out_y[2, 3] == ref_y[2, 3]


@test
def gain_arithmetic():
    energy = np.array([0, 1, 100, 100, 4095 * 4095, 3069 * 3069, 5])
    variance = np.array([0, 0, 10000, 0, 1, 65535, 65535])
    assert m.gain(energy, variance).tolist() == [0, 4095, 40, 4095, 4095, 4067, 0]
    reference = np.array([0, 1023, 500, 500, 500])
    difference = np.array([-1000, 1000, -1, 1, -3])
    gains = np.array([4095, 4095, 2048, 2048, 2048])
    assert m.blend_sample(reference, difference, gains).tolist() == [0, 1023, 500, 501, 499]


@test
def literal_model_agrees():
    generator = np.random.default_rng(12)
    for height, search_range, floor in ((8, 6, 0), (4, 4, 300), (8, 8, 1000)):
        ref_y = generator.integers(0, 1024, size=(height, WIDTH))
        ref_c = generator.integers(0, 1024, size=(height, WIDTH))
        cur_y = np.clip(shift(ref_y, 5, -2) + generator.integers(-40, 41, size=ref_y.shape), 0, 1023)
        cur_c = np.clip(shift(ref_c, 4, -2, chroma=True) + generator.integers(-40, 41, size=ref_y.shape), 0, 1023)
        cur_c[:, 96:] = np.clip(ref_c[:, 96:] + generator.integers(-9, 10, size=(height, 96)), 0, 1023)
        table = generator.integers(0, 1 << 32, size=m.TABLE_ENTRIES)
        table[::7] = generator.integers(0, 64, size=len(table[::7]))
        result = m.process_stripe(cur_y, cur_c, ref_y, ref_c, height, floor, table, search_range)
        out_y, out_c, vectors = literal_stripe(cur_y, cur_c, ref_y, ref_c, height, floor, table,
                                               search_range)
        assert (result.out_y == out_y).all()
        assert (result.out_c == out_c).all()
        for (block_row, block), (dx, dy, dxc, dyc) in vectors.items():
            assert (result.dx[block_row, block], result.dy[block_row, block]) == (dx, dy)
            assert (result.chroma_dx[block_row, block], result.chroma_dy[block_row, block]) == (dxc, dyc)
        assert result.fallback.any() and not result.fallback.all()


# ============================================================================
# Stream model
# ============================================================================

class Builder:

    def __init__(self):
        self.cycles = []

    def idle(self, count, rst_n=1, axil_rst_n=1):
        for _ in range(count):
            self.cycles.append([rst_n, axil_rst_n, 0, 0, 0, 0, 0, 0, 0, 0])

    def line(self, cur, ref, user=False, length=WIDTH, last_at=WIDTH - 1):
        for x in range(length):
            self.cycles.append([1, 1, 1, int(user and x == 0), int(x == last_at), int(cur[x]),
                                1, int(user and x == 0), int(x == last_at), int(ref[x])])

    def stripe(self, cur, ref, user=False, gap=0):
        for y in range(cur.shape[0]):
            self.line(cur[y], ref[y], user and y == 0)
            self.idle(gap)

    def start(self):
        self.idle(30, 0, 0)
        self.idle(10)

    def now(self):
        return len(self.cycles)

    def stimulus(self):
        columns = np.array(self.cycles, dtype=np.int64).T
        return m.Stimulus(*columns)


def pixels(seed, height):
    generator = np.random.default_rng(seed)
    luma = generator.integers(400, 600, size=(height, WIDTH))
    chroma = generator.integers(400, 600, size=(height, WIDTH))
    return (chroma << 10) | luma


def full_registers():
    registers = m.Registers()
    registers.table[:] = (300 << 16) | 200
    return registers


def run(builder, height, floor=0, writes=()):
    setup = [m.RegisterWrite(32, m.ADDRESS_HEIGHT, height), m.RegisterWrite(32, m.ADDRESS_FLOOR, floor)]
    return m.run_stream(builder.stimulus(), setup + list(writes), registers=full_registers())


@test
def stream_single_stripe():
    cur, ref = pixels(20, 4), pixels(21, 4)
    builder = Builder()
    builder.start()
    builder.stripe(cur, ref, user=True, gap=3)
    builder.idle(m.FLUSH_CYCLES + 50)
    stream = run(builder, 4, 20)
    assert len(stream.stripes) == 1 and stream.stripes[0].outcome == 'complete'
    assert len(stream.beats) == 4 * WIDTH and not stream.events
    cur_y, cur_c = m.split_pixels(cur)
    ref_y, ref_c = m.split_pixels(ref)
    expected = m.process_stripe(cur_y, cur_c, ref_y, ref_c, 4, 20, full_registers().table).tdata()
    assert [b.data for b in stream.beats] == expected.reshape(-1).tolist()
    assert [b.user for b in stream.beats[:2]] == [1, 0] and sum(b.user for b in stream.beats) == 1
    assert all(b.last == (i % WIDTH == WIDTH - 1) for i, b in enumerate(stream.beats))
    assert all(b.kind == 0 for b in stream.beats)


@test
def stream_waits_for_frame_start():
    cur, ref = pixels(22, 4), pixels(23, 4)
    builder = Builder()
    builder.start()
    builder.stripe(cur, ref, user=False)
    builder.stripe(cur, ref, user=True)
    builder.idle(m.FLUSH_CYCLES + 10)
    stream = run(builder, 4)
    assert len(stream.stripes) == 1 and stream.stripes[0].first_cycle == 40 + 4 * WIDTH
    assert len(stream.beats) == 4 * WIDTH


@test
def stream_minimum_gap_and_drop():
    cur, ref = pixels(24, 4), pixels(25, 4)
    for early, outcomes, events in ((0, ['complete', 'complete'], []),
                                    (1, ['complete'], [m.STATUS_DROP])):
        builder = Builder()
        builder.start()
        builder.stripe(cur, ref, user=True)
        last = builder.now() - 1
        builder.idle(m.FLUSH_CYCLES - 1 - early)
        assert builder.now() == last + m.FLUSH_CYCLES - early
        builder.stripe(cur, ref)
        builder.idle(m.FLUSH_CYCLES + 10)
        stream = run(builder, 4)
        assert [s.outcome for s in stream.stripes] == outcomes
        assert [bit for _, bit in stream.events] == events
        if early:
            assert all(b.kind == 0 for b in stream.beats) and len(stream.beats) == 4 * WIDTH


@test
def stream_errors_cancel():
    cur, ref = pixels(26, 8), pixels(27, 8)
    cases = {'gap':        (m.STATUS_GAP,     'gap'),
             'early':      (m.STATUS_LENGTH,  'length'),
             'missing':    (m.STATUS_LENGTH,  'length'),
             'step_valid': (m.STATUS_STEP,    'step'),
             'step_user':  (m.STATUS_STEP,    'step'),
             'restart':    (m.STATUS_RESTART, 'restart')}
    for name, (bit, outcome) in cases.items():
        builder = Builder()
        builder.start()
        for y in range(7):
            builder.line(cur[y], ref[y], user=(y == 0))
        error_cycle = builder.now() + 40
        columns = 40
        if name == 'gap':
            builder.line(cur[7], ref[7], length=40)
            builder.idle(1)
            builder.line(cur[7], ref[7], length=152)
        elif name == 'early':
            builder.line(cur[7], ref[7], length=41, last_at=40)
        elif name == 'missing':
            builder.line(cur[7], ref[7], last_at=WIDTH)
            error_cycle += WIDTH - 1 - 40
            columns = WIDTH - 1
        else:
            builder.line(cur[7], ref[7], length=41)
            if name == 'step_valid':
                builder.cycles[-1][6] = 0
            elif name == 'step_user':
                builder.cycles[-1][3] = 1
            else:
                builder.cycles[-1][3] = builder.cycles[-1][7] = 1
        builder.idle(m.FLUSH_CYCLES + 10)
        stream = run(builder, 8)
        expected = [(error_cycle, bit)]
        if name == 'restart':
            expected.append((error_cycle + 1, m.STATUS_GAP))
        assert stream.events == expected, (name, stream.events)
        first = stream.stripes[0]
        assert first.outcome == outcome and first.end_cycle == error_cycle
        assert len(first.beats) == 2 * WIDTH + columns - 14
        assert all(b.kind == 1 for b in first.beats)
        assert len(stream.stripes) == (2 if name == 'restart' else 1)
        assert stream.state_at(error_cycle + 2) == (False, True)


@test
def stream_partial_rows_match_full_stripe():
    cur, ref = pixels(28, 8), pixels(29, 8)
    builder = Builder()
    builder.start()
    builder.stripe(cur, ref, user=True)
    builder.idle(m.FLUSH_CYCLES + 10)
    full = run(builder, 8).beats
    builder = Builder()
    builder.start()
    for y in range(7):
        builder.line(cur[y], ref[y], user=(y == 0))
    builder.line(cur[7], ref[7], length=100)
    builder.idle(1)
    cut = run(builder, 8).beats
    assert len(cut) == 2 * WIDTH + 86
    assert [b.data for b in cut] == [b.data for b in full[:len(cut)]]


@test
def stream_core_reset_timing():
    cur, ref = pixels(30, 4), pixels(31, 4)
    for offset, accepted in ((m.RESET_DELAY - 1, False), (m.RESET_DELAY, True)):
        builder = Builder()
        builder.idle(30, 0, 0)
        release = builder.now()
        builder.idle(offset)
        builder.stripe(cur, ref, user=True)
        builder.idle(m.FLUSH_CYCLES + 10)
        stream = run(builder, 4)
        assert (len(stream.stripes) == 1) == accepted
        if accepted:
            assert stream.stripes[0].first_cycle == release + m.RESET_DELAY


@test
def stream_core_reset_cancels_stripe():
    cur, ref = pixels(32, 8), pixels(33, 8)
    builder = Builder()
    builder.start()
    first = builder.now()
    builder.stripe(cur, ref, user=True)
    for c in range(6 * WIDTH + 60, 6 * WIDTH + 65):
        builder.cycles[first + c][0] = 0
    builder.idle(m.FLUSH_CYCLES + 10)
    stream = run(builder, 8)
    stripe = stream.stripes[0]
    assert stripe.outcome == 'reset' and stripe.end_cycle == first + 6 * WIDTH + 62
    assert len(stripe.beats) == WIDTH + 62 - 14 and not stream.events


@test
def stream_latches_height_and_floor():
    cur, ref = pixels(34, 8), pixels(35, 8)
    builder = Builder()
    builder.start()
    builder.stripe(cur, ref, user=True)
    builder.idle(m.FLUSH_CYCLES + 10)
    writes = [m.RegisterWrite(200, m.ADDRESS_HEIGHT, 4), m.RegisterWrite(200, m.ADDRESS_FLOOR, 9)]
    stream = run(builder, 8, 3, writes)
    assert [(s.height, s.floor, s.outcome) for s in stream.stripes] == [(8, 3, 'complete')]


# ============================================================================
# Registers
# ============================================================================

@test
def register_map():
    registers = m.Registers()
    assert registers.read(0x000) == (m.RESP_OKAY, 0x544E5201)
    assert registers.read(0x004) == (m.RESP_OKAY, 0x870)
    assert registers.read(0x00C, busy=True, waiting=False) == (m.RESP_OKAY, 0x10000)
    for data, height in ((0x10, 0x10), (0, 4), (3, 4), (7, 4), (0xFFFFFFFF, 0xFFC)):
        registers.write(0x004, data, 0xF)
        assert registers.read(0x006) == (m.RESP_OKAY, height)
    registers.write(0x004, 0, 0x1)
    assert registers.height == 0xF00
    registers.write(0x008, 0xFFFFFFFF, 0xF)
    assert registers.floor == 0xFFF
    registers.write(0x00B, 0x123, 0x2)
    assert registers.floor == 0x1FF
    assert registers.write(0x010, 1, 0xF) == m.RESP_SLVERR
    assert registers.read(0x3FC) == (m.RESP_SLVERR, 0)
    assert registers.read(0x800) == (m.RESP_SLVERR, 0)
    registers.write(0x7FC, 0x12345678, 0xF)
    registers.write(0x7FC, 0xAABBCCDD, 0x5)
    assert registers.read(0x7FF) == (m.RESP_OKAY, 0x12BB56DD)
    registers.sticky = 0x1F
    registers.write(0x00C, 0x05, 0xF)
    assert registers.read(0x00C) == (m.RESP_OKAY, 0x1A)


# ============================================================================
# Run
# ============================================================================

def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print('FAIL %s' % function.__name__)
            traceback.print_exc()
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
