# ===========================================================================
# test_model.py : ladder solve and edge tests of the model
# ===========================================================================

import numpy as np
import pytest

import irc_model as model
from irc_model import HEIGHT, LADDERS, WIDTH

PEAK = 12264
ROWS = np.arange(HEIGHT)
PROFILES = {
    'uniform':      np.full(HEIGHT, PEAK),
    'top_heavy':    PEAK * (HEIGHT - 1 - ROWS) // (HEIGHT - 1),
    'bottom_heavy': PEAK * ROWS // (HEIGHT - 1),
    'random':       np.random.default_rng(7).integers(0, PEAK + 1, HEIGHT),
}
FEEDS = {0: 0.0, 128: 0.5, 256: 1.0}


# ---------------------------------------------------------------------------
# Ladder reference
# ---------------------------------------------------------------------------

def ladder_drop(current, bottom_fed):
    # Thomas solve of the node equations with unit segments and 0 V supplies.
    size = len(current)
    diagonal = np.full(size, 2.0)
    if not bottom_fed:
        diagonal[-1] = 1.0
    upper = np.zeros(size)
    right = np.zeros(size)
    for row in range(size):
        pivot = diagonal[row] + (upper[row - 1] if row else 0.0)
        upper[row] = -1.0 / pivot
        right[row] = (current[row] + (right[row - 1] if row else 0.0)) / pivot
    drop = np.zeros(size)
    drop[-1] = right[-1]
    for row in range(size - 2, -1, -1):
        drop[row] = right[row] - upper[row] * drop[row + 1]
    return drop


def true_drop(current, feed):
    top = ladder_drop(current, False)
    both = ladder_drop(current, True)
    return (1.0 - feed) * top + feed * both


def model_bracket(current, feed, quarter=False):
    total, double = model.accumulate(np.asarray(current, np.int64)[:, None])
    above = np.concatenate(([0], double[:-1, 0]))
    return model.node_bracket(ROWS, above, total[-1, 0], double[-1, 0], feed, quarter)


def worst_error(bracket, truth):
    rows = truth > 0.01 * truth.max()
    return np.max(np.abs(bracket[rows] - truth[rows]) / truth[rows])


def matches_ladder(current, feed, quarter=False):
    return worst_error(model_bracket(current, feed, quarter), true_drop(current, FEEDS[feed])) < 0.01


def test_ladder_solve_closed_form():
    top = ladder_drop(PROFILES['uniform'], False)
    expected = (ROWS + 1) * HEIGHT * PEAK - PEAK * ROWS * (ROWS + 1) / 2
    assert np.allclose(top, expected, rtol=1e-9)


@pytest.mark.parametrize('feed', FEEDS)
@pytest.mark.parametrize('profile', PROFILES)
def test_bracket_matches_ladder(profile, feed):
    assert matches_ladder(PROFILES[profile], feed)


@pytest.mark.parametrize('feed', FEEDS)
@pytest.mark.parametrize('profile', PROFILES)
def test_quarter_scale_form_is_rejected(profile, feed):
    assert not matches_ladder(PROFILES[profile], feed, quarter=True)


def test_quarter_scale_review_figures():
    current = PROFILES['uniform']
    ratio_top = model_bracket(current, 0, True) / true_drop(current, 0.0)
    ratio_half = model_bracket(current, 128, True) / true_drop(current, 0.5)
    assert ratio_top[940] == pytest.approx(1.72, abs=0.01)
    assert ratio_top[20] == pytest.approx(1.008, abs=0.001)
    assert ratio_half[20] == pytest.approx(0.76, abs=0.01)


# ---------------------------------------------------------------------------
# Scalar references
# ---------------------------------------------------------------------------

def scalar_current(table, points, code):
    shift = model.SEGMENT_SHIFT[points]
    point, fraction = code >> shift, code & ((1 << shift) - 1)
    return table[point] + (table[point + 1] - table[point]) * fraction // (1 << shift)


