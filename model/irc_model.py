# ===========================================================================
# irc_model.py : bit-exact reference model of Yucamane-IRC
# ===========================================================================

import argparse
import os

import numpy as np

WIDTH      = 2560
HEIGHT     = 960
LADDERS    = 320
BANDS      = 24
BAND_ROWS  = 40
RECIPROCAL = 69833
SEGMENT_SHIFT = {9: 7, 17: 6, 33: 5}

REGISTER_MASKS = {'scale': 0xFFFF, 'feed': 0x1FF, 'coupling': 0x1FF, 'enable': 0x1}


# ---------------------------------------------------------------------------
# Predictor and sums
# ---------------------------------------------------------------------------

def predictor_lut(table, points):
    shift = SEGMENT_SHIFT[points]
    code = np.arange(1024)
    point = code >> shift
    fraction = code & ((1 << shift) - 1)
    entry = np.asarray(table, np.int64)[:points] & 0x1FF
    return entry[point] + (((entry[point + 1] - entry[point]) * fraction) >> shift)


def row_sums(image, luts):
    current = sum(luts[color][image[:, :, color]] for color in range(3))
    return current.reshape(image.shape[0], LADDERS, 8).sum(axis=2)


def accumulate(rows):
    total = np.cumsum(rows, axis=0)
    double = np.cumsum(total >> 2, axis=0)
    return total, double


# ---------------------------------------------------------------------------
# Node drop and relaxation
# ---------------------------------------------------------------------------

def node_bracket(row, double_above, total, moment, feed, quarter=False):
    """Bracket of the node drop in stored units.

    quarter=True gives the rejected form that uses D and M where 4D and 4M
    belong. It exists only so the ladder test can show that it fails.
    """
    feed = min(int(feed), 256)
    row = np.asarray(row, np.int64)
    total = np.asarray(total, np.int64)
    moment = np.asarray(moment, np.int64)
    double_above = np.asarray(double_above, np.int64)

    if quarter:
        bottom = total - ((moment * RECIPROCAL) >> 26)
        return (row + 1) * total - double_above - ((feed * (row + 1) * bottom) >> 8)
    bottom = total - ((moment * RECIPROCAL) >> 24)
    return (row + 1) * total - 4 * double_above - ((feed * (row + 1) * bottom) >> 8)


def node_drop(bracket, scale):
    return np.clip((np.asarray(bracket, np.int64) * int(scale)) >> 32, 0, 255)


def relax(parked, old, coupling):
    # Gauss-Seidel runs left to right, so only the band axis is vectorized.
    weight = min(int(coupling), 256)
    parked = np.atleast_2d(np.asarray(parked, np.int64))
    old = np.atleast_2d(np.asarray(old, np.int64))
    base = (256 - weight) * 2 * parked + 256
    new = np.empty_like(parked)
    left = old[:, 0]
    for ladder in range(LADDERS):
        right = old[:, min(ladder + 1, LADDERS - 1)]
        new[:, ladder] = (base[:, ladder] + weight * (left + right)) >> 9
        left = new[:, ladder]
    return new


# ---------------------------------------------------------------------------
# Compensator
# ---------------------------------------------------------------------------

