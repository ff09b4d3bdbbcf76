#!/usr/bin/env python3
# =============================================================================
# gatesim_times.py : run times of the gate-level bench runs of a sign-off run
# =============================================================================
#
# Reads the simulator's closing lines ("$finish at T; walltime W s") of every
# run log in the sign-off command's gatesim folder, for the synthesized and
# the final netlist, and prints for each bench run its simulated time, the
# mean and the largest wall time over its starts on each netlist, the speed
# in simulated us per second, and the final-to-synthesized ratio of the mean
# wall times. With --slow-speed it also gives the simulated time times that
# ratio, and the minutes that the slowest start on the final netlist would
# take on a host whose synthesized netlist ran at that speed.
#
# A log without the closing line, a run found on one netlist only, or a
# folder with no run at all stops the script with exit 1.

import argparse
import collections
import pathlib
import re
import sys

FINISH = re.compile(r"\$finish at ([0-9.]+)(ms|us|ns|s); walltime ([0-9.]+) s")
SCALE = {"s": 1e6, "ms": 1e3, "us": 1.0, "ns": 1e-3}
NAME = re.compile(r"^run\.test=([a-z_]+)[^.]*\.(seed\d+|ones)\.log$")


def read(folder):
    runs = collections.defaultdict(list)
    for log in sorted(folder.glob("run.*.log")):
        match = NAME.match(log.name)
        if not match:
            sys.exit(f"gatesim_times: unparsed log name {log}")
        found = FINISH.search(log.read_text(errors="replace"))
        if not found:
            sys.exit(f"gatesim_times: no closing line in {log}")
        simulated_us = float(found.group(1)) * SCALE[found.group(2)]
        runs[match.group(1)].append((simulated_us, float(found.group(3))))
    if not runs:
        sys.exit(f"gatesim_times: no run log in {folder}")
    return runs


def main():
    parser = argparse.ArgumentParser(description="Gate-level run times of a sign-off run.")
    parser.add_argument("gatesim", type=pathlib.Path, help="the run's gatesim folder")
    parser.add_argument("--slow-speed", type=float, default=0.0,
                        help="simulated us per second of the synthesized netlist on a slower host")
    args = parser.parse_args()

    synth = read(args.gatesim / "synth")
    final = read(args.gatesim / "final")
    if set(synth) != set(final):
        sys.exit(f"gatesim_times: runs differ between the netlists: {sorted(set(synth) ^ set(final))}")

    header = f"{'Run':<12} {'ms':>6} {'synth s':>8} {'max':>7} {'us/s':>6} {'final s':>8} {'max':>7} {'us/s':>6} {'ratio':>6}"
    if args.slow_speed:
        header += f" {'ms x ratio':>10} {'min there':>9}"
    print(header)
    for name in sorted(synth, key=lambda n: -synth[n][0][0]):
        simulated_ms = synth[name][0][0] / 1000.0
        s_mean = sum(w for _, w in synth[name]) / len(synth[name])
        f_mean = sum(w for _, w in final[name]) / len(final[name])
        s_max = max(w for _, w in synth[name])
        f_max = max(w for _, w in final[name])
        ratio = f_mean / s_mean
        line = (f"{name:<12} {simulated_ms:>6.1f} {s_mean:>8.1f} {s_max:>7.1f} {simulated_ms * 1000 / s_mean:>6.0f}"
                f" {f_mean:>8.1f} {f_max:>7.1f} {simulated_ms * 1000 / f_mean:>6.0f} {ratio:>6.2f}")
        if args.slow_speed:
            there = simulated_ms * 1000.0 / args.slow_speed * ratio / 60.0
            line += f" {simulated_ms * ratio:>10.1f} {there:>9.1f}"
        print(line)


if __name__ == "__main__":
    main()
