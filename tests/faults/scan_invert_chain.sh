#!/bin/bash
# Deliberate test bug: the cell that ends chain 0 is swapped between buffer and inverter, which inverts the
# chain.
set -eu
[ $# -eq 2 ] || { echo "usage: $0 NETLIST OUTPUT_NETLIST"; exit 2; }

input=$1
output=$2
mkdir -p "$(dirname "$output")"

/usr/bin/python3 - "$input" "$output" <<'PYTHON'
import re
import sys

source, destination = sys.argv[1], sys.argv[2]
text = open(source).read()
end = re.search(r"^ (INV|BUF)(x\d+f?_ASAP7_75t_\w+) (scan_chain0_end) ", text, flags=re.M)
if not end:
    sys.exit("FAIL fault scan_invert_chain: no end cell scan_chain0_end")
swapped = ("BUF" if end.group(1) == "INV" else "INV") + end.group(2)
open(destination, "w").write(text[:end.start()] + f" {swapped} {end.group(3)} " + text[end.end():])
print(f"end cell of chain 0 swapped to {swapped}")
PYTHON
