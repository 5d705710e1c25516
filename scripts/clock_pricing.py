#!/usr/bin/env python3
"""Prices a level's clock tree, registers and hold cells from a sign-off run.

Reads the clock nets that scripts/clock_pricing.tcl listed at the typical
and the slow corner, the run's power table (power/instances.tsv) and its
DEF (layout/final.def), and writes reStructuredText tables.
"""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_groups  # noqa: E402

SINK_INPUTS = {"D", "SCD", "SCE", "RESET_B", "SET_B", "GATE"}


def read_tsv(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"nothing read from {path}")
    return rows


def read_def(path):
    """Components, the pins of each net, and clock-net wire by layer."""
    components = {}
    nets = {}
    clock_layers = Counter()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
                continue
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                continue
            head = text.split("+ ROUTED")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            nets[match.group(1).replace("\\", "")] = pins
            if "+ USE CLOCK" in text and "ROUTED" in text:
                for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", text):
                    coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                    last = None
                    for x, y in coordinates:
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            clock_layers[layer] += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
    if not components or not nets:
        sys.exit(f"no components or nets in {path}")
    return components, nets, clock_layers


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--nets", required=True, help="folder with nets.CORNER.tsv of scripts/clock_pricing.tcl")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run = Path(arguments.run)
    nets_folder = Path(arguments.nets)

    power = {row["instance"]: row for row in read_tsv(run / "power" / "instances.tsv")}
    typical = read_tsv(nets_folder / "nets.typ_1p20V_25C.tsv")
    slow = {row["net"]: row for row in read_tsv(nets_folder / "nets.slow_1p08V_125C.tsv")}
    components, nets, clock_layers = read_def(run / "layout" / "final.def")
    clock = power_groups.clock_drivers(run / "layout" / "final.def")
    total = sum(float(row["total_w"]) for row in power.values())

    # TREE BY DEPTH
    depth_rows = defaultdict(lambda: {"nets": 0, "types": Counter(), "leaves": 0, "sinks": 0, "pin": 0.0, "sink_pin": 0.0,
                                      "wire": 0.0, "internal": 0.0, "switching": 0.0, "slew_typ": 0.0, "slew_slow": 0.0})
    split = Counter()
    roles = defaultdict(lambda: Counter())
    role_power = Counter()
    for row in typical:
        depth = int(row["depth"])
        entry = depth_rows[depth]
        driver = row["driver"]
        cell = power[driver]["cell"] if driver in power else "port"
        leaf = int(row["sinks"]) > 0 and int(row["tree_cells"]) == 0
        entry["nets"] += 1
        entry["types"][cell.replace("sg13g2_", "")] += 1
        entry["leaves"] += leaf
        entry["sinks"] += int(row["sinks"])
        pin, sink_pin, wire = float(row["pin_ff"]), float(row["sink_pin_ff"]), float(row["wire_ff"])
        entry["pin"] += pin
        entry["sink_pin"] += sink_pin
        entry["wire"] += wire
        entry["slew_typ"] = max(entry["slew_typ"], float(row["worst_load_slew_ps"]))
        entry["slew_slow"] = max(entry["slew_slow"], float(slow[row["net"]]["worst_load_slew_ps"]))
        if driver not in power:
            continue
        internal = float(power[driver]["internal_w"])
        switching = float(power[driver]["switching_w"])
        entry["internal"] += internal
        entry["switching"] += switching
        capacitance = pin + wire
        split["internal"] += internal
        if capacitance > 0:
            split["wire"] += switching * wire / capacitance
            split["sink pins"] += switching * sink_pin / capacitance
            split["tree cell pins"] += switching * (pin - sink_pin) / capacitance
        role = "clock gate" if "lgcp" in cell else "leaf" if leaf else "branch"
        roles[role][cell.replace("sg13g2_", "")] += 1
        role_power[role] += internal + switching

    out = []
    out.append(f"Clock pricing of {arguments.label}: {total * 1e3:.3f} mW in all, sign-off run {run.name}.\n")
    rows = []
    for depth in sorted(depth_rows):
        entry = depth_rows[depth]
        types = ", ".join(f"{name} {count}" for name, count in sorted(entry["types"].items()))
        rows.append([depth, entry["nets"], types, entry["leaves"], entry["sinks"], f"{entry['pin']:.0f}",
                     f"{entry['sink_pin']:.0f}", f"{entry['wire']:.0f}", mw(entry["internal"]), mw(entry["switching"]),
                     f"{entry['slew_typ']:.1f}", f"{entry['slew_slow']:.1f}"])
    out.append(table("Clock nets by depth below the source (power at the typical corner, slew at the pins driven)",
                     ["depth", "nets", "drivers", "leaves", "sinks", "pin fF", "sink fF", "wire fF", "internal mW",
                      "switching mW", "slew typ ps", "slew slow ps"], rows))

    rows = [[name, mw(value)] for name, value in split.most_common()]
    rows.append(["clock tree in all", mw(sum(split.values()))])
    out.append(table("Clock tree power by kind", ["kind", "mW"], rows))

    rows = []
    for role in ("branch", "leaf", "clock gate"):
        types = ", ".join(f"{name} {count}" for name, count in sorted(roles[role].items()))
        rows.append([role, sum(roles[role].values()), types, mw(role_power[role])])
    out.append(table("Clock cells by role and type", ["role", "cells", "types", "mW"], rows))

    layers = sorted(clock_layers.items())
    rows = [[layer, f"{length / 1000:.0f}"] for layer, length in layers]
    rows.append(["all", f"{sum(clock_layers.values()) / 1000:.0f}"])
    out.append(table("Clock wire by layer (routed length)", ["layer", "um"], rows))

    # REGISTERS
    connected = defaultdict(set)
    for net, pins in nets.items():
        for inst, pin in pins:
            connected[inst].add(pin)
    registers = defaultdict(lambda: Counter())
    for name, row in power.items():
        if power_groups.group_of(name, row["cell"], clock) != "registers":
            continue
        entry = registers[row["cell"]]
        entry["count"] += 1
        entry["internal"] += float(row["internal_w"])
        entry["switching"] += float(row["switching_w"])
        entry["Q_N"] += "Q_N" in connected[name]
    rows = [[cell, entry["count"], mw(entry["internal"]), mw(entry["switching"]),
             mw(entry["internal"] + entry["switching"]), entry["Q_N"]] for cell, entry in sorted(registers.items())]
    out.append(table("Registers by cell", ["cell", "count", "internal mW", "switching mW", "mW", "Q_N used"], rows))

    # HOLD CELLS
    # A hold cell is a buffer that hold repair added (hold*, flathold*). Its
    # end is found by following its output through buffers to the first
    # other pin.
    drivers_of = {}
    loads_of = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in power_groups.OUTPUTS and inst != "PIN":
                drivers_of[inst] = net
        loads_of[net] = [(inst, pin) for inst, pin in pins if pin not in power_groups.OUTPUTS or inst == "PIN"]

    def ends(inst, seen):
        found = set()
        net = drivers_of.get(inst)
        if net is None or net in seen:
            return found
        seen.add(net)
        for load, pin in loads_of[net]:
            if load == "PIN":
                found.add("output port")
                continue
            cell = components.get(load, "")
            if re.match(r"sg13g2_buf_", cell):
                found |= ends(load, seen)
            elif cell == "lane_pair":
                found.add("partition pin")
            elif cell.startswith("RM_"):
                found.add("SRAM pin")
            elif re.match(r"sg13g2_s?df|sg13g2_dl", cell) and pin in SINK_INPUTS:
                found.add(f"register {pin}")
            else:
                found.add("logic")
        return found

    hold = defaultdict(lambda: Counter())
    for name, cell in components.items():
        if not re.match(r"(flat)?hold\d", name) or not cell.startswith("sg13g2_buf"):
            continue
        end = ", ".join(sorted(ends(name, set()))) or "none"
        entry = hold[end]
        entry["count"] += 1
        entry["power"] += float(power[name]["total_w"]) if name in power else 0.0
    rows = [[end, entry["count"], mw(entry["power"])] for end, entry in sorted(hold.items(), key=lambda item: -item[1]["count"])]
    rows.append(["all", sum(entry["count"] for entry in hold.values()), mw(sum(entry["power"] for entry in hold.values()))])
    out.append(table("Hold cells by the pins their paths end at", ["end", "cells", "mW"], rows))

    Path(arguments.out).write_text("\n".join(out))
    print("\n".join(out))


if __name__ == "__main__":
    main()
