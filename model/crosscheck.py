# ===========================================================================
# crosscheck.py : model checksums for the testbench workload run
# ===========================================================================

import argparse

import numpy as np

from irc_model import HEIGHT, WIDTH, run_frames

FRAMES = 3


def predictor_tables(points):
    return [[(40 + (13 * i * 16) // (points - 1) + 29 * color + ((i * i * 7) % 23)) % 512
             for i in range(points)] for color in range(3)]


def gain_tables():
    return [[2048 + 16 * i + 8 * color for i in range(64)] for color in range(3)]


def workload_image(frame):
    y = np.arange(HEIGHT)[:, None, None]
    x = np.arange(WIDTH)[None, :, None]
    color = np.arange(3)[None, None, :]
    return ((x >> 4) * 29 + (y >> 3) * 47 + frame * 101 + color * 331 + ((x * y) & 63)) & 1023


def main():
    parser = argparse.ArgumentParser(description='Print the workload checksums of the model.')
    parser.add_argument('--points', type=int, default=17, choices=(9, 17, 33))
    parser.add_argument('--scale', type=int, default=300)
    args = parser.parse_args()

    settings = dict(scale=args.scale, feed=128, coupling=64, enable=1,
                    pred=predictor_tables(args.points), gain=gain_tables())
    frames = [{'image': workload_image(frame)} for frame in range(FRAMES)]
    frames[0]['settings'] = settings
    results = run_frames(frames, args.points)

    for number, result in enumerate(results):
        print(f"FIGURE checksum_f{number} {result['checksum']}")

    # grid coverage
    for number, result in enumerate(results):
        grid = result['grid']
        print(f'grid_f{number} min {grid.min()} max {grid.max()} mean {grid.mean():.1f}')
    histogram = np.bincount(results[2]['index'].ravel(), minlength=64)
    used = ' '.join(f'{idx}:{count}' for idx, count in enumerate(histogram) if count)
    print(f'idx_f2 {np.count_nonzero(histogram)} of 64 used  {used}')

    # Suggest a scale that puts the largest node near 200 when the grid that
    # compensates frame 2 is empty, clipped or reaches under half the gains.
    grid = results[1]['grid']
    peak = max(int(grid.max()), 1)
    if grid.max() == 0 or grid.max() == 255 or histogram.nonzero()[0].max() < 32:
        print(f'note: grid_f1 peaks at {grid.max()} with SCALE {args.scale},'
              f' try SCALE {args.scale * 200 // peak}')

if __name__ == '__main__':
    main()
