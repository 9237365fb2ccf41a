#!/usr/bin/env python3
"""Writes one patch for each XOR of the given RTL files' parity equations, with an OR in its place.

Each line of the form 'assign NAME[i] = a ^ b ^ ...' gives one fault for each of its XORs. Verilog binds XOR
tighter than OR, so the fault at XOR k makes the bit the OR of the parities on either side of it. The patches are for
patch -p1 from the project's root, named FILE_LINE_K.patch, and the first lines of each say that it is a
deliberate test bug.

    xor_faults.py --output DIR rtl/secded_decode.v rtl/secded_encode.v
"""
import argparse
import difflib
import os
import re
import sys

EQUATION = re.compile(r'^\s*assign\s+\w+\[\d+\]\s*=\s*[^;|&]*\^[^;|&]*;\s*$')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--output', required=True, help='folder for the patches')
    parser.add_argument('sources', nargs='+', help='RTL files, as paths from the project root')
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    count = 0
    for source in args.sources:
        with open(source) as handle:
            lines = handle.read().splitlines(keepends=True)
        stem = os.path.splitext(os.path.basename(source))[0]
        equations = [n for n, line in enumerate(lines) if EQUATION.match(line)]
        if not equations:
            sys.exit(f'xor_faults: no parity equation in {source}')
        for n in equations:
            terms = lines[n].rstrip('\n').split(' ^ ')
            if len(terms) < 2:
                sys.exit(f'xor_faults: {source}:{n + 1} has no " ^ " between terms')
            for k in range(len(terms) - 1):
                faulty = list(lines)
                faulty[n] = ' ^ '.join(terms[:k + 1]) + ' | ' + ' ^ '.join(terms[k + 1:]) + '\n'
                diff = difflib.unified_diff(lines, faulty, f'a/{source}', f'b/{source}')
                name = f'{stem}_{n + 1}_{k}.patch'
                with open(os.path.join(args.output, name), 'w') as handle:
                    handle.write(f'deliberate test bug: an OR in place of XOR {k} of line {n + 1} of {source},\n')
                    handle.write('written by scripts/xor_faults.py\n')
                    handle.writelines(diff)
                count += 1
    print(f'{count} faults written to {args.output}')


if __name__ == '__main__':
    main()
