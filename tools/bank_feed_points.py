#!/usr/bin/env python3
"""Write the supply feed points of the bank's drop analysis into signoff/l2f_bank.toml, or into the
bank configurations given as arguments.

Generated section: the [power] sources between the two marker comments. The
bank's M5 straps come from flow/l2f_bank/config.mk (outline, strap pitch,
offset and pair width). The top's 10.8 um M6 grid crosses u_bank0 with its VDD
straps at 9.404 um + k x 10.8 um and its VSS straps 0.384 um lower, as read in
the routed top of run l2f_top_route_3; the bank's south edge and the M6 grid do
not move with the bank's height.
"""
import re
import sys

CONFIG = "flow/l2f_bank/config.mk"
TOML = "signoff/l2f_bank.toml"
M6_PITCH = 10.8
VDD_Y0 = 9.404
VSS_BELOW = 0.384
STRAP_WIDTH = 0.12
BEGIN = "# BEGIN FEED POINTS (written by tools/bank_feed_points.py)"
END = "# END FEED POINTS"


def setting(text, name):
    match = re.search(r"^export\s+%s\s*=\s*(.+)$" % name, text, re.M)
    if not match:
        sys.exit("%s: no %s" % (CONFIG, name))
    return match.group(1).split()


def main():
    config = open(CONFIG).read()
    core = [float(value) for value in setting(config, "CORE_AREA")]
    pitch = float(setting(config, "BANK_STRAP_PITCH")[0])
    offset = float(setting(config, "BANK_STRAP_OFFSET")[0])
    pair = float(setting(config, "BANK_STRAP_PAIR")[0])

    # VSS strap first and VDD beside it, by the positions that the bank grid gives them
    columns = []
    x = core[0] + offset
    while x + pair < core[2]:
        columns.append((round(x, 3), round(x + pair - STRAP_WIDTH, 3)))
        x += pitch
    rows = []
    y = VDD_Y0
    while y < core[3]:
        rows.append((round(y - VSS_BELOW, 3), round(y, 3)))
        y += M6_PITCH
    if not columns or not rows:
        sys.exit("no feed points inside the core %s" % core)

    lines = [BEGIN, "[power]"]
    for net, index in (("VDD", 1), ("VSS", 0)):
        lines.append("sources.%s = [" % net)
        for column in columns:
            points = ['["M5", %.3f, %.3f]' % (column[index], row[index]) for row in rows]
            lines.append("  " + ", ".join(points) + ",")
        lines.append("]")
    lines.append(END)

    for toml in sys.argv[1:] or [TOML]:
        text = open(toml).read()
        start = text.find(BEGIN)
        stop = text.find(END)
        if start < 0 or stop < start:
            sys.exit("%s: feed point markers not found" % toml)
        text = text[:start] + "\n".join(lines) + text[stop + len(END):]
        open(toml, "w").write(text)
    print("%d columns x %d rows of feed points per net" % (len(columns), len(rows)))


if __name__ == "__main__":
    main()
