#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py : hand-off constraints against the project's, as written
# =============================================================================

"""Compares the constraints that the timer wrote from the project's SDC and from each hand-off SDC"""

import argparse
import sys


# The constraints of a written SDC, from current_design on, without the
# header that may carry a date
def constraints(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("current_design"):
            return lines[index:]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compare", nargs=3, action="append", required=True,
                        metavar=("VIEW", "PROJECT", "HANDOFF"),
                        help="view name, SDC written from the project's SDC, SDC written from the hand-off's")
    parser.add_argument("--differences", help="file to list every differing line in")
    arguments = parser.parse_args()

    failed = 0
    listing = []
    for view, project_path, handoff_path in arguments.compare:
        try:
            project = constraints(project_path)
            handoff = constraints(handoff_path)
        except OSError as error:
            print(f"FAIL {view}: {error}")
            failed += 1
            continue
        if not any(line.startswith("create_clock") for line in project + handoff):
            print(f"FAIL {view}: no clock written in {project_path} or {handoff_path}")
            failed += 1
            continue
        only_project = sorted(set(project) - set(handoff))
        only_handoff = sorted(set(handoff) - set(project))
        if project == handoff:
            print(f"PASS {view}: {len(project)} lines the same")
            continue
        failed += 1
        print(f"FAIL {view}: {len(only_project)} lines only from the project's SDC, "
              f"{len(only_handoff)} only from the hand-off SDC")
        for line in only_project[:3]:
            print(f"  project:  {line}")
        for line in only_handoff[:3]:
            print(f"  hand-off: {line}")
        if not only_project and not only_handoff:
            print("  the same lines in another order")
        listing += [f"{view} project:  {line}" for line in only_project]
        listing += [f"{view} hand-off: {line}" for line in only_handoff]

    if arguments.differences:
        with open(arguments.differences, "w") as handle:
            handle.write("".join(line + "\n" for line in listing))
    if failed:
        sys.exit(f"check_handoff_sdc: {failed} of {len(arguments.compare)} views differ")
    print(f"check_handoff_sdc: all {len(arguments.compare)} views mean the same as the project's constraints")


if __name__ == "__main__":
    main()
