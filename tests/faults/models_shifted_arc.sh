#!/bin/bash
# Deliberate bad input for the model comparison: a copy of the bank's model set in which the slowest rising
# clock-to-output table of the SS model is 3 ps late at every point (--shift sets another move in ps), or
# with --remove has lost the timing group of that arc.
set -eu
usage="usage: $0 IN_DIR OUT_DIR [--shift PS | --remove]"
[ $# -eq 2 ] || [ $# -eq 3 -a "${3:-}" = --remove ] || [ $# -eq 4 -a "${3:-}" = --shift ] || { echo "$usage"; exit 2; }
[ "$(realpath -m "$1")" != "$(realpath -m "$2")" ] || { echo "$0: OUT_DIR must not be IN_DIR"; exit 2; }

# COPY
mkdir -p "$2"
for file in l2f_bank.lef l2f_bank_SS.lib l2f_bank_FF.lib; do
  cp "$1/$file" "$2/$file"
done

# FAULT
/usr/bin/python3 - "$2/l2f_bank_SS.lib" "${3:-}" "${4:-3}" <<'PYTHON'
import re
import sys

path, mode, shift_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(path).read().split("\n")

unit = next((match for line in lines if (match := re.match(r'\s*time_unit\s*:\s*"(\d+)(ps|ns)";', line))), None)
if unit is None:
    sys.exit(f"FAIL fault models_shifted_arc: no time_unit of ps or ns in {path}")
unit_ps = int(unit.group(1)) * (1000.0 if unit.group(2) == "ns" else 1.0)

# The cell_rise values of every rising_edge timing group, with its pin and the group's first line
tables = []
pin = kind = timing_line = None
in_rise = False
for number, line in enumerate(lines):
    if match := re.match(r'\s*pin\("(.+)"\)\s*\{', line):
        pin = match.group(1)
    elif re.match(r"\s*timing\(\)\s*\{", line):
        kind, timing_line = None, number
    elif match := re.match(r"\s*timing_type\s*:\s*(\w+);", line):
        kind = match.group(1)
    elif re.match(r"\s*cell_rise\(", line):
        in_rise = kind == "rising_edge"
    elif in_rise and (match := re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)):
        values = [float(value) for value in match.group(2).split(",")]
        tables.append((values[len(values) // 2], pin, number, timing_line, match, values))
        in_rise = False
if not tables:
    sys.exit(f"FAIL fault models_shifted_arc: no rising_edge cell_rise table in {path}")
_, pin, number, timing_line, match, values = max(tables, key=lambda table: table[0])

if mode == "--remove":
    depth = 0
    for end in range(timing_line, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    del lines[timing_line:end + 1]
    message = f"rising_edge timing group of {pin} removed, lines {timing_line + 1} to {end + 1}"
else:
    shifted = ",".join(f"{value + shift_ps / unit_ps:.5f}" for value in values)
    lines[number] = match.group(1) + shifted + match.group(3)
    message = f"cell_rise of {pin} {shift_ps:g} ps late, line {number + 1}"

open(path, "w").write("\n".join(lines))
print(message)
PYTHON
