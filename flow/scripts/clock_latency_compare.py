"""Compare two clock latency dumps of flow/scripts/clock_latency_probe.tcl.

Usage: clock_latency_compare.py BEFORE AFTER

Prints, at SS and FF, the spread of each dump and of the per-pin change
(AFTER less BEFORE), and the clock-net drivers whose pins moved most on
average. Exits 1 on an unparsed line, a pin in one dump only, or an empty
dump.
"""
import statistics
import sys
from collections import defaultdict


def read_dump(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"FAIL clock-latency-compare: {path}:{number}: unparsed line")
            try:
                pins[fields[0]] = (fields[1], float(fields[4]), float(fields[5]))
            except ValueError:
                sys.exit(f"FAIL clock-latency-compare: {path}:{number}: unparsed line")
    if not pins:
        sys.exit(f"FAIL clock-latency-compare: {path} holds no pins")
    return pins


def spread(values):
    ordered = sorted(values)
    count = len(ordered)
    return (f"min {ordered[0]:7.1f}  1% {ordered[count // 100]:7.1f}  "
            f"mean {statistics.mean(ordered):7.1f}  99% {ordered[-1 - count // 100]:7.1f}  "
            f"max {ordered[-1]:7.1f}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read_dump(sys.argv[1]), read_dump(sys.argv[2])
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        sys.exit(f"FAIL clock-latency-compare: {len(only)} pins in one dump only, "
                 f"for example {only[0]}")
    for column, corner in ((1, "ss"), (2, "ff")):
        print(f"{corner} before  {spread([v[column] for v in before.values()])}")
        print(f"{corner} after   {spread([v[column] for v in after.values()])}")
        print(f"{corner} change  {spread([after[p][column] - before[p][column] for p in before])}")
    groups = defaultdict(list)
    for pin, (driver, _ss, ff) in after.items():
        groups[driver].append(ff - before[pin][2])
    ranked = sorted(groups.items(), key=lambda item: -abs(statistics.mean(item[1])))
    print("clock-net drivers (after) by mean FF change: driver, pins, mean, min, max (ps)")
    for driver, changes in ranked[:20]:
        print(f"  {driver:48s} {len(changes):4d} {statistics.mean(changes):7.1f} "
              f"{min(changes):7.1f} {max(changes):7.1f}")


if __name__ == "__main__":
    main()
