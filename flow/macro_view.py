#!/usr/bin/env python3
"""Write the run-time view of fakeregfile_32x46 for sign-off power.

The kit's view carries internal power on the clock pins and leakage, about
5.3 mW per macro at the core clock, and sign-off adds the specification's
2.0 mW per macro on top. This copy drops every internal_power group and sets
the leakage to zero, so that each macro counts with the 2.0 mW alone. Timing
tables are kept as they are.
"""
import re
import sys


def strip_groups(text, name):
    out = []
    position = 0
    pattern = re.compile(r'\b' + name + r'\s*\(\s*\)\s*\{')
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        line_start = text.rfind('\n', 0, match.start()) + 1
        out.append(text[position:line_start])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    break
            index += 1
            if index >= len(text):
                raise SystemExit(f'macro_view: unbalanced {name} group')
        line_end = text.find('\n', index)
        position = len(text) if line_end < 0 else line_end + 1
        removed += 1
    return ''.join(out), removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit('usage: macro_view.py KIT_LIBERTY OUTPUT')
    with open(sys.argv[1]) as source:
        text = source.read()
    text, removed = strip_groups(text, 'internal_power')
    if removed == 0:
        raise SystemExit('macro_view: no internal_power group found')
    text, count = re.subn(r'(?m)^(\s*)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;', r'\1cell_leakage_power : 0.0;', text)
    if count != 1:
        raise SystemExit(f'macro_view: expected one cell_leakage_power, found {count}')
    if 'internal_power' in text:
        raise SystemExit('macro_view: internal_power left in the view')
    with open(sys.argv[2], 'w') as output:
        output.write(text)
    print(f'macro_view: {removed} internal_power groups removed, leakage set to zero')


if __name__ == '__main__':
    main()
