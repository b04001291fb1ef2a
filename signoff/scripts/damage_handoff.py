#!/usr/bin/env python3
"""Damages a copy of a level's hand-off in one way, so that the read-back can be seen to fail on it: the LEF loses
the pin bc_sel (lef), the functional SDC names a port that does not exist in place of bc_wake (sdc), or the slow
model's setup arcs of bc_sel are made 30 ps easier (model). Each damage is a fault that chip integration would
meet."""

import argparse
import pathlib
import re
import sys


def damage_lef(base):
    lef = base.with_suffix(".lef")
    text = lef.read_text()
    text, count = re.subn(r"^  PIN bc_sel\n.*?^  END bc_sel\n", "", text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit("no pin bc_sel in the LEF")
    lef.write_text(text)


def damage_sdc(sdc):
    text = sdc.read_text()
    text, count = re.subn(r"\[get_ports \{bc_wake\}\]", "[get_ports {bc_wake_missing}]", text, count=1)
    if count != 1:
        sys.exit("no port bc_wake in the functional SDC")
    sdc.write_text(text)


def damage_model(model):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("level")
    parser.add_argument("damage", choices=["lef", "sdc", "model"])
    args = parser.parse_args()
    base = args.folder / args.level
    if args.damage == "lef":
        damage_lef(base)
    elif args.damage == "sdc":
        damage_sdc(args.folder / f"{args.level}.func.sdc")
    else:
        damage_model(args.folder / f"{args.level}.slow.lib")
    print(f"damaged the {args.damage} of {args.folder}")


if __name__ == "__main__":
    main()
