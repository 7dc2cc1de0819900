#!/bin/bash
# Deliberate test bug: the scan input after the spare flop that holds wb_sent_q takes the flop's QN in place
# of the spare inverter's true output, which inverts the chain.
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
flop = re.search(r"^ SDFH\S+ \\u_flush_seq/mask_q\[2\]\S*\s+\(.*?\);$", text, flags=re.S | re.M)
if not flop:
    sys.exit("FAIL fault scan_spare_inverted: no flop u_flush_seq/mask_q[2]")
statement = flop.group(0).replace(r".SI(\u_flush_seq/wb_sent_q )", r".SI(\u_flush_seq/wb_sent_qn )")
if statement == flop.group(0):
    sys.exit("FAIL fault scan_spare_inverted: mask_q[2] does not shift from wb_sent_q")
open(destination, "w").write(text[:flop.start()] + statement + text[flop.end():])
print("mask_q[2] now shifts from wb_sent_qn")
PYTHON
