#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = ("SS", "FF")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
KINDS = ("clock to output", "setup", "hold", "other", "transition")
KIND_OF_TYPE = {
    "rising_edge": "clock to output",
    "falling_edge": "clock to output",
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
}
TIME_SCALE_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_SCALE_FF = {"ff": 1.0, "pf": 1000.0}


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        values = [value for key, value, _ in self.attributes if key == name]
        return values[-1] if values else None


# LIBERTY READER
# Each line must hold one group opening or closing, or one simple or complex attribute, and any other line
# stops the comparison. A simple attribute without its semicolon is taken, because write_timing_model leaves
# it off the cell's area.
GROUP_OPEN = re.compile(r"(\w+)\s*\((.*)\)\s*\{$")
GROUP_CLOSE = re.compile(r"\}\s*;?$")
SIMPLE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^\s";]+)\s*;?$')
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;$")


def split_arguments(text):
    text = text.strip()
    if not text:
        return []
    if '"' in text:
        if re.fullmatch(r'\s*"[^"]*"(\s*,\s*"[^"]*")*\s*', text) is None:
            return None
        return re.findall(r'"([^"]*)"', text)
    return [part.strip() for part in text.split(",")]


def logical_lines(path):
    with open(path) as file:
        raw = file.read().split("\n")
    pending = ""
    start = 0
    in_comment = False
    for number, line in enumerate(raw, 1):
        if in_comment:
            if "*/" not in line:
                continue
            line = line.split("*/", 1)[1]
            in_comment = False
        line = re.sub(r"/\*.*?\*/", "", line)
        if "/*" in line:
            line, in_comment = line.split("/*", 1)[0], True
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        yield start, (pending + line).strip()
        pending = ""
    if in_comment or pending:
        raise ModelError(f"{path}:{start}: file ends inside a comment or a continued line")


def read_liberty(path):
    if not os.path.isfile(path):
        raise ModelError(f"{path} is missing")
    root = Group("file", [], 0)
    stack = [root]
    for number, text in logical_lines(path):
        if not text:
            continue
        if match := GROUP_OPEN.fullmatch(text):
            arguments = split_arguments(match.group(2))
            if arguments is None:
                raise ModelError(f"{path}:{number}: line not understood: {text}")
            group = Group(match.group(1), arguments, number)
            stack[-1].groups.append(group)
            stack.append(group)
        elif GROUP_CLOSE.fullmatch(text):
            if len(stack) == 1:
                raise ModelError(f"{path}:{number}: closing brace without a group")
            stack.pop()
        elif match := SIMPLE.fullmatch(text):
            stack[-1].attributes.append((match.group(1), match.group(2).strip('"'), number))
        elif match := COMPLEX.fullmatch(text):
            arguments = split_arguments(match.group(2))
            if arguments is None:
                raise ModelError(f"{path}:{number}: line not understood: {text}")
            stack[-1].attributes.append((match.group(1), arguments, number))
        else:
            raise ModelError(f"{path}:{number}: line not understood: {text}")
    if len(stack) != 1:
        raise ModelError(f"{path}: group {stack[-1].kind} of line {stack[-1].line} is not closed")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes:
        raise ModelError(f"{path}: the file does not hold exactly one library group")
    return libraries[0]


# UNITS
def time_scale(library, path):
    unit = library.attribute("time_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", unit or "")
    if match is None or match.group(2).lower() not in TIME_SCALE_PS:
        raise ModelError(f"{path}: time_unit {unit!r} not understood" if unit else f"{path}: no time_unit")
    return float(match.group(1)) * TIME_SCALE_PS[match.group(2).lower()]


def capacitance_scale(library, path):
    unit = library.attribute("capacitive_load_unit")
    if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in CAPACITANCE_SCALE_FF:
        raise ModelError(f"{path}: capacitive_load_unit {unit!r} not understood")
    try:
        return float(unit[0]) * CAPACITANCE_SCALE_FF[unit[1].lower()]
    except ValueError:
        raise ModelError(f"{path}: capacitive_load_unit {unit!r} not understood")


