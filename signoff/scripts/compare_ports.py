#!/usr/bin/env python3
"""Holds a level's Liberty model to the routed level's own port timing at one corner.

Both tables come from signoff/scripts/handoff_read.tcl under the same constraints: setup and hold slack of every
port timed against clk, once through the routed netlist with its parasitics and once through the model. A model
slack may exceed the netlist's by at most --optimism, which would hide a miss at the level above, and fall short of
it by at most --pessimism, which costs that level margin. Every line printed for a check starts with ok or FAIL.
"""

import argparse
import csv
import pathlib
import sys


def read(path):
    with path.open() as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL  {path}: no ports")
    return {row["port"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("model", type=pathlib.Path)
    parser.add_argument("--optimism", type=float, required=True, help="ps the model may read better")
    parser.add_argument("--pessimism", type=float, required=True, help="ps the model may read worse")
    parser.add_argument("--label", required=True)
    parser.add_argument("--show", nargs="*", default=[], help="port prefixes whose clock to output is printed")
    args = parser.parse_args()

    netlist = read(args.netlist)
    model = read(args.model)
    failures = 0

    def check(passed, text):
        nonlocal failures
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            failures += 1

    only_netlist = sorted(set(netlist) - set(model))
    only_model = sorted(set(model) - set(netlist))
    check(not only_netlist and not only_model,
          f"{args.label}: {len(netlist)} ports timed in both; only in the netlist {only_netlist[:5]}, "
          f"only in the model {only_model[:5]}")

    worst = {"setup_slack_ps": (0.0, ""), "hold_slack_ps": (0.0, "")}
    over = []
    unmatched = []
    for port in sorted(set(netlist) & set(model)):
        for column in worst:
            a, b = netlist[port][column], model[port][column]
            if a == "none" or b == "none":
                if a != b:
                    unmatched.append(f"{port} {column.split('_')[0]}: netlist {a}, model {b}")
                continue
            difference = float(b) - float(a)
            if abs(difference) > abs(worst[column][0]):
                worst[column] = (difference, port)
            if difference > args.optimism or -difference > args.pessimism:
                over.append((abs(difference), f"{port} {column.split('_')[0]}: netlist {a} ps, model {b} ps"))
    check(not unmatched, f"{args.label}: {len(unmatched)} checks timed on one side only {unmatched[:3]}")
    for column, (difference, port) in worst.items():
        print(f"note  {args.label}: largest {column.split('_')[0]} difference {difference:+.2f} ps (model less "
              f"netlist) at {port or '-'}")
    over.sort(reverse=True)
    check(not over, f"{args.label}: {len(over)} model slacks more than {args.optimism:g} ps better or "
                    f"{args.pessimism:g} ps worse than the netlist's {[text for _, text in over[:3]]}")

    for prefix in args.show:
        ports = [port for port in netlist if port.startswith(prefix) and netlist[port]["direction"] == "output"
                 and port in model and "none" not in (netlist[port]["setup_slack_ps"], model[port]["setup_slack_ps"])]
        if not ports:
            continue
        # with 0 ps output delay and an ideal clock, setup slack is the period less the clock-to-output time
        slowest = min(ports, key=lambda port: float(netlist[port]["setup_slack_ps"]))
        print(f"note  {args.label}: clock to output of {prefix}* at most "
              f"{833 - float(netlist[slowest]['setup_slack_ps']):.1f} ps in the netlist, "
              f"{833 - float(model[slowest]['setup_slack_ps']):.1f} ps in the model ({slowest})")

    print(f"compare_ports {args.label}: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
