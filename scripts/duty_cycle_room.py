#!/usr/bin/env python3
"""Duty cycle of core_clk that the falling-edge lane stage allows, from a
whole sign-off run's timing tables.

Reads OUT/timing/MODE/CORNER/sta.tsv and takes the worst setup and hold
slack, over every corner, of the half-cycle paths of the lane inputs:

  rise to fall  u_adc_input.sampled (Q) to u_adc_input.raw_lanes (D)
  fall to rise  u_adc_input.raw_lanes (Q) to a partition's raw_lane input
  scan hop      u_adc_input.raw_lanes (Q) to an input register's SCD pin

At 50% duty the falling edge lies half a period H after the rising one. A
high time of H + dt moves it by dt, so a rise-to-fall path loses dt of hold
and gains dt of setup, and a fall-to-rise path the reverse. Each slack thus
bounds the high time on one side:

  rise to fall  setup S: high time at least H - S;  hold h: at most H + h
  fall to rise  setup S: high time at most H + S;   hold h: at least H - h

The bounds are given as a share of the period, a lower bound rounded up and
an upper bound rounded down to 0.1%.

Usage: duty_cycle_room.py OUT [--mode func] [--period 7.5]
Exits 1 when a table is missing or holds no slack line of a group.
"""
import argparse
import glob
import math
import os
import re
import sys

GROUPS = {
    "rise to fall": (r"^u_adc_input\.sampled\[\d+\]\S*/Q$", r"^u_adc_input\.raw_lanes\[\d+\]\S*/D$"),
    "fall to rise": (r"^u_adc_input\.raw_lanes\[\d+\]\S*/Q$", r"^u_pair\d/raw_lane\d\[\d+\]$"),
    "scan hop": (r"^u_adc_input\.raw_lanes\[\d+\]\S*/Q$", r"^u_adc_input\.sampled\[\d+\]\S*/SCD$"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--period", type=float, default=7.5)
    args = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(args.out, "timing", args.mode, "*", "sta.tsv")))
    if not tables:
        print(f"FAIL no timing tables under {args.out}/timing/{args.mode}")
        return 1

    # worst[(group, check)] = (slack, corner, start, end)
    worst = {}
    for table in tables:
        corner = os.path.basename(os.path.dirname(table))
        with open(table) as handle:
            for line in handle:
                row = line.rstrip("\n").split("\t")
                if row[0] != "slack" or row[2] not in ("setup", "hold"):
                    continue
                if len(row) < 7:
                    print(f"FAIL {table}: cannot read {line.strip()}")
                    return 1
                slack, end, start = float(row[4]), row[5], row[6]
                for group, (start_pattern, end_pattern) in GROUPS.items():
                    if re.match(start_pattern, start) and re.match(end_pattern, end):
                        key = (group, row[2])
                        if key not in worst or slack < worst[key][0]:
                            worst[key] = (slack, corner, start, end)

    half = args.period / 2
    missing = [f"{group} {check}" for group in GROUPS for check in ("setup", "hold")
               if (group, check) not in worst]
    if missing:
        print(f"FAIL no slack line of: {', '.join(missing)}")
        return 1

    print(f"{'path':<14} {'check':<6} {'slack ns':>9} {'corner':<16} {'bound':<16} worst path")
    lows, highs = [], []
    for group in GROUPS:
        for check in ("setup", "hold"):
            slack, corner, start, end = worst[(group, check)]
            low = (group == "rise to fall") == (check == "setup")
            if low:
                share = max(0.0, math.ceil((half - slack) / args.period * 1000 - 1e-9) / 10)
                bound = f"at least {share:.1f}%" if share > 0 else "no bound"
                lows.append((share, group))
            else:
                share = math.floor((half + slack) / args.period * 1000 + 1e-9) / 10
                bound = f"at most {share:.1f}%"
                highs.append((share, group))
            print(f"{group:<14} {check:<6} {slack:9.3f} {corner:<16} {bound:<16} {start} to {end}")
    data_lows = [share for share, group in lows if group != "scan hop"]
    data_highs = [share for share, group in highs if group != "scan hop"]
    print(f"data paths: duty cycle {max(data_lows):.1f}% to {min(data_highs):.1f}%")
    print(f"with the scan hop: duty cycle {max(share for share, _ in lows):.1f}% to "
          f"{min(share for share, _ in highs):.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
