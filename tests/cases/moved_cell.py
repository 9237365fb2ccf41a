#!/usr/bin/env python3
import re
import sys

# The first standard cell of the COMPONENTS section that is not fill moves right by one
# placement site (0.054 um), which no check of the layout would miss.
source, target = sys.argv[1], sys.argv[2]
moved = None
inside = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and moved is None:
            match = re.match(r"^(\s+-\s+(\S+)\s+(\S+)\s.*\+\s+PLACED\s+\(\s*)(\d+)(\s+\d+\s*\).*)$", line)
            if match and not match.group(3).startswith(("FILLER", "DECAP", "TAPCELL")):
                moved = match.group(2)
                line = f"{match.group(1)}{int(match.group(4)) + 54}{match.group(5)}\n"
        writer.write(line)
if moved is None:
    sys.exit("moved: no cell found to move")
print(f"moved: {moved} right by 54 units")
