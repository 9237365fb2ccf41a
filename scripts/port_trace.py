#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*,?\s*$")


def top_ports(files, top):
    for path in files:
        text = pathlib.Path(path).read_text()
        start = re.search(rf"^\s*module\s+{top}\b", text, re.MULTILINE)
        if not start:
            continue
        header = text[start.start():text.index(");", start.start())]
        ports = []
        for line in header.splitlines():
            match = PORT.match(line.split("//")[0])
            if match:
                high = int(match.group(2)) if match.group(2) else 0
                ports.append((match.group(4), high + 1))
        if not ports:
            sys.exit(f"{path}: no ports found in module {top}")
        return ports
    sys.exit(f"module {top} is in none of the files")


# Every port is sampled as the flops see it, just before each rising edge of its
# clock: the ring ports on ring_clk, all others on clk. A line is written only for
# an edge at which some port changed, and names the ports that did.
def write_recorder(arguments):
    ports = top_ports(arguments.files, arguments.top)
    clocks = {arguments.clock, arguments.ring_clock}
    names = [name for name, _ in ports]
    for clock in clocks:
        if clock not in names:
            sys.exit(f"module {arguments.top} has no port {clock}")
    groups = {"c": [], "r": []}
    for name, width in ports:
        if name not in clocks:
            groups["r" if name.startswith(arguments.ring_prefix) else "c"].append((name, width))

    events = [event.split("=", 1) for event in arguments.event]
    text = [f"module port_trace ("]
    text.append(",\n".join([f"  input wire [{width - 1}:0] {name}" for name, width in ports] +
                           [f"  input wire event_{name}" for name, _ in events]))
    text.append(");")
    text.append("  integer file;")
    text.append("  string path;")
    text.append("  longint edges [2] = '{0, 0};")
    for name, width in ports:
        if name not in clocks:
            text.append(f"  logic [{width - 1}:0] last_{name};")
    for name, _ in events:
        text.append(f"  bit seen_{name};")
    text.append("")
    text.append("  initial begin")
    text.append('    if (!$value$plusargs("port_trace=%s", path))')
    text.append('      $fatal(1, "no +port_trace file given");')
    text.append('    file = $fopen(path, "w");')
    text.append("    if (file == 0)")
    text.append('      $fatal(1, "cannot write %s", path);')
    text.append("  end")
    for force in arguments.force:
        signal, value = force.split("=", 1)
        text.append(f"  initial force {signal} = {value};")
    for index, (group, clock) in enumerate((("c", arguments.clock), ("r", arguments.ring_clock))):
        text.append("")
        text.append(f"  always @(posedge {clock}) begin")
        text.append('    automatic string line = "";')
        text.append(f"    edges[{index}]++;")
        for name, _ in groups[group]:
            text.append(f"    if (edges[{index}] == 1 || {name} !== last_{name})")
            text.append(f'      line = {{line, $sformatf(" {name}=%h", {name})}};')
            text.append(f"    last_{name} = {name};")
        text.append('    if (line != "")')
        text.append(f'      $fwrite(file, "{group} %0d%s\\n", edges[{index}], line);')
        if group == "c":
            for name, _ in events:
                text.append(f"    if (!seen_{name} && event_{name} === 1'b1) begin")
                text.append(f"      seen_{name} = 1;")
                text.append(f'      $fwrite(file, "event {name} %0d %0d\\n", edges[0], edges[1]);')
                text.append("    end")
        text.append("  end")
    text.append("")
    text.append("  final begin")
    text.append('    $fwrite(file, "end %0d %0d\\n", edges[0], edges[1]);')
    text.append("    $fclose(file);")
    text.append("  end")
    text.append("endmodule")
    text.append("")
    connections = "".join(f", .event_{name}({signal})" for name, signal in events)
    text.append(f"bind {arguments.top} port_trace u_port_trace (.*{connections});")
    pathlib.Path(arguments.output).write_text("\n".join(text) + "\n")
    print(f"port trace: {len(groups['c'])} ports on {arguments.clock}, {len(groups['r'])} on {arguments.ring_clock}")


# A response of the ring node to an access of an ignored register address is taken with
# its error bit and read data cleared, so that only the answer to that access may differ.
def response_mask(value, ignored):
    flit = int(value, 16)
    if (flit >> 46) & 1 and ((flit >> 32) & 0xFF) in ignored:
        flit &= ~((1 << 40) | 0xFFFFFFFF)
        return f"{flit:012x}"
    return value


def read_trace(path, ignored=()):
    changes = {"c": {}, "r": {}}
    ends = None
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if words[0] == "end":
                ends = {"c": int(words[1]), "r": int(words[2])}
                continue
            if words[0] == "event":
                changes.setdefault("events", {})[words[1]] = {"c": int(words[2]), "r": int(words[3])}
                continue
            edge = int(words[1])
            for word in words[2:]:
                name, value = word.split("=", 1)
                if ignored and name == "ring_out_flit" and "x" not in value.lower() and "z" not in value.lower():
                    value = response_mask(value, ignored)
                changes[words[0]].setdefault(name, []).append((edge, value))
    return changes, ends


