#!/usr/bin/env python3
import re
import sys

# A copy of a flat netlist with two clock gates defeated. The first is bypassed: every
# load of its output net moves onto the net that clocks it, and its output is left
# open, as if its register group had been written without the wrapper. The second has
# its enable tied high by the netlist's first tie-high cell, as if the wrapper's enable
# had been tied to 1 and the gate kept.
source, target, bypassed, tied = sys.argv[1:5]
text = open(source).read()


def gate_instance(name):
    instance = re.search(r"\n\s*ICG\w*\s+\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if instance is None:
        sys.exit(f"bypassed: no clock gate {name} in {source}")
    return instance, dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", instance.group(1)))


def net_text(net):
    return f"({net} )" if net.startswith("\\") else f"({net})"


instance, pins = gate_instance(bypassed)
gated, clock = pins["GCLK"], pins["CLK"]
start, end = instance.span()
body = instance.group(0).replace(f".GCLK({gated})", ".GCLK()")
pattern = re.compile(r"\(\s*" + re.escape(gated) + r"\s*\)")
head, moved_before = pattern.subn(net_text(clock), text[:start])
rest, moved_after = pattern.subn(net_text(clock), text[end:])
if moved_before + moved_after == 0:
    sys.exit(f"bypassed: the output net {gated} of {bypassed} has no load")
text = head + body + rest
print(f"bypassed: {bypassed}, {moved_before + moved_after} pins moved from {gated} to {clock}")

tie = re.search(r"\n\s*TIEHI\w*\s+(\S+)\s+\(\.H\(\s*(\S+?)\s*\)\);", text)
if tie is None:
    sys.exit(f"tied: no tie-high cell in {source}")
instance, pins = gate_instance(tied)
body = instance.group(0).replace(f".ENA({pins['ENA']})", f".ENA{net_text(tie.group(2))}")
text = text[:instance.start()] + body + text[instance.end():]
print(f"tied: the enable of {tied} to {tie.group(2)} of {tie.group(1)}")

with open(target, "w") as writer:
    writer.write(text)
