#!/usr/bin/env python3
import argparse
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL {path}:{number}: expected 6 fields, found {len(fields)}")
            delay, pin, direction, slack, start, end = fields
            rows[(delay, pin)] = (direction, float(slack), start, end)
    if not rows:
        sys.exit(f"FAIL {path}: no pins")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--delay", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    view = read(arguments.view)
    flat = read(arguments.flat)
    keys = sorted(key for key in view if key[0] == arguments.delay)
    missing = [key[1] for key in keys if key not in flat]
    if missing:
        sys.exit(f"FAIL: {len(missing)} pins timed with the views have no flat path, first {missing[0]}")

    rows = sorted(keys, key=lambda key: flat[key][1])[: arguments.count]
    print(f"{'Pin':34} {'Dir':6} {'Top (ns)':>9} {'Flat (ns)':>9} {'Diff':>7}  Flat startpoint")
    for key in rows:
        direction, top_slack, _, _ = view[key]
        _, flat_slack, start, _ = flat[key]
        print(f"{key[1]:34} {direction:6} {top_slack:9.3f} {flat_slack:9.3f} {flat_slack - top_slack:7.3f}  {start}")
    worst_view = min(view[key][1] for key in keys)
    worst_flat = min(flat[key][1] for key in keys)
    print(f"worst {arguments.delay}: top {worst_view:.3f} ns, flat {worst_flat:.3f} ns over {len(keys)} pins")


if __name__ == "__main__":
    main()
