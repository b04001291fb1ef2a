#!/usr/bin/env python3
"""Damages a copy of a level's hand-off, so that the read-back can be seen to fail on it: the LEF loses the pin
bc_sel, the functional SDC names a port that does not exist in place of bc_wake, and the slow model's setup arcs
of bc_sel are made 30 ps easier. Each damage is a fault that chip integration would meet."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("level")
    args = parser.parse_args()
    base = args.folder / args.level

    lef = base.with_suffix(".lef")
    text = lef.read_text()
    text, count = re.subn(r"^  PIN bc_sel\n.*?^  END bc_sel\n", "", text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit("no pin bc_sel in the LEF")
    lef.write_text(text)

    sdc = args.folder / f"{args.level}.func.sdc"
    text = sdc.read_text()
    text, count = re.subn(r"\[get_ports \{bc_wake\}\]", "[get_ports {bc_wake_missing}]", text, count=1)
    if count != 1:
        sys.exit("no port bc_wake in the functional SDC")
    sdc.write_text(text)

    model = args.folder / f"{args.level}.slow.lib"
    text = model.read_text()
    start = text.index('pin("bc_sel")')
    end = text.index("pin(", start + 10)
    block = text[start:end]

    def easier(match):
        group = match.group(0)
        if "setup_rising" not in group:
            return group
        return re.sub(r'values\s*\((.*?)\);', lambda values: "values(" + re.sub(
            r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - 30:.2f}", values.group(1)) + ");",
            group, flags=re.S)

    damaged, count = re.subn(r"timing\s*\(\)\s*\{.*?\n      \}", easier, block, flags=re.S)
    if damaged == block:
        sys.exit("no setup arc of bc_sel in the slow model")
    model.write_text(text[:start] + damaged + text[end:])
    print(f"damaged {lef.name}, {sdc.name} and {model.name}")


if __name__ == "__main__":
    main()
