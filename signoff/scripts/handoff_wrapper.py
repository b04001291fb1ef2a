#!/usr/bin/env python3
"""Writes a wrapper netlist that holds one instance of a level as a cell, with the level's ports, so that the
timer reads the level through its Liberty model alone. The ports come from the level's hand-off netlist."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("level")
    parser.add_argument("wrapper", type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    module = re.search(rf"^module {re.escape(args.level)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        sys.exit(f"{args.netlist}: no module {args.level}")
    declarations = []
    names = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;\s]+)\s*;", module.group(2), re.M):
        direction, width, name = match.groups()
        declarations.append(f" {direction} {width or ''}{name};")
        names.append(name)
    if not names:
        sys.exit(f"{args.netlist}: no ports in module {args.level}")
    lines = [f"// wrapper of {args.level}, written by signoff/scripts/handoff_wrapper.py",
             f"module {args.level}_wrapper ({', '.join(names)});"]
    lines += declarations
    connections = ",\n".join(f"  .{name}({name})" for name in names)
    lines += [f" {args.level} u_{args.level} (\n{connections});", "endmodule", ""]
    args.wrapper.write_text("\n".join(lines))
    print(f"wrapper: {len(names)} ports of {args.level}")


if __name__ == "__main__":
    main()
