#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^(\s*SDF\w+\s+(\S+)\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# The first scan flop, in file order, whose scan input comes straight from
# another scan flop has that input moved to the scan input of its predecessor.
# Its chain is then one flop shorter, and the predecessor drops off the chain.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: broken_scan_chain.py NETLIST OUTPUT")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()

    flops = {}
    driver_of = {}
    for match in INSTANCE.finditer(text):
        pins = dict((name, net.strip()) for name, net in PIN.findall(match.group(3)))
        flops[match.group(2)] = (match, pins)
        driver_of[pins.get("QN")] = match.group(2)

    for name, (match, pins) in flops.items():
        predecessor = driver_of.get(pins.get("SI"))
        if predecessor is None or predecessor == name:
            continue
        skipped_to = flops[predecessor][1]["SI"]
        pins_text = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({skipped_to})", match.group(3), count=1)
        broken = text[: match.start(3)] + pins_text + text[match.end(3):]
        with open(sys.argv[2], "w") as output:
            output.write(broken)
        print(f"rewired SI of {name} from {pins['SI']} to {skipped_to}, past {predecessor}")
        return
    sys.exit("no scan flop fed straight from another")


if __name__ == "__main__":
    main()
