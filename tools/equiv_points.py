#!/usr/bin/env python3
"""Differences of an equivalence run"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: equiv_points.py LOG PREFIX")
        return 2
    log, prefix = sys.argv[1], sys.argv[2]
    try:
        with open(log) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"equiv points: FAIL, {error}")
        return 1

    # Registers that one design has and the other lacks
    unpaired = []
    differing = []
    verdict = None
    for line in lines:
        match = re.search(r"diagnosis: registers without partner \(none found\): (.*)$", line)
        if match:
            for item in match.group(1).split(", "):
                item = re.sub(r" and \d+ more$", "", item.strip())
                unpaired.append(item)
        match = re.search(r"diagnosis: points that differ, with registers paired by name or behaviour \((\d+)\): (.*)$",
                          line)
        if match:
            differing.append(match.group(1))
            differing.extend(re.sub(r" and \d+ more$", "", match.group(2)).split(", "))
        match = re.search(r"Verdict: (\S+)", line)
        if match:
            verdict = match.group(1)
    if verdict is None:
        print(f"equiv points: FAIL, no verdict in {log}")
        return 1
    print(f"equiv points: verdict {verdict}")
    if verdict == "EQUIVALENT":
        print("equiv points: FAIL, the designs were found equal")
        return 1
    names = [re.sub(r"^(golden|candidate) ", "", item) for item in unpaired]
    print(f"equiv points: registers without partner, as printed: {', '.join(unpaired) or 'none'}")
    if differing:
        print(f"equiv points: {differing[0]} points differ, first {', '.join(differing[1:])}")
    outside = [name for name in names if not name.startswith(prefix)]
    if not names and not differing:
        print("equiv points: FAIL, the run names no difference")
        return 1
    if outside:
        print(f"equiv points: FAIL, registers outside {prefix}: {', '.join(outside)}")
        return 1
    print(f"equiv points: every register without partner lies in {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
