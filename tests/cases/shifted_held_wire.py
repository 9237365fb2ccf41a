#!/usr/bin/env python3
import re
import sys

# copy of a routed layout with one M2 segment of the first held net moved up one track
source, target, changed_list = sys.argv[1:4]
with open(changed_list) as stream:
    changed = {line.split('#', 1)[0].strip() for line in stream}

segment = re.compile(r'^(\s+(?:\+ ROUTED|NEW) M2 \( )(\d+) (\d+)( \) \( )(\d+) \*( \).*)$', re.S)
in_nets = False
net = None
shifted = None
with open(source, newline='') as stream, open(target, 'w', newline='') as output:
    for line in stream:
        words = line.split()
        if words[:1] == ['NETS']:
            in_nets = True
        elif words[:2] == ['END', 'NETS']:
            in_nets = False
        elif in_nets and words[:1] == ['-']:
            net = words[1]
        if in_nets and shifted is None and net not in changed:
            match = segment.match(line)
            if match:
                head, x, y, middle, x2, tail = match.groups()
                line = f'{head}{x} {int(y) + 36}{middle}{x2} *{tail}'
                shifted = net
        output.write(line)

if shifted is None:
    sys.exit('no held M2 segment found')
print(f'shifted: {shifted}')