def numbers(strings, path, line):
    try:
        return [float(value) for text in strings for value in text.replace(",", " ").split()]
    except ValueError:
        raise ModelError(f"{path}:{line}: a value that is not a number")


# MODEL CONTENTS
class Table:
    def __init__(self, pin, related, timing_type, name, variables, indices, values, line):
        self.pin = pin
        self.related = related
        self.timing_type = timing_type
        self.name = name
        self.variables = variables
        self.indices = indices
        self.values = values
        self.line = line

    @property
    def kind(self):
        if self.name in TRANSITION_TABLES:
            return "transition"
        return KIND_OF_TYPE.get(self.timing_type, "other")


class Model:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        self.time_ps = time_scale(library, path)
        self.capacitance_ff = capacitance_scale(library, path)
        self.templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                if len(group.arguments) != 1:
                    raise ModelError(f"{path}:{group.line}: template without a single name")
                self.templates[group.arguments[0]] = group
        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1 or len(cells[0].arguments) != 1:
            raise ModelError(f"{path}: the library does not hold exactly one cell")
        self.cell = cells[0].arguments[0]
        self.pins = {}
        self.tables = {}
        self.read_pins(cells[0])

    def read_pins(self, parent):
        for group in parent.groups:
            if group.kind not in ("pin", "bus", "bundle"):
                continue
            for name in group.arguments:
                if group.kind == "pin" or any(child.kind == "timing" for child in group.groups):
                    if name in self.pins:
                        raise ModelError(f"{self.path}:{group.line}: pin {name} appears twice")
                    capacitance = group.attribute("capacitance")
                    if capacitance is not None:
                        capacitance = numbers([capacitance], self.path, group.line)[0] * self.capacitance_ff
                    self.pins[name] = (group.attribute("direction"), capacitance)
                for timing in group.groups:
                    if timing.kind == "timing":
                        self.read_timing(name, timing)
            self.read_pins(group)

    def read_timing(self, pin, timing):
        related_pins = (timing.attribute("related_pin") or "").split() or [""]
        timing_type = timing.attribute("timing_type") or "combinational"
        for table in timing.groups:
            if table.kind not in DELAY_TABLES + TRANSITION_TABLES:
                raise ModelError(f"{self.path}:{table.line}: table {table.kind} of pin {pin} is not compared")
            variables, indices, values = self.read_table(table)
            for related in related_pins:
                key = (pin, related, timing_type, table.kind)
                if key in self.tables:
                    raise ModelError(f"{self.path}:{table.line}: a second {table.kind} of {timing_type} "
                                     f"from {related or 'no pin'} to {pin}")
                self.tables[key] = Table(pin, related, timing_type, table.kind, variables, indices, values,
                                         table.line)

    def read_table(self, table):
        if len(table.arguments) != 1:
            raise ModelError(f"{self.path}:{table.line}: table without a single template name")
        name = table.arguments[0]
        variables, indices = [], []
        if name != "scalar":
            template = self.templates.get(name)
            if template is None:
                raise ModelError(f"{self.path}:{table.line}: template {name} is not defined")
            for position in (1, 2, 3):
                variable = template.attribute(f"variable_{position}")
                if variable is None:
                    break
                index = table.attribute(f"index_{position}") or template.attribute(f"index_{position}")
                if index is None:
                    raise ModelError(f"{self.path}:{table.line}: index_{position} of template {name} is missing")
                scale = 1.0
                if "transition" in variable:
                    scale = self.time_ps
                elif "capacitance" in variable:
                    scale = self.capacitance_ff
                variables.append(variable)
                indices.append([value * scale for value in numbers(index, self.path, table.line)])
        text = table.attribute("values")
        if text is None:
            raise ModelError(f"{self.path}:{table.line}: {table.kind} without values")
        values = [value * self.time_ps for value in numbers(text, self.path, table.line)]
        size = 1
        for index in indices:
            size *= len(index)
        if len(values) != size:
            raise ModelError(f"{self.path}:{table.line}: {table.kind} holds {len(values)} values for "
                             f"{size} table points")
        return variables, indices, values


