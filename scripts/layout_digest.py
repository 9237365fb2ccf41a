#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SECTION_END = re.compile(r"^END\s+(\w+)")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def sections(path):
    found = {}
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"^(COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;", line)
                if match:
                    current = match.group(1)
                    body = []
                continue
            end = SECTION_END.match(line)
            if end and end.group(1) == current:
                found[current] = body
                current = None
                continue
            body.append(line)
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in found:
            sys.exit(f"layout digest: {path} has no {name} section")
    return found


# every cell with its master, place and orientation, taps, fill and macros included
def base_layers(found, path):
    cells = []
    for statement in statements(found["COMPONENTS"]):
        match = COMPONENT.match(statement)
        if not match:
            sys.exit(f"layout digest: {path}: component not read: {statement[:120]}")
        cells.append(" ".join(match.groups()))
    cells.sort()
    return cells


# each net with its connections and its wiring, the statements of a net in sorted order
def wiring(found):
    nets = []
    for kind in ("SPECIALNETS", "NETS"):
        for statement in statements(found[kind]):
            statement = statement.rstrip(";").strip()
            head, *parts = re.split(r"\s+(?=\+\s+(?:ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b)|\s+(?=NEW\s)", statement)
            name = head.split()[1]
            pins = sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head))
            rest = re.sub(r"^-\s+\S+\s*", "", head)
            rest = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest)
            segments = sorted(re.sub(r"^(\+\s+(ROUTED|FIXED|COVER|SHIELD)|NEW)\s+", "", part) for part in parts)
            nets.append(f"{kind} {name} pins {' '.join(pins)} attributes {' '.join(rest.split())} wiring {' | '.join(segments)}")
    nets.sort()
    return nets


def digest(items):
    sha = hashlib.sha256()
    for item in items:
        sha.update(item.encode())
        sha.update(b"\n")
    return sha.hexdigest()


def measure(path, item):
    found = sections(path)
    if item == "base_layers":
        items = base_layers(found, path)
        return digest(items), len(items), "cells"
    items = wiring(found)
    return digest(items), len(items), "nets"


def write(arguments):
    lines = [f"# {line}" for line in arguments.comment]
    lines.append("# written by scripts/layout_digest.py write; checked by scripts/layout_digest.py check")
    for entry in arguments.entry:
        grade, item, path = entry.split("=", 2) if entry.count("=") == 2 else sys.exit(f"entry not read: {entry}")
        value, count, unit = measure(path, item)
        lines.append(f"{grade} {item} {value} {count} {unit}")
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def check(arguments):
    committed = {}
    for line in pathlib.Path(arguments.digests).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"layout digest: {arguments.digests}: line not read: {line}")
        committed[(fields[0], fields[1])] = fields[2:]
    failed = []
    for item in arguments.item:
        key = (arguments.grade, item)
        if key not in committed:
            sys.exit(f"layout digest: no {item} of {arguments.grade} in {arguments.digests}")
        value, count, unit = measure(arguments.def_file, item)
        expected, expected_count, _ = committed[key]
        if value == expected:
            print(f"digest: {arguments.grade} {item} matches release 1.2 ({count} {unit})")
        else:
            print(f"digest: {arguments.grade} {item} differs from release 1.2: {count} {unit} against {expected_count}, "
                  f"{value[:16]} against {expected[:16]}")
            failed.append(item)
    if failed:
        sys.exit(f"START DIFFERS FROM RELEASE 1.2: {arguments.def_file}: {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--entry", action="append", required=True, help="GRADE=ITEM=DEF")
    writer.add_argument("--comment", action="append", default=[])
    writer.add_argument("--output", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--digests", required=True)
    checker.add_argument("--grade", required=True)
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--item", action="append", choices=["base_layers", "wiring"], required=True)
    arguments = parser.parse_args()
    if arguments.command == "write":
        for entry in arguments.entry:
            if entry.split("=")[1] not in ("base_layers", "wiring"):
                sys.exit(f"entry not read: {entry}")
        write(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
