#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LIBRARY_NAME = "sg13g2_stdcell_{}.lib"
CELL_PREFIX = "sg13g2_"
TABLE_KINDS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_power", "fall_power", "rise_constraint", "fall_constraint"}
EDGE_TYPES = {"rising_edge", "falling_edge"}
CONSTRAINT_TYPES = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "recovery_rising": "recovery", "recovery_falling": "recovery",
    "removal_rising": "removal", "removal_falling": "removal",
}
METRICS = ["delay", "clock_to_q", "transition", "internal_power", "setup", "hold",
           "recovery", "removal", "leakage", "input_capacitance",
           "input_capacitance_max", "input_capacitance_min"]
PRINTED = ["delay", "clock_to_q", "transition", "internal_power", "setup", "hold",
           "leakage", "input_capacitance", "input_capacitance_max", "input_capacitance_min"]
PIN_METRICS = {"input_capacitance", "input_capacitance_max", "input_capacitance_min"}
# Constraints can sit near zero or change sign, so their worst arc is the one
# that moved most in nanoseconds rather than in percent.
ABSOLUTE_METRICS = {"setup", "hold", "recovery", "removal"}
FUNCTION_ATTRIBUTES = {"function", "next_state", "clear", "preset", "enable",
                       "data_in", "three_state", "clocked_on", "state_function"}


class Failure(Exception):
    pass


# LIBERTY READER

