#!/usr/bin/env python3
import argparse
import json
import os


# Every string of the copy's design description that names a file or folder of the copy
# is given the copy's path, so that the description reads from the project root.
def rebase(value, source):
    if isinstance(value, dict):
        return {key: rebase(item, source) for key, item in value.items()}
    if isinstance(value, list):
        return [rebase(item, source) for item in value]
    if isinstance(value, str) and value and os.path.exists(os.path.join(source, value)):
        return os.path.join(source, value)
    return value


# A grade runs a clock at its own period, which is also the period that the bench applies.
def set_period(description, setting):
    port, _, period = setting.partition("=")
    clocks = [clock for clock in description["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not period:
        raise SystemExit(f"clock setting {setting!r} does not name one clock of the design with a period")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="root of the copy, or . for the project itself")
    parser.add_argument("--clock", action="append", default=[], help="PORT=NS, a clock period of the grade")
    parser.add_argument("--sdc", action="append", default=[], help="the grade's constraints, in place of flow.sdc")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, "design.json")) as design:
        description = json.load(design)
    if os.path.normpath(arguments.source) != ".":
        description = rebase(description, arguments.source)
    for setting in arguments.clock:
        set_period(description, setting)
    if arguments.sdc:
        description["flow"]["sdc"] = arguments.sdc

    with open(arguments.output, "w") as output:
        json.dump(description, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
