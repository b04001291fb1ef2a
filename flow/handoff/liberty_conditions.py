#!/usr/bin/env python3
"""Copies a level's timing model and names its operating conditions.

The timer writes the model with the nominal process, voltage and temperature of the corner it was read at, but with
no operating_conditions group. This copy adds one, named for the corner, from those nominal values, and makes it the
library's default, so that a tool that reads the model by its operating conditions finds them.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--name", required=True, help="name of the operating conditions, such as SS")
    args = parser.parse_args()

    text = args.source.read_text()
    nominal = {}
    for key in ("process", "temperature", "voltage"):
        match = re.search(rf"^\s*nom_{key}\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
        if match is None:
            sys.exit(f"{args.source}: no nom_{key}")
        nominal[key] = match.group(1)
    if re.search(r"^\s*operating_conditions\s*\(", text, re.M):
        sys.exit(f"{args.source}: already has operating conditions")

    anchor = re.search(r"^(\s*)nom_voltage\s*:.*?;\n", text, re.M)
    indent = anchor.group(1)
    group = (
        f"\n{indent}operating_conditions ({args.name}) {{\n"
        f"{indent}  process : {nominal['process']};\n"
        f"{indent}  temperature : {nominal['temperature']};\n"
        f"{indent}  voltage : {nominal['voltage']};\n"
        f"{indent}  tree_type : balanced_tree;\n"
        f"{indent}}}\n"
        f"{indent}default_operating_conditions : {args.name};\n"
    )
    args.target.write_text(text[: anchor.end()] + group + text[anchor.end():])


if __name__ == "__main__":
    main()
