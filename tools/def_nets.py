#!/usr/bin/env python3
# A DEF that holds only the routing of the named nets, with the design's header and outline, for a picture.
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--nets", required=True, help="file with one net name a line, as the DEF writes them")
    args = parser.parse_args()
    names = set(open(args.nets).read().split())
    text = open(args.def_file).read()
    header = text[:text.index("\nCOMPONENTS ")]
    start = text.index("\nNETS ")
    section = text[start + 1:text.index("\nEND NETS", start)]
    entries = re.split(r"\n(?=\s*- )", section)[1:]
    kept = []
    for entry in entries:
        name = entry.split()[1]
        if name in names:
            # Connections name components that this DEF leaves out, so only the routing is kept.
            routing = entry[entry.index("+ ROUTED"):] if "+ ROUTED" in entry else ";"
            kept.append(f"    - {name} {routing}")
    missing = names - {entry.split()[1] for entry in entries}
    if missing:
        raise SystemExit(f"FAIL def_nets: {len(missing)} nets are not in {args.def_file}, first {sorted(missing)[0]}")
    with open(args.output, "w") as output:
        output.write(header + f"\nNETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\nEND DESIGN\n")
    print(f"{args.output}: {len(kept)} nets")


if __name__ == "__main__":
    main()