TOKEN = re.compile(r"""
    (?P<space>\s+|\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<bad>.)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: cannot read character {match.group()!r}")
        value = match.group()
        if kind == "string":
            value = value[1:-1]
        tokens.append((kind, value, match.start()))
    return tokens


def parse_liberty(path):
    text = Path(path).read_text()
    tokens = tokenize(text, path)

    def line_of(index):
        offset = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        return text.count("\n", 0, offset) + 1

    def fail(message, index):
        raise Failure(f"{path}:{line_of(index)}: {message}")

    def expect(index, value):
        if index >= len(tokens) or tokens[index][1] != value or tokens[index][0] != "punct":
            found = tokens[index][1] if index < len(tokens) else "end of file"
            fail(f"expected {value!r}, found {found!r}", index)
        return index + 1

    def read_arguments(index):
        index = expect(index, "(")
        arguments = []
        while True:
            if index >= len(tokens):
                fail("unterminated argument list", index)
            kind, value, _ = tokens[index]
            if kind == "punct" and value == ")":
                return arguments, index + 1
            if kind == "punct" and value == ",":
                index += 1
                continue
            if kind not in ("word", "string"):
                fail(f"unexpected {value!r} in argument list", index)
            arguments.append(value)
            index += 1

    def read_body(group, index):
        while True:
            if index >= len(tokens):
                if group.kind == "file":
                    return index
                fail(f"group {group.kind} ({group.name()}) opened on line {group.line} never closes", index)
            kind, value, _ = tokens[index]
            if kind == "punct" and value == "}":
                if group.kind == "file":
                    fail("unbalanced closing brace", index)
                return index + 1
            if kind != "word":
                fail(f"expected an attribute or group name, found {value!r}", index)
            name = value
            start = index
            index += 1
            if index >= len(tokens):
                fail(f"{name} ends the file", start)
            if tokens[index][1] == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][1] != ";":
                    if tokens[index][0] == "punct" and tokens[index][1] in "{}:":
                        fail(f"attribute {name} has no closing semicolon", start)
                    words.append(tokens[index][1])
                    index += 1
                index = expect(index, ";")
                if name in group.attributes:
                    fail(f"attribute {name} given twice in {group.kind} ({group.name()})", start)
                group.attributes[name] = " ".join(words)
            elif tokens[index][1] == "(":
                arguments, index = read_arguments(index)
                if index < len(tokens) and tokens[index][1] == "{":
                    child = Group(name, arguments, line_of(start))
                    group.groups.append(child)
                    index = read_body(child, index + 1)
                elif index < len(tokens) and tokens[index][1] == ";":
                    group.complex[name].append(arguments)
                    index += 1
                else:
                    fail(f"{name} (...) is followed by neither a group nor a semicolon", start)
            else:
                fail(f"{name} is followed by {tokens[index][1]!r}", start)

    top = Group("file", [], 1)
    read_body(top, 0)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise Failure(f"{path}: expected exactly one library group")
    return libraries[0]


# TABLES

def numbers(text, where):
    try:
        return [float(field) for field in text.replace(",", " ").split()]
    except ValueError:
        raise Failure(f"{where}: not a list of numbers: {text!r}")


class Library:
    def __init__(self, path):
        self.path = path
        self.root = parse_liberty(path)
        self.templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for group in self.root.children(kind):
                self.templates[group.name()] = group
        self.cells = {group.name(): group for group in self.root.children("cell")}

    def attribute(self, name):
        return self.root.attributes.get(name, "")

    def table(self, group, where):
        where = f"{self.path}:{group.line} {where} {group.kind}"
        template_name = group.name() or "scalar"
        variables = []
        if template_name != "scalar":
            if template_name not in self.templates:
                raise Failure(f"{where}: unknown template {template_name}")
            template = self.templates[template_name]
            variables = [template.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                         if key in template.attributes]
        indices = []
        for number in (1, 2, 3):
            key = f"index_{number}"
            if group.complex.get(key):
                indices.append(numbers(group.complex[key][0][0], where))
            elif template_name != "scalar":
                if template.complex.get(key):
                    indices.append(numbers(template.complex[key][0][0], where))
        if len(indices) == 3:
            raise Failure(f"{where}: three-dimensional tables are not read")
        if len(variables) != len(indices):
            raise Failure(f"{where}: template {template_name} names {len(variables)} variables "
                          f"for {len(indices)} indices")
        if not group.complex.get("values"):
            raise Failure(f"{where}: table has no values")
        rows = [numbers(row, where) for row in group.complex["values"][0]]
        if len(indices) == 2:
            shape_ok = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
        elif len(indices) == 1:
            shape_ok = len(rows) == 1 and len(rows[0]) == len(indices[0])
        else:
            shape_ok = len(rows) == 1 and len(rows[0]) == 1
        if not shape_ok:
            raise Failure(f"{where}: values do not match the table's indices")
        if len(indices) == 2:
            middle = rows[middle_index(indices[0])][middle_index(indices[1])]
        elif len(indices) == 1:
            middle = rows[0][middle_index(indices[0])]
        else:
            middle = rows[0][0]
        points = [value for row in rows for value in row]
        return {"where": where, "template": template_name, "variables": variables,
                "indices": indices, "middle": middle, "points": points}


def middle_index(index):
    return (len(index) - 1) // 2


def middle_point(table):
    return tuple(index[middle_index(index)] for index in table["indices"])


# ARCS

def pins(cell):
    found = []
    for group in cell.groups:
        if group.kind == "pin":
            found.extend((name, group) for name in group.args)
        elif group.kind == "bus" or group.kind == "bundle":
            raise Failure(f"cell {cell.name()}: {group.kind} groups are not read")
    return found


def arc_tables(library, cell):
    # Arcs are keyed by pin, related pin, type and when condition, not by
    # sdf_cond, whose spelling changed between revisions. A counter separates
    # arcs that share all four.
    found = []
    seen = Counter()
    for pin_name, pin in pins(cell):
        direction = pin.attributes.get("direction", "")
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "")
            timing_type = timing.attributes.get("timing_type", "combinational")
            when = timing.attributes.get("when", "")
            base = f"{related}->{pin_name} {timing_type}" + (f" when {when}" if when else "")
            seen[base] += 1
            arc = base + (f" #{seen[base]}" if seen[base] > 1 else "")
            for table_group in timing.groups:
                kind = table_group.kind
                if kind not in TABLE_KINDS:
                    continue
                table = library.table(table_group, f"cell {cell.name()} arc {arc}")
                if kind in ("cell_rise", "cell_fall") and direction in ("output", "inout"):
                    metric = "clock_to_q" if timing_type in EDGE_TYPES else "delay"
                elif kind in ("rise_transition", "fall_transition") and direction in ("output", "inout"):
                    metric = "transition"
                elif kind in ("rise_constraint", "fall_constraint") and timing_type in CONSTRAINT_TYPES:
                    metric = CONSTRAINT_TYPES[timing_type]
                else:
                    metric = "other_timing"
                found.append((metric, arc, kind, table))
        for power in pin.children("internal_power"):
            related = power.attributes.get("related_pin", "")
            when = power.attributes.get("when", "")
            base = f"{related}->{pin_name} power" + (f" when {when}" if when else "")
            seen[base] += 1
            arc = base + (f" #{seen[base]}" if seen[base] > 1 else "")
            for table_group in power.groups:
                if table_group.kind not in ("rise_power", "fall_power", "power"):
                    continue
                table = library.table(table_group, f"cell {cell.name()} arc {arc}")
                metric = "internal_power" if direction in ("output", "inout") else "other_power"
                found.append((metric, arc, table_group.kind, table))
    return found


def scalar(value, where):
    try:
        return float(value)
    except ValueError:
        raise Failure(f"{where}: not a number: {value!r}")


def percent(old, new):
    if old == 0:
        return 0.0 if new == 0 else None
    return (new / old - 1.0) * 100.0


def compare_cell(old_library, new_library, name, corner):
    old_cell = old_library.cells[name]
    new_cell = new_library.cells[name]
    old_arcs = {(arc, kind): (metric, table) for metric, arc, kind, table in arc_tables(old_library, old_cell)}
    new_arcs = {(arc, kind): (metric, table) for metric, arc, kind, table in arc_tables(new_library, new_cell)}
    if set(old_arcs) != set(new_arcs):
        only_old = sorted(set(old_arcs) - set(new_arcs))
        only_new = sorted(set(new_arcs) - set(old_arcs))
        raise Failure(f"{corner} {name}: arcs differ between revisions, "
                      f"only old {only_old[:3]}, only new {only_new[:3]}")

    rows = defaultdict(list)
    points = {}
    table_changes = []
    for key in sorted(old_arcs):
        metric, old_table = old_arcs[key]
        _, new_table = new_arcs[key]
        for part in ("template", "variables", "indices"):
            if old_table[part] != new_table[part]:
                raise Failure(f"{corner} {name} {key[0]} {key[1]}: table {part} differ between revisions, "
                              f"{old_table['where']} against {new_table['where']}")
        arc = f"{key[0]} {key[1]}"
        rows[metric].append((arc, old_table["middle"], new_table["middle"]))
        points.setdefault(metric, set()).add((old_table["template"], middle_point(old_table)))
        table_changes.append((f"{metric} {key[1]}", arc, old_table["points"], new_table["points"]))

    where = f"{corner} {name}"
    old_leakage = old_cell.attributes.get("cell_leakage_power")
    new_leakage = new_cell.attributes.get("cell_leakage_power")
    if (old_leakage is None) != (new_leakage is None):
        raise Failure(f"{where}: cell_leakage_power given in one revision only")
    if old_leakage is not None:
        rows["leakage"].append(("cell", scalar(old_leakage, where), scalar(new_leakage, where)))

    old_pins = dict(pins(old_cell))
    new_pins = dict(pins(new_cell))
    for pin_name, pin in old_pins.items():
        if pin.attributes.get("direction") != "input":
            continue
        if pin_name not in new_pins:
            raise Failure(f"{where}: input pin {pin_name} missing from the new revision")
        old_load = pin_load(pin, f"{where} pin {pin_name}")
        new_load = pin_load(new_pins[pin_name], f"{where} pin {pin_name}")
        rows["input_capacitance"].append((pin_name, old_load["nominal"], new_load["nominal"]))
        for edge in ("rise", "fall"):
            for bound in ("min", "max"):
                rows[f"input_capacitance_{bound}"].append(
                    (f"{pin_name} {edge}", old_load[edge, bound], new_load[edge, bound]))
    return rows, points, table_changes


def pin_load(pin, where):
    # The timer takes the upper end of rise_capacitance_range and
    # fall_capacitance_range as the pin's load for late (setup) paths and the
    # lower end for early (hold) paths, in place of rise_capacitance.
    if "capacitance" not in pin.attributes:
        raise Failure(f"{where}: input pin has no capacitance")
    load = {"nominal": scalar(pin.attributes["capacitance"], where)}
    for edge in ("rise", "fall"):
        value = scalar(pin.attributes.get(f"{edge}_capacitance", pin.attributes["capacitance"]), where)
        ranges = pin.complex.get(f"{edge}_capacitance_range")
        if ranges:
            if len(ranges) != 1 or len(ranges[0]) != 2:
                raise Failure(f"{where}: {edge}_capacitance_range does not hold two values")
            low, high = (scalar(value, where) for value in ranges[0])
        else:
            low = high = value
        load[edge, "min"] = low
        load[edge, "max"] = high
    return load


def summarize(metric, arcs):
    old_mean = sum(old for _, old, _ in arcs) / len(arcs)
    new_mean = sum(new for _, _, new in arcs) / len(arcs)

    def size(arc):
        _, old, new = arc
        if metric in ABSOLUTE_METRICS:
            return abs(new - old)
        change = percent(old, new)
        return abs(change) if change is not None else abs(new - old)

    worst = max(arcs, key=size)
    return {
        "arcs": len(arcs),
        "old": old_mean,
        "new": new_mean,
        "change": new_mean - old_mean,
        "change_percent": percent(old_mean, new_mean),
        "worst_arc": worst[0],
        "worst_old": worst[1],
        "worst_new": worst[2],
        "worst_change_percent": percent(worst[1], worst[2]),
    }


# NETLISTS

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>"[^"]*"|[0-9]+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9.]+|.)
""", re.S | re.X)