# COMPARISON
def same_indices(old, new):
    if old.variables != new.variables or [len(index) for index in old.indices] != [len(index) for index in new.indices]:
        return False
    return all(abs(a - b) <= 1e-6 * max(1.0, abs(a)) for old_index, new_index in zip(old.indices, new.indices)
               for a, b in zip(old_index, new_index))


def describe(key):
    pin, related, timing_type, table = key
    return f"{pin} {timing_type} {table}" + (f" from {related}" if related else "")


def compare_corner(corner, old_path, new_path, limit, failures):
    old = Model(old_path)
    new = Model(new_path)
    if old.cell != new.cell:
        failures.append(f"FAIL {corner}: cell {new.cell} against {old.cell}")
        return {}
    for pin in sorted(set(old.pins) | set(new.pins)):
        if pin not in new.pins or pin not in old.pins:
            side = "old" if pin in old.pins else "new"
            failures.append(f"FAIL {corner}: pin {pin} is in the {side} model only")
        elif old.pins[pin][0] != new.pins[pin][0]:
            failures.append(f"FAIL {corner}: pin {pin} is {new.pins[pin][0]}, was {old.pins[pin][0]}")

    for side, first, second in (("old", old, new), ("new", new, old)):
        missing = sorted(set(first.tables) - set(second.tables))
        for key in missing[:10]:
            failures.append(f"FAIL {corner}: arc in the {side} model only: {describe(key)} "
                            f"({first.path}:{first.tables[key].line})")
        if len(missing) > 10:
            failures.append(f"FAIL {corner}: {len(missing) - 10} more arcs in the {side} model only")

    rows = {kind: {"arcs": set(), "tables": 0, "later": None, "earlier": None, "over": []} for kind in KINDS}
    # A move at the limit itself passes, whatever the rounding of the subtraction.
    bound = limit + 1e-6
    for key in sorted(set(old.tables) & set(new.tables)):
        before, after = old.tables[key], new.tables[key]
        if not same_indices(before, after):
            failures.append(f"FAIL {corner}: table index or size differs: {describe(key)} "
                            f"({old.path}:{before.line}, {new.path}:{after.line})")
            continue
        row = rows[before.kind]
        row["arcs"].add(key[:3])
        row["tables"] += 1
        moves = [b - a for a, b in zip(before.values, after.values)]
        if row["later"] is None or max(moves) > row["later"][0]:
            row["later"] = (max(moves), key)
        if row["earlier"] is None or min(moves) < row["earlier"][0]:
            row["earlier"] = (min(moves), key)
        # A table with an excess at several points is counted once, at its worst point.
        worst = None
        if before.kind == "clock to output" and corner == "SS" or before.kind in ("setup", "hold"):
            worst = max(moves) if max(moves) > bound else None
        elif before.kind == "clock to output" and corner == "FF":
            worst = min(moves) if min(moves) < -bound else None
        if worst is not None:
            row["over"].append((worst, key))

    shared = sorted(set(old.pins) & set(new.pins))
    capacitance_moves = [(new.pins[pin][1] - old.pins[pin][1], pin) for pin in shared
                         if old.pins[pin][1] is not None and new.pins[pin][1] is not None]
    rows["capacitance"] = max(capacitance_moves, key=lambda move: abs(move[0]), default=None)
    rows["files"] = f"{corner}: {new.path} ({new.time_ps:g} ps a time unit) against {old.path} ({old.time_ps:g} ps)"
    return rows


def compare_lef(old_path, new_path, failures, passes):
    if not os.path.isfile(new_path):
        failures.append(f"FAIL LEF: {new_path} is missing")
        return
    if not os.path.isfile(old_path):
        failures.append(f"FAIL LEF: {old_path} is missing")
        return
    old = open(old_path, "rb").read().split(b"\n")
    new = open(new_path, "rb").read().split(b"\n")
    for path, lines in ((old_path, old), (new_path, new)):
        if not lines[0].startswith(b"#"):
            failures.append(f"FAIL LEF: the first line of {path} is not a comment")
            return
    if old[1:] == new[1:]:
        passes.append(f"PASS LEF: {new_path} equals {old_path} byte for byte apart from the first line "
                      f"({len(new) - (new[-1] == b'')} lines)")
        return
    for number in range(1, max(len(old), len(new))):
        before = old[number] if number < len(old) else None
        after = new[number] if number < len(new) else None
        if before != after:
            break
    show = lambda line: "end of file" if line is None else repr(line.decode(errors="replace")[:100])
    failures.append(f"FAIL LEF: {new_path} differs from {old_path} at line {number + 1}: {show(after)} "
                    f"against {show(before)}")


