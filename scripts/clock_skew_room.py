#!/usr/bin/env python3
"""Room for clock skew at a clock pin, from a sign-off run's timing tables.

Reads OUT/timing/MODE/CORNER/sta.tsv of a whole sign-off run and groups the
port paths of one clock by port name. For each group it gives the worst
setup and hold slack of the paths from its input ports and to its output
ports, over every corner of the mode.

If the chip's clock reaches our clock pin later than its own registers on
these interfaces by s, an input path loses s of hold and gains s of setup,
and an output path loses s of setup and gains s of hold. The late skew that
the block allows is therefore the least of input hold and output setup, and
the early skew the least of input setup and output hold.

Usage: clock_skew_room.py OUT [--mode func] [--clock core_clk]
Exits 1 when a table is missing or holds no slack line of a port.
"""
import argparse
import collections
import glob
import os
import re
import sys


def group_of(port):
    """Port name without its bit index and lane number."""
    name = re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"\d+$", "", name) if name.startswith(("adc_lane", "cor_lane")) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(args.out, "timing", args.mode, "*", "sta.tsv")))
    if not tables:
        print(f"FAIL no timing tables under {args.out}/timing/{args.mode}")
        return 1

    # worst[(group, direction, check)] = (slack, corner)
    worst = {}
    for table in tables:
        corner = os.path.basename(os.path.dirname(table))
        ports = {}
        clock_of = {}
        with open(table) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
        for row in rows:
            if row[0] == "port":
                ports[row[1]] = row[2]
            elif row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay"):
                clock = row[row.index("-clock") + 1].split(":", 1)[1] if "-clock" in row else None
                for item in row[-1].split():
                    if item.startswith("ports:"):
                        clock_of[item[6:]] = clock
        seen = 0
        for row in rows:
            if row[0] != "slack" or row[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            check, slack, end, start = row[2].split()[-1], float(row[4]), row[5], row[6]
            if start in ports and ports[start] == "input" and clock_of.get(start) == args.clock:
                key = (group_of(start), "in", check)
            elif end in ports and ports[end] == "output" and clock_of.get(end) == args.clock:
                key = (group_of(end), "out", check)
            else:
                continue
            seen += 1
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, corner)
        if not seen:
            print(f"FAIL {table}: no setup or hold slack line of a {args.clock} port")
            return 1

    groups = sorted({(g, d) for g, d, _ in worst})
    print(f"{'ports':<16} {'dir':<4} {'setup ns':>9} {'at':<16} {'hold ns':>9} {'at':<16}")
    late, early = [], []
    for group, direction in groups:
        setup = worst.get((group, direction, "setup"))
        hold = worst.get((group, direction, "hold"))
        cells = []
        for item in (setup, hold):
            cells += [f"{item[0]:9.3f}", f"{item[1]:<16}"] if item else [f"{'-':>9}", f"{'':<16}"]
        print(f"{group:<16} {direction:<4} {' '.join(cells)}")
        if direction == "in":
            if hold:
                late.append((hold[0], f"{group} input hold, {hold[1]}"))
            if setup:
                early.append((setup[0], f"{group} input setup, {setup[1]}"))
        else:
            if setup:
                late.append((setup[0], f"{group} output setup, {setup[1]}"))
            if hold:
                early.append((hold[0], f"{group} output hold, {hold[1]}"))
    print(f"late skew at the pin: at most {min(late)[0]:.3f} ns ({min(late)[1]})")
    print(f"early skew at the pin: at most {min(early)[0]:.3f} ns ({min(early)[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