def read_netlist(path):
    modules = {}
    text = Path(path).read_text()
    module = None
    header = False
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        token = match.group()
        if module is None:
            if token == "module":
                module = "?"
                statement = []
            continue
        if module == "?":
            module = token
            if module in modules:
                raise Failure(f"{path}: module {module} defined twice")
            modules[module] = Counter()
            header = True
            continue
        if header:
            header = token != ";"
            continue
        if token == "endmodule":
            module = None
            continue
        if token == ";":
            if statement:
                master = statement[0]
                if (len(statement) > 2 and statement[1] not in ("=", "(", "[")
                        and master not in VERILOG_KEYWORDS):
                    modules[module][master] += 1
            statement = []
            continue
        statement.append(token)
    if module is not None:
        raise Failure(f"{path}: module {module} has no endmodule")
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
                    "genvar", "integer", "real", "always", "initial", "specify"}


def count_instances(paths):
    modules = {}
    owners = {}
    for path in paths:
        for name, masters in read_netlist(path).items():
            if name in modules:
                raise Failure(f"{path}: module {name} also defined in {owners[name]}")
            modules[name] = masters
            owners[name] = path

    # Each module's instance count on the die, from the modules that no other
    # module instantiates.
    parents = Counter()
    for masters in modules.values():
        for master, count in masters.items():
            if master in modules:
                parents[master] += count
    weights = {}

    def weight(name, trail=()):
        if name in trail:
            raise Failure(f"module {name} instantiates itself")
        if name not in weights:
            total = 0
            for parent, masters in modules.items():
                if masters.get(name):
                    total += masters[name] * weight(parent, trail + (name,))
            weights[name] = total if parents[name] else 1
        return weights[name]

    per_netlist = {}
    chip = Counter()
    others = Counter()
    for path in paths:
        label = "+".join(name for name in modules if owners[name] == path)
        counts = Counter()
        for name, masters in modules.items():
            if owners[name] != path:
                continue
            for master, count in masters.items():
                if master.startswith(CELL_PREFIX):
                    counts[master] += count
                    chip[master] += count * weight(name)
                elif master not in modules:
                    others[master] += count * weight(name)
        per_netlist[label] = counts
    return per_netlist, chip, others, weights


