#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import sys

SETUP = ("setup", "output_setup", "recovery")
HOLD = ("hold", "output_hold", "removal")


def unit(name):
    if "/" not in name:
        return "port"
    head = name.split("/")[0]
    return head.split(".")[0] if "." in head else "level's own registers"


def path_class(check, start, end):
    if check in ("recovery", "removal"):
        return "reset"
    source = "input" if "/" not in start else "register"
    target = "output" if "/" not in end else "register"
    return f"{source} to {target}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path)
    arguments = parser.parse_args()
    report = json.loads((arguments.run / "report.json").read_text())
    items = report["checks"]["slack"]["items"]
    worst = {}
    for item in items:
        check, mode, corner = item["name"].split("/")
        match = re.match(r"(-?[0-9.eE+-]+) ns", item["text"])
        if not match:
            sys.exit(f"unparsed slack item: {item['name']}: {item['text']}")
        side = "setup" if check in SETUP else "hold" if check in HOLD else None
        if side is None:
            if item["status"] != "pass":
                print(f"{item['status']} {item['name']}: {item['text']}")
            continue
        key = (mode, corner, side)
        worst[key] = min(worst.get(key, float("inf")), float(match.group(1)))
    print(f"{'mode':6} {'corner':16} {'setup ns':>9} {'hold ns':>9}")
    for mode, corner in sorted({(m, c) for m, c, _ in worst}):
        print(f"{mode:6} {corner:16} {worst.get((mode, corner, 'setup'), float('nan')):9.3f} "
              f"{worst.get((mode, corner, 'hold'), float('nan')):9.3f}")

    timing = arguments.run / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"no sta.tsv under {timing}")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"unparsed line in {table}: {line[:120]}")
            _, delay, check, _, slack, end, start = fields
            slack = float(slack)
            if slack >= 0:
                continue
            key = ("setup" if delay == "max" else "hold", unit(end), path_class(check, start, end))
            group = groups[key]
            group[0] += 1
            group[1] = min(group[1], slack)
            group[2] += slack
        for (side, name, kind), (count, least, total) in sorted(groups.items()):
            print(f"{mode}/{corner} {side:5} {name:22} {kind:22} {count:4} endpoints, worst {least:7.3f}, total {total:7.3f} ns")


if __name__ == "__main__":
    main()
