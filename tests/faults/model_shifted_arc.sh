#!/bin/bash
# Deliberate bad input: a timing model whose slowest rising clock-to-output table is 20 ps late, four times the
# model check's tolerance. With --earliest, the fastest table is moved instead, as an early model that would
# hide a hold miss at the level above. The output may be the input itself.
set -eu
[ $# -eq 2 ] || [ $# -eq 3 -a "${3:-}" = --earliest ] || { echo "usage: $0 MODEL OUTPUT_MODEL [--earliest]"; exit 2; }

mkdir -p "$(dirname "$2")"
/usr/bin/python3 - "$@" <<'PYTHON'
import os
import re
import sys

source, destination = sys.argv[1], sys.argv[2]
earliest = sys.argv[3:] == ["--earliest"]
lines = open(source).read().split("\n")

# The cell_rise values of every rising_edge timing group, with its pin
tables = []
pin = kind = None
in_rise = False
for number, line in enumerate(lines):
    if match := re.match(r'\s*pin\("(.+)"\)\s*\{', line):
        pin = match.group(1)
    elif re.match(r"\s*timing\(\)\s*\{", line):
        kind = None
    elif match := re.match(r"\s*timing_type\s*:\s*(\w+);", line):
        kind = match.group(1)
    elif re.match(r"\s*cell_rise\(", line):
        in_rise = kind == "rising_edge"
    elif in_rise and (match := re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)):
        values = [float(value) for value in match.group(2).split(",")]
        tables.append((values[len(values) // 2], pin, number, match, values))
        in_rise = False
if not tables:
    sys.exit(f"FAIL fault model_shifted_arc: no rising_edge cell_rise table in {source}")

_, pin, number, match, values = (min if earliest else max)(tables, key=lambda table: table[0])
shifted = ",".join(f"{value + 20.0:.5f}" for value in values)
lines[number] = match.group(1) + shifted + match.group(3)

# Written beside the output and moved over it, so that a linked file is replaced and not written through
temporary = destination + ".fault"
open(temporary, "w").write("\n".join(lines))
os.replace(temporary, destination)
print(f"cell_rise of {pin} 20 ps late, line {number + 1}")
PYTHON