def value_at(changes, edge):
    value = "none"
    for changed, new in changes:
        if changed > edge:
            break
        value = new
    return value


# earliest edge at which the traces of one clock differ, and the port that differs
def first_difference(frozen, current, frozen_end, current_end):
    found = None
    for name in sorted(set(frozen) | set(current)):
        before = frozen.get(name, [])
        after = current.get(name, [])
        for index in range(max(len(before), len(after))):
            if index < len(before) and index < len(after) and before[index] == after[index]:
                continue
            candidates = [changes[index][0] for changes in (before, after) if index < len(changes)]
            edge = min(candidates)
            if found is None or edge < found[0]:
                found = (edge, name, value_at(before, edge), value_at(after, edge))
            break
    shorter = min(frozen_end, current_end)
    if frozen_end != current_end and (found is None or found[0] > shorter):
        found = (shorter + 1, "run length", str(frozen_end), str(current_end))
    return found


def list_sources(arguments):
    folder = pathlib.Path(arguments.folder).resolve()
    with open(folder / "design.json") as design_file:
        for path in json.load(design_file)["files"]:
            print(folder / path)


def compare(arguments):
    with open(arguments.design) as design_file:
        runs = [",".join(word.lstrip("+") for word in plusargs.split())
                for plusargs in json.load(design_file)["bench"]["plusargs"]]
    clock_names = {"c": arguments.clock, "r": arguments.ring_clock}
    failed = 0
    allowed = 0
    for run in runs:
        traces = [pathlib.Path(folder) / f"{run}.trace" for folder in (arguments.frozen, arguments.current)]
        missing = [str(path) for path in traces if not path.is_file()]
        if missing:
            print(f"{run}: no trace {', '.join(missing)}")
            failed += 1
            continue
        ignored = [int(address, 16) for address in arguments.ignore_response_address]
        (frozen, frozen_ends), (current, current_ends) = read_trace(traces[0], ignored), read_trace(traces[1], ignored)
        if frozen_ends is None or current_ends is None:
            print(f"{run}: a trace has no end, so its run did not finish")
            failed += 1
            continue
        differences = []
        event = current.get("events", {}).get(arguments.after_event) if arguments.after_event else None
        early = False
        for group in ("c", "r"):
            found = first_difference(frozen[group], current[group], frozen_ends[group], current_ends[group])
            if found:
                edge, name, before, after = found
                differences.append(f"{clock_names[group]} edge {edge}: {name} is {before} frozen, {after} now")
                early = early or event is None or edge < event[group]
        if differences and not early:
            allowed += 1
            print(f"{run}: first difference at {'; '.join(differences)}, after the first {arguments.after_event} "
                  f"at {arguments.clock} edge {event['c']}")
        elif differences:
            failed += 1
            before_event = "" if event is None else f", before the first {arguments.after_event} at {arguments.clock} edge {event['c']}"
            print(f"{run}: first difference at {'; '.join(differences)}{before_event}")
        else:
            print(f"{run}: {frozen_ends['c']} {arguments.clock} and {frozen_ends['r']} {arguments.ring_clock} edges alike")
    if arguments.after_event:
        print(f"{len(runs) - failed - allowed} of {len(runs)} runs alike, {allowed} differ only after the first "
              f"{arguments.after_event}")
    if failed:
        sys.exit(f"{failed} of {len(runs)} runs differ at the ports"
                 + (f" before the first {arguments.after_event}" if arguments.after_event else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    commands = parser.add_subparsers(dest="command", required=True)
    recorder = commands.add_parser("recorder", help="write the bound recorder of the top's ports")
    recorder.add_argument("--top", required=True)
    recorder.add_argument("--ring-prefix", default="ring_")
    recorder.add_argument("--output", required=True)
    recorder.add_argument("--event", action="append", default=[],
                          help="NAME=SIGNAL: the first clk edge at which SIGNAL of the top is 1 is recorded")
    recorder.add_argument("--force", action="append", default=[],
                          help="SIGNAL=VALUE: a signal of the top held at VALUE from time zero")
    recorder.add_argument("files", nargs="+")
    sources = commands.add_parser("sources", help="list the RTL files of a source folder")
    sources.add_argument("folder")
    comparison = commands.add_parser("compare", help="compare the traces of every bench run")
    comparison.add_argument("--design", default="design.json")
    comparison.add_argument("--after-event", help="a run may differ, from the edge of this event of the current trace on")
    comparison.add_argument("--ignore-response-address", action="append", default=[],
                            help="register address (hex) whose ring responses may differ in error and data")
    comparison.add_argument("frozen")
    comparison.add_argument("current")
    arguments = parser.parse_args()
    if arguments.command == "recorder":
        write_recorder(arguments)
    elif arguments.command == "sources":
        list_sources(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