# REPORT
def print_table(results, limit):
    for corner in CORNERS:
        print(results[corner]["files"])
    print(f"Moves of the new models against the old, in ps (limit {limit:.1f} ps)")
    print(f"{'kind':<16} {'corner':<6} {'arcs':>5} {'tables':>6}  {'later/larger':>12} {'pin':<22}"
          f"  {'earlier/smaller':>15} {'pin':<22}")
    for kind in KINDS:
        for corner in CORNERS:
            row = results.get(corner, {}).get(kind)
            if not row or not row["tables"]:
                print(f"{kind:<16} {corner:<6} {0:>5} {0:>6}")
                continue
            later, later_key = row["later"]
            earlier, earlier_key = row["earlier"]
            print(f"{kind:<16} {corner:<6} {len(row['arcs']):>5} {row['tables']:>6}  {later:>+12.3f} "
                  f"{later_key[0]:<22}  {earlier:>+15.3f} {earlier_key[0]:<22}")
    for corner in CORNERS:
        move = results.get(corner, {}).get("capacitance")
        if move:
            print(f"pin capacitance at {corner}: largest move {move[0]:+.4f} fF ({move[1]}), not judged")


def judge(results, limit, failures, passes):
    rules = (("clock to output", "SS", "later"), ("clock to output", "FF", "earlier"),
             ("setup", "SS", "larger"), ("setup", "FF", "larger"), ("hold", "SS", "larger"), ("hold", "FF", "larger"))
    for kind, corner, direction in rules:
        row = results[corner][kind]
        over = row["over"]
        if not row["tables"]:
            failures.append(f"FAIL {kind} {corner}: no arc of this kind in the models")
        elif over:
            worst, key = max(over, key=lambda item: abs(item[0]))
            failures.append(f"FAIL {kind} {corner}: {len(over)} of {row['tables']} tables {direction} by more than "
                            f"{limit:.1f} ps, worst {describe(key)} {worst:+.3f} ps")
        else:
            passes.append(f"PASS {kind} {corner}: no table of {row['tables']} {direction} by more than {limit:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Compare a block's timing models and abstract with an earlier "
                                     "release's.")
    parser.add_argument("old_dir")
    parser.add_argument("new_dir")
    parser.add_argument("--limit-ps", type=float, default=2.0)
    parser.add_argument("--block", default="l2f_bank")
    parser.add_argument("--lef", action=argparse.BooleanOptionalAction, default=None,
                        help="compare the LEF files (default: when the old one exists)")
    args = parser.parse_args()

    failures, passes, results = [], [], {}
    for corner in CORNERS:
        old_path = os.path.join(args.old_dir, f"{args.block}_{corner}.lib")
        new_path = os.path.join(args.new_dir, f"{args.block}_{corner}.lib")
        try:
            results[corner] = compare_corner(corner, old_path, new_path, args.limit_ps, failures)
        except ModelError as error:
            failures.append(f"FAIL {corner}: {error}")

    if len(results) == len(CORNERS) and all(results.values()):
        print_table(results, args.limit_ps)
        judge(results, args.limit_ps, failures, passes)

    old_lef = os.path.join(args.old_dir, f"{args.block}.lef")
    new_lef = os.path.join(args.new_dir, f"{args.block}.lef")
    if args.lef or args.lef is None and os.path.isfile(old_lef):
        compare_lef(old_lef, new_lef, failures, passes)
    else:
        print(f"LEF not compared ({old_lef} {'not asked for' if args.lef is False else 'is missing'})")

    for line in passes + failures:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