def interpolation_index(grid, rows=HEIGHT):
    grid = np.asarray(grid, np.int64)

    offset = np.minimum(np.arange(rows), HEIGHT - 1) - 20
    band = np.where(offset < 0, 0, np.minimum(offset // BAND_ROWS, BANDS - 1))
    down = np.where((offset < 0) | (offset // BAND_ROWS >= BANDS - 1), 0, offset % BAND_ROWS)
    vertical = (grid[band] * (BAND_ROWS - down)[:, None]
                + grid[np.minimum(band + 1, BANDS - 1)] * down[:, None])

    position = 2 * np.arange(WIDTH) - 7
    ladder = np.where(position < 0, 0, np.minimum(position >> 4, LADDERS - 1))
    across = np.where((position < 0) | ((position >> 4) >= LADDERS - 1), 0, position & 15)
    total = (vertical[:, ladder] * (16 - across)
             + vertical[:, np.minimum(ladder + 1, LADDERS - 1)] * across)
    return total // 2560


def compensate(image, index, gains, active):
    image = np.asarray(image, np.int64)
    output = np.empty(image.shape, np.uint16)
    for color in range(3):
        gain = np.asarray(gains[color], np.int64)[index] if active else 2048
        output[:, :, color] = np.minimum((image[:, :, color] * gain + 1024) >> 11, 1023)
    return output


def pair_words(image):
    image = np.asarray(image, np.int64)
    word = (image[:, :, 0] << 20) | (image[:, :, 1] << 10) | image[:, :, 2]
    return word[:, 0::2], word[:, 1::2]


def checksum(image):
    # Products and sums wrap modulo 2^64, which keeps them exact modulo 2^32.
    low, high = pair_words(image)
    values = (low + 3 * high).ravel().astype(np.uint64)
    powers = np.ones(values.size, np.uint64)
    powers[:-1] = np.cumprod(np.full(values.size - 1, 31, np.uint64))[::-1]
    return int(np.sum(values * powers, dtype=np.uint64) & np.uint64(0xFFFFFFFF))


# ---------------------------------------------------------------------------
# Memory layout
# ---------------------------------------------------------------------------

def grid_from_memory(memory):
    grid = np.empty((BANDS, LADDERS), np.int64)
    for band in range(BANDS):
        base = (band // 4) * 80
        words = memory[band % 4, base:base + 80].astype(np.int64)
        grid[band] = ((words[:, None] >> (8 * np.arange(4))) & 0xFF).ravel()
    return grid


def grid_to_memory(memory, band, entries):
    base = (band // 4) * 80
    packed = np.asarray(entries, np.int64).reshape(80, 4)
    memory[band % 4, base:base + 80] = (packed << (8 * np.arange(4))).sum(axis=1)


# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

class Block:
    def __init__(self, points=17):
        if points not in SEGMENT_SHIFT:
            raise ValueError(f'PRED_POINTS must be 9, 17 or 33, not {points}')
        self.points = points

        # SRAM content is not reset. Words never written read 0 here.
        self.grid_memory = np.zeros((4, 512), np.uint32)
        self.acc_low = np.zeros((2, 512), np.uint32)
        self.acc_high = np.zeros((2, 512), np.uint32)
        self.reset()

    def reset(self):
        self.registers = {name: 0 for name in REGISTER_MASKS}
        self.pred = np.zeros((3, self.points), np.int64)
        self.gain = np.full((3, 64), 2048, np.int64)
        self.prev_valid = 0
        self.grid_valid = 0
        self.bank = 0
        self.last_good = False

    def write(self, pred=None, gain=None, **scalars):
        for name, value in scalars.items():
            self.registers[name] = int(value) & REGISTER_MASKS[name]
        if pred is not None:
            self.pred = np.asarray(pred, np.int64).reshape(3, self.points) & 0x1FF
        if gain is not None:
            self.gain = np.asarray(gain, np.int64).reshape(3, 64) & 0xFFF

    def read_window(self, address):
        if 0x1000 <= address < 0x1800:
            return int(self.grid_memory[(address - 0x1000) >> 9, address & 511])
        windows = {0x2000: self.acc_low[0], 0x2200: self.acc_high[0],
                   0x2400: self.acc_low[1], 0x2600: self.acc_high[1]}
        words = windows.get(address & ~511)
        return 0 if words is None else int(words[address & 511])

    def frame(self, image, broken=False):
        image = np.asarray(image, np.int64)
        rows = image.shape[0]
        if image.shape[1:] != (WIDTH, 3) or not 0 < rows <= HEIGHT:
            raise ValueError(f'frame must be up to {HEIGHT} x {WIDTH} x 3, not {image.shape}')
        if image.min() < 0 or image.max() > 1023:
            raise ValueError('subpixel codes must be 10 bits')

        # frame boundary
        if self.last_good:
            self.prev_valid, self.grid_valid, self.bank = 1, 1, self.bank ^ 1
        else:
            self.prev_valid, self.grid_valid, self.bank = 0, 0, 0
        settings = dict(self.registers)
        current, previous = self.bank, self.bank ^ 1

        # compensation from the previous grid
        old_grid = grid_from_memory(self.grid_memory)
        index = interpolation_index(old_grid, rows)
        active = settings['enable'] and self.grid_valid
        output = compensate(image, index, self.gain, active)

        # accumulation
        luts = [predictor_lut(self.pred[color], self.points) for color in range(3)]
        total, double = accumulate(row_sums(image, luts))
        if self.prev_valid:
            last_total = self.acc_high[previous, :LADDERS].astype(np.int64) & 0xFFFFFF
            last_moment = self.acc_low[previous, :LADDERS].astype(np.int64)
        else:
            last_total = last_moment = np.zeros(LADDERS, np.int64)

        # node drops
        drops = np.zeros((BANDS, LADDERS), np.int64)
        parked = [band for band in range(BANDS) if BAND_ROWS * band + 20 < rows]
        for band in parked:
            row = BAND_ROWS * band + 20
            bracket = node_bracket(row, double[row - 1], last_total, last_moment, settings['feed'])
            drops[band] = node_drop(bracket, settings['scale'])

        # bank contents
        parked_byte = self.acc_high[current, :LADDERS] >> 24
        if parked:
            parked_byte = drops[parked[-1]]
        self.acc_high[current, :LADDERS] = (parked_byte.astype(np.int64) << 24) | total[-1]
        self.acc_low[current, :LADDERS] = double[-1]

        # relaxation, band 23 in the vertical blanking pass
        # Fewer than 960 lines is taken as an early VS, so band 23 is left as
        # it was. A broken frame of 960 lines runs the whole pass here, although
        # an early boundary can cut it short in the block.
        relaxed = [band for band in range(BANDS - 1) if BAND_ROWS * band + 60 < rows]
        if rows == HEIGHT:
            relaxed.append(BANDS - 1)
        if relaxed:
            start = old_grid[relaxed] if self.grid_valid else drops[relaxed]
            new = relax(drops[relaxed], start, settings['coupling'])
            for band, entries in zip(relaxed, new):
                grid_to_memory(self.grid_memory, band, entries)

        self.last_good = rows == HEIGHT and not broken
        return {
            'output':      output,
            'checksum':    checksum(output),
            'index':       index.astype(np.uint8),
            'drops':       drops,
            'grid':        grid_from_memory(self.grid_memory),
            'grid_memory': self.grid_memory.copy(),
            'acc_low':     self.acc_low.copy(),
            'acc_high':    self.acc_high.copy(),
            'prev_valid':  self.prev_valid,
            'grid_valid':  self.grid_valid,
            'bank':        self.bank,
            'settings':    settings,
        }


def run_frames(frames, points=17):
    """Run a sequence of frames, each a dict with an 'image' and optionally
    'settings' (written before its boundary), 'reset' and 'broken'."""
    block = Block(points)
    results = []
    for frame in frames:
        if frame.get('reset'):
            block.reset()
        block.write(**frame.get('settings', {}))
        results.append(block.frame(frame['image'], frame.get('broken', False)))
    return results


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def write_memh(directory, frame, result):
    macros = {'u_acc_a_lo': result['acc_low'][0], 'u_acc_a_hi': result['acc_high'][0],
              'u_acc_b_lo': result['acc_low'][1], 'u_acc_b_hi': result['acc_high'][1]}
    macros.update({f'u_grid_{m}': result['grid_memory'][m] for m in range(4)})
    for name, words in macros.items():
        with open(os.path.join(directory, f'f{frame}_{name}.memh'), 'w') as handle:
            handle.writelines(f'{int(word):08x}\n' for word in words)


def main():
    parser = argparse.ArgumentParser(description='Run frames through the Yucamane-IRC model.')
    parser.add_argument('frames', help='.npz with frames (F x rows x 2560 x 3), optional pred and gain')
    parser.add_argument('--points', type=int, default=17, choices=sorted(SEGMENT_SHIFT))
    parser.add_argument('--scale', type=int, default=0)
    parser.add_argument('--feed', type=int, default=0)
    parser.add_argument('--coupling', type=int, default=0)
    parser.add_argument('--enable', type=int, default=1)
    parser.add_argument('--output', help='.npz for outputs, grids and bank contents')
    parser.add_argument('--memh', help='directory for per-frame macro images')
    args = parser.parse_args()

    data = np.load(args.frames)
    settings = dict(scale=args.scale, feed=args.feed, coupling=args.coupling, enable=args.enable)
    for name in ('pred', 'gain'):
        if name in data:
            settings[name] = data[name]
    frames = [{'image': image} for image in data['frames']]
    frames[0]['settings'] = settings
    results = run_frames(frames, args.points)

    for number, result in enumerate(results):
        print(f"FIGURE checksum_f{number} {result['checksum']}")
        if args.memh:
            os.makedirs(args.memh, exist_ok=True)
            write_memh(args.memh, number, result)
    if args.output:
        np.savez_compressed(args.output, **{
            name: np.stack([result[name] for result in results])
            for name in ('output', 'grid', 'grid_memory', 'acc_low', 'acc_high')})


if __name__ == '__main__':
    main()
