#!/usr/bin/env python3
"""Summary of a clock-leaf table written by flow/scripts/clock_leaves.tcl.

For one clock: the register-weighted mean arrival, then each group (the
clock gate above the leaves, or the clock port for the free tree) with its
leaves, registers, mean, earliest and latest arrival, and a histogram of
the leaves' means around the overall mean in 10 ps bins. Clock pins of
hardened blocks are counted as registers, one each.
"""
import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="TSV from flow/scripts/clock_leaves.tcl")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    with open(args.table) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["clock"] == args.clock]
    if not rows:
        sys.exit(f"{args.table}: no leaf of clock {args.clock}")
    total = sum(int(row["registers"]) for row in rows)
    mean = sum(float(row["mean_ps"]) * int(row["registers"]) for row in rows) / total
    print(f"{args.clock}: {len(rows)} leaves, {total} registers, mean {mean:.1f} ps")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    for name, leaves in sorted(groups.items(), key=lambda item: -len(item[1])):
        count = sum(int(row["registers"]) for row in leaves)
        group_mean = sum(float(row["mean_ps"]) * int(row["registers"]) for row in leaves) / count
        print(f"{name:50s} leaves {len(leaves):3d} registers {count:4d} mean {group_mean:6.1f} "
              f"min {min(float(row['min_ps']) for row in leaves):6.1f} "
              f"max {max(float(row['max_ps']) for row in leaves):6.1f}")
    histogram = collections.Counter()
    for row in rows:
        histogram[int((float(row["mean_ps"]) - mean) // 10) * 10] += int(row["registers"])
    for low in sorted(histogram):
        print(f"{low:+5d} to {low + 10:+5d} ps: {histogram[low]} registers")


if __name__ == "__main__":
    main()