def scalar_index(grid, x, y):
    x, y = min(x, WIDTH - 1), min(y, HEIGHT - 1)
    p = 2 * x - 7
    ladder = 0 if p < 0 else min(p >> 4, 319)
    across = 0 if p < 0 or p >> 4 >= 319 else p & 15
    q = y - 20
    band = 0 if q < 0 else min(q // 40, 23)
    down = 0 if q < 0 or q // 40 >= 23 else q % 40

    def vertical(column):
        lower = grid[band + 1][column] * down if down else 0
        return grid[band][column] * (40 - down) + lower

    right = vertical(ladder + 1) * across if across else 0
    return (vertical(ladder) * (16 - across) + right) // 2560


def scalar_relax(parked, old, coupling):
    weight = min(coupling, 256)
    new = []
    for ladder in range(LADDERS):
        left = old[0] if ladder == 0 else new[-1]
        right = old[319] if ladder == 319 else old[ladder + 1]
        new.append(((256 - weight) * 2 * parked[ladder] + weight * (left + right) + 256) // 512)
    return new


def scalar_ladder(image, tables, points, ladder, last_total, last_moment, feed, scale):
    total = double = 0
    drops = []
    for row in range(HEIGHT):
        if row % 40 == 20:
            bottom = last_total - last_moment * 69833 // 2**24
            bracket = ((row + 1) * last_total - 4 * double
                       - min(feed, 256) * (row + 1) * bottom // 256)
            drops.append(max(0, min(255, bracket * scale // 2**32)))
        codes = image[row, 8 * ladder:8 * ladder + 8].tolist()
        total += sum(scalar_current(tables[color], points, pixel[color])
                     for pixel in codes for color in range(3))
        double += total >> 2
    return total, double, drops


@pytest.mark.parametrize('points', [9, 17, 33])
def test_predictor_against_scalar(points):
    rng = np.random.default_rng(points)
    table = rng.integers(0, 512, points).tolist()
    lut = model.predictor_lut(table, points)
    assert lut.tolist() == [scalar_current(table, points, code) for code in range(1024)]
    assert lut[0] == table[0]
    assert lut.min() >= 0 and lut.max() <= 511


def test_predictor_floor_on_falling_segment():
    table = [100, 0] + [0] * 15
    lut = model.predictor_lut(table, 17)
    assert lut[1] == 98 and lut[63] == 1 and lut[64] == 0


def test_index_against_scalar():
    rng = np.random.default_rng(3)
    grid = rng.integers(0, 256, (24, 320))
    index = model.interpolation_index(grid)
    for x, y in zip(rng.integers(0, WIDTH, 3000), rng.integers(0, HEIGHT, 3000)):
        assert index[y, x] == scalar_index(grid.tolist(), int(x), int(y))


def test_relax_against_scalar():
    rng = np.random.default_rng(5)
    parked = rng.integers(0, 256, (4, 320))
    old = rng.integers(0, 256, (4, 320))
    for coupling in (0, 1, 64, 255, 256, 300):
        new = model.relax(parked, old, coupling)
        for band in range(4):
            assert new[band].tolist() == scalar_relax(parked[band].tolist(), old[band].tolist(), coupling)


def test_checksum_against_loop():
    rng = np.random.default_rng(11)
    image = rng.integers(0, 1024, (3, WIDTH, 3))
    low, high = model.pair_words(image)
    value = 0
    for word0, word1 in zip(low.ravel().tolist(), high.ravel().tolist()):
        value = (value * 31 + word0 + word1 * 3) % 2**32
    assert model.checksum(image) == value


# ---------------------------------------------------------------------------
# Edges of rounding and clamping
# ---------------------------------------------------------------------------

def test_gain_rounding_and_clamp():
    codes = np.array([[[0, 1, 1023], [1, 1, 512]]])
    unity = model.compensate(codes, np.zeros((1, 2), int), np.full((3, 64), 2048), True)
    assert unity.tolist() == codes.tolist()
    gains = np.array([[4095] * 64, [3072] * 64, [1024] * 64])
    out = model.compensate(codes, np.zeros((1, 2), int), gains, True)
    assert out.tolist() == [[[0, 2, 512], [2, 2, 256]]]
    high = model.compensate(np.full((1, 2, 3), 1023), np.zeros((1, 2), int), gains, True)
    assert high[0, 0].tolist() == [1023, 1023, 512]


def test_index_saturates_at_63():
    assert model.interpolation_index(np.full((24, 320), 255)).max() == 63
    assert model.interpolation_index(np.full((24, 320), 4)).min() == 1
    assert model.interpolation_index(np.full((24, 320), 3)).max() == 0


def test_index_left_and_right_columns():
    grid = np.zeros((24, 320), int)
    grid[:, 1] = 160
    grid[:, 319] = 160
    index = model.interpolation_index(grid)[100]
    assert index[0:8].tolist() == [0, 0, 0, 0, 2, 7, 12, 17]
    assert index[2552:2560].tolist() == [22, 27, 32, 37, 40, 40, 40, 40]


def test_index_top_and_bottom_rows():
    grid = np.zeros((24, 320), int)
    grid[0], grid[1], grid[23] = 200, 40, 200
    index = model.interpolation_index(grid)[:, 500]
    assert index[0:21].tolist() == [50] * 21
    assert index[21] == 49
    assert index[939] == 48
    assert index[940:960].tolist() == [50] * 20


def test_drop_clamp():
    assert model.node_drop(-1, 65535) == 0
    assert model.node_drop(255 * 2**32, 1) == 255
    assert model.node_drop(255 * 2**32 - 1, 1) == 254
    assert model.node_drop(256 * 2**32, 1) == 255
    assert model.node_drop(2**34 - 1, 65535) == 255


def test_feed_above_256():
    current = PROFILES['random']
    assert np.array_equal(model_bracket(current, 300), model_bracket(current, 256))
    block = model.Block()
    block.write(feed=0x3FF, coupling=0x3FF, scale=0x1FFFF)
    assert block.registers == {'scale': 0xFFFF, 'feed': 511, 'coupling': 511, 'enable': 0}


def test_coupling_ends():
    parked = np.arange(320) % 256
    old = (np.arange(320) * 7) % 256
    assert model.relax(parked, old, 0)[0].tolist() == parked.tolist()
    mean = model.relax(parked, old, 256)[0]
    assert mean[0] == (old[0] + old[1] + 1) // 2
    assert mean[1] == (mean[0] + old[2] + 1) // 2
    assert mean[319] == (mean[318] + old[319] + 1) // 2


def test_grid_layout():
    memory = np.zeros((4, 512), np.uint32)
    entries = np.zeros(320, int)
    entries[7] = 0xAB
    model.grid_to_memory(memory, 5, entries)
    assert memory[1, 81] == 0xAB000000
    assert model.grid_from_memory(memory)[5, 7] == 0xAB
    block = model.Block()
    block.grid_memory[:] = memory
    block.acc_high[1, 319] = 0x12345678
    assert block.read_window(0x1000 + 512 + 81) == 0xAB000000
    assert block.read_window(0x2600 + 319) == 0x12345678
    assert block.read_window(0x2800) == 0


# ---------------------------------------------------------------------------
# Frames, banks and validity
# ---------------------------------------------------------------------------

def random_settings(rng, points):
    return dict(scale=300, feed=128, coupling=64, enable=1,
                pred=rng.integers(0, 512, (3, points)),
                gain=rng.integers(0, 4096, (3, 64)))


def test_frames_against_scalar_ladders():
    rng = np.random.default_rng(13)
    points = 17
    settings = random_settings(rng, points)
    images = [rng.integers(0, 1024, (HEIGHT, WIDTH, 3)) for _ in range(2)]
    results = model.run_frames([{'image': images[0], 'settings': settings},
                                {'image': images[1]}], points)
    tables = settings['pred'].tolist()

    last = {}
    for number, result in enumerate(results):
        bank = result['bank']
        assert bank == number
        for ladder in (0, 1, 157, 318, 319):
            total, moment = last.get(ladder, (0, 0))
            total, double, drops = scalar_ladder(images[number], tables, points, ladder,
                                                 total, moment, 128, 300)
            last[ladder] = (total, double)
            assert result['acc_high'][bank, ladder] == (drops[-1] << 24) | total
            assert result['acc_low'][bank, ladder] == double
            assert result['drops'][:, ladder].tolist() == drops
    assert results[1]['drops'].max() > 0

    first = results[0]['drops']
    assert not first.any()
    assert results[0]['grid'].tolist() == [scalar_relax(band, band, 64) for band in first.tolist()]
    expected = [scalar_relax(parked, old, 64)
                for parked, old in zip(results[1]['drops'].tolist(), results[0]['grid'].tolist())]
    assert results[1]['grid'].tolist() == expected


def test_validity_and_banks():
    rng = np.random.default_rng(17)
    settings = random_settings(rng, 9)
    image = rng.integers(0, 1024, (HEIGHT, WIDTH, 3))
    frames = [{'image': image, 'settings': settings}, {'image': image}, {'image': image},
              {'image': image[:100]}, {'image': image}, {'image': image, 'broken': True},
              {'image': image}, {'image': image, 'reset': True, 'settings': settings}]
    results = model.run_frames(frames, 9)
    flags = [(r['prev_valid'], r['grid_valid'], r['bank']) for r in results]
    assert flags == [(0, 0, 0), (1, 1, 1), (1, 1, 0), (1, 1, 1),
                     (0, 0, 0), (1, 1, 1), (0, 0, 0), (0, 0, 0)]

    for number in (0, 4, 6, 7):
        assert np.array_equal(results[number]['output'], image)
    gain = np.asarray(settings['gain'])[:, 0]
    expected = np.minimum((image * gain + 1024) >> 11, 1023)
    assert np.array_equal(results[1]['output'], expected)

    # early VS after 100 lines relaxes band 0 only
    short = results[3]
    assert np.array_equal(short['grid'][1:], results[2]['grid'][1:])
    assert short['output'].shape == (100, WIDTH, 3)


def test_rejects_bad_frames():
    block = model.Block(9)
    with pytest.raises(ValueError):
        block.frame(np.zeros((961, WIDTH, 3), int))
    with pytest.raises(ValueError):
        block.frame(np.full((10, WIDTH, 3), 1024))
    with pytest.raises(ValueError):
        model.Block(16)