# HEADERS AND CELL LISTS

def flatten(group, prefix=""):
    # Non-table attributes of a group and its children, keyed by path.
    found = {}
    seen = Counter()
    for name, value in group.attributes.items():
        found[f"{prefix}{name}"] = value
    for name, entries in group.complex.items():
        for number, arguments in enumerate(entries):
            suffix = f"[{number}]" if len(entries) > 1 else ""
            found[f"{prefix}{name}{suffix}"] = ", ".join(arguments)
    for child in group.groups:
        if child.complex.get("values") or child.kind == "cell":
            continue
        label = f"{child.kind}({', '.join(child.args)})"
        if child.kind in ("timing", "internal_power", "leakage_power"):
            detail = child.attributes.get("related_pin", "") + "|" + child.attributes.get("when", "")
            label = f"{child.kind}({detail})"
        seen[label] += 1
        if seen[label] > 1:
            label += f"#{seen[label]}"
        found.update(flatten(child, f"{prefix}{label}/"))
    return found


def header_differences(old, new):
    old_items = flatten(old.root)
    new_items = flatten(new.root)
    differences = []
    for key in sorted(set(old_items) | set(new_items)):
        old_value = old_items.get(key, "(none)")
        new_value = new_items.get(key, "(none)")
        if old_value != new_value:
            differences.append((key, old_value, new_value))
    return differences


def cell_differences(old, new):
    report = []
    only_old = sorted(set(old.cells) - set(new.cells))
    only_new = sorted(set(new.cells) - set(old.cells))
    report.append(f"cells: {len(old.cells)} old, {len(new.cells)} new, "
                  f"removed {only_old or 'none'}, added {only_new or 'none'}")
    other = defaultdict(set)
    for name in sorted(set(old.cells) & set(new.cells)):
        old_cell = old.cells[name]
        new_cell = new.cells[name]
        old_pins = {pin: group.attributes.get("direction", "") for pin, group in pins(old_cell)}
        new_pins = {pin: group.attributes.get("direction", "") for pin, group in pins(new_cell)}
        if old_pins != new_pins:
            report.append(f"{name}: pins {old_pins} -> {new_pins}")
        old_items = flatten(old_cell)
        new_items = flatten(new_cell)
        for key in sorted(set(old_items) | set(new_items)):
            old_value = old_items.get(key, "(none)")
            new_value = new_items.get(key, "(none)")
            if old_value == new_value:
                continue
            attribute = key.rsplit("/", 1)[-1].split("[")[0]
            if attribute in ("area", "dont_use", "dont_touch") or attribute in FUNCTION_ATTRIBUTES:
                report.append(f"{name}: {key} {old_value!r} -> {new_value!r}")
            else:
                other[attribute].add(name)
    for attribute in sorted(other):
        cells = sorted(other[attribute])
        shown = ", ".join(cells[:4]) + (", ..." if len(cells) > 4 else "")
        report.append(f"attribute {attribute} differs in {len(cells)} cells ({shown})")
    return report


def dont_use(library):
    return sorted(name for name, cell in library.cells.items()
                  if cell.attributes.get("dont_use", "false") == "true")


# REPORT

def library_units(old, new):
    found = {}
    for library in (old, new):
        time = library.attribute("time_unit").lstrip("0123456789.")
        power = library.attribute("leakage_power_unit").lstrip("0123456789.")
        load = library.root.complex.get("capacitive_load_unit")
        voltage = library.attribute("voltage_unit")
        if not time or not power or not load or voltage != "1V":
            raise Failure(f"{library.path}: units not given as expected")
        scale, capacitance = load[0]
        if scale != "1":
            raise Failure(f"{library.path}: capacitive_load_unit is not a whole unit")
        capacitance = capacitance[0].lower() + "F"
        # Internal power tables hold energy, in the load unit times volts squared.
        energy = capacitance[0] + "J"
        units = {metric: time for metric in ("delay", "clock_to_q", "transition", "setup", "hold",
                                             "recovery", "removal")}
        units.update({"internal_power": energy, "leakage": power})
        units.update({metric: capacitance for metric in PIN_METRICS})
        found[library.path] = units
    if found[old.path] != found[new.path]:
        raise Failure("the two revisions use different units")
    return found[old.path]


def format_percent(value):
    return "n/a" if value is None else f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="folder of the old revision's Liberty")
    parser.add_argument("new", help="folder of the new revision's Liberty")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--output", required=True, help="CSV to write")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--rows", type=int, default=25, help="most used cell types printed")
    arguments = parser.parse_args()

    per_netlist, chip, others, weights = count_instances(arguments.netlists)
    used = sorted(chip, key=lambda name: (-chip[name], name))
    print(f"netlists: {', '.join(arguments.netlists)}")
    print("module weights: " + ", ".join(f"{name} x{weight}" for name, weight in sorted(weights.items())))
    print(f"cell types used: {len(used)}, instances on the die: {sum(chip.values())}")
    if others:
        print("other masters, not compared: " + ", ".join(f"{name} x{count}" for name, count in sorted(others.items())))

    csv_rows = []
    summaries = {}
    for corner in arguments.corners:
        libraries = []
        for folder in (arguments.old, arguments.new):
            path = Path(folder) / LIBRARY_NAME.format(corner)
            if not path.is_file():
                raise Failure(f"{path}: no such Liberty")
            libraries.append(Library(path))
        old, new = libraries
        print()
        print(f"CORNER {corner}")
        print(f"old {old.path}: revision {old.attribute('revision')}, {old.attribute('date')}")
        print(f"new {new.path}: revision {new.attribute('revision')}, {new.attribute('date')}")

        missing = [(name, side.path) for name in used for side in (old, new) if name not in side.cells]
        if missing:
            raise Failure("cells in the netlists but not in the Liberty: "
                          + ", ".join(f"{name} ({path})" for name, path in missing))

        print("header differences:")
        differences = header_differences(old, new)
        for key, old_value, new_value in differences:
            print(f"  {key}: {old_value!r} -> {new_value!r}")
        print("cell and pin differences:")
        for line in cell_differences(old, new):
            print(f"  {line}")
        for label, library in (("old", old), ("new", new)):
            print(f"  dont_use in {label}: {', '.join(dont_use(library)) or 'none'}")

        units = library_units(old, new)
        points = defaultdict(Counter)
        kind_changes = defaultdict(lambda: [0, 0, 0.0, ""])
        for name in used:
            rows, cell_points, table_changes = compare_cell(old, new, name, corner)
            for metric, found in cell_points.items():
                points[metric].update(found)
            for kind, arc, old_points, new_points in table_changes:
                record = kind_changes[kind]
                record[0] += 1
                if old_points != new_points:
                    record[1] += 1
                for old_value, new_value in zip(old_points, new_points):
                    change = percent(old_value, new_value)
                    if change is not None and abs(change) > abs(record[2]):
                        record[2] = change
                        record[3] = f"{name} {arc}"
            for metric in METRICS:
                if metric not in rows:
                    continue
                summary = summarize(metric, rows[metric])
                summaries[(corner, name, metric)] = summary
                row = {"cell": name, "corner": corner, "metric": metric, "unit": units[metric],
                       "middle_point": " ".join(sorted(
                           "/".join(f"{value:g}" for value in point) or "scalar"
                           for _, point in cell_points.get(metric, ())))}
                for label, counts in per_netlist.items():
                    row[f"instances_{label}"] = counts.get(name, 0)
                row["instances_die"] = chip[name]
                row.update({key: (f"{value:.6g}" if isinstance(value, float) else value)
                            for key, value in summary.items()})
                csv_rows.append(row)

        print("middle table points (template, index values, cell types):")
        for metric in METRICS:
            for (template, point), count in sorted(points.get(metric, {}).items()):
                print(f"  {metric}: {template} {point} in {count} types")
        print("tables of the used cells with any changed point, and the largest change of any point:")
        for kind in sorted(kind_changes):
            total, changed, largest, where = kind_changes[kind]
            print(f"  {kind}: {changed} of {total} changed, largest {largest:+.2f}% ({where or 'none'})")

        print(f"mean change over arcs at the middle point, percent, {arguments.rows} most used types:")
        print(f"  {'cell':18} {'die':>6} " + " ".join(f"{metric:>{len(metric)}}" for metric in PRINTED))
        for name in used[:arguments.rows]:
            values = []
            for metric in PRINTED:
                summary = summaries.get((corner, name, metric))
                values.append(format_percent(summary["change_percent"]) if summary else "")
            print(f"  {name:18} {chip[name]:6} "
                  + " ".join(f"{value:>{len(metric)}}" for metric, value in zip(PRINTED, values)))
        print("mean over the die's instances (input capacitance over its pins):")
        for metric in METRICS:
            weighted_old = weighted_new = total = 0.0
            for name in used:
                summary = summaries.get((corner, name, metric))
                if summary:
                    weight = chip[name] * (summary["arcs"] if metric in PIN_METRICS else 1)
                    weighted_old += weight * summary["old"]
                    weighted_new += weight * summary["new"]
                    total += weight
            if total:
                print(f"  {metric}: {weighted_old / total:.6g} -> {weighted_new / total:.6g} {units[metric]}, "
                      f"{format_percent(percent(weighted_old, weighted_new))}%")

    fields = ["cell", "corner", "metric", "unit", "middle_point"] + \
        [f"instances_{label}" for label in per_netlist] + \
        ["instances_die", "arcs", "old", "new", "change", "change_percent", "worst_arc",
         "worst_old", "worst_new", "worst_change_percent"]
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in csv_rows:
            writer.writerow({key: ("" if value is None else value) for key, value in row.items()})
    print()
    print(f"wrote {len(csv_rows)} rows to {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"FAIL: {failure}")
