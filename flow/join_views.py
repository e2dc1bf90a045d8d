#!/usr/bin/env python3
# ==============================================================================
# join_views.py : joins a partition's per-mode timing views into one cell
# ==============================================================================

import argparse
import re
import sys

LIBRARY = re.compile(r'^library \(([^)]+)\) \{', re.M)
TEMPLATE = re.compile(r'^  lu_table_template\((\w+)\) \{', re.M)
TEMPLATE_NAME = re.compile(r'\btemplate_(\d+)\b')
PIN = re.compile(r'^    pin\("([^"]+)"\) \{', re.M)
TIMING = re.compile(r'^      timing\(\) \{', re.M)
RELATED = re.compile(r'related_pin : "([^"]+)"')
UNITS = re.compile(r'^  (?:time_unit|capacitive_load_unit|voltage_unit|nom_\w+) .*$', re.M)


def group_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError('unbalanced braces')


def pin_groups(text):
    return {match.group(1): (match.start(), group_end(text, match.start())) for match in PIN.finditer(text)}


def timing_groups(pin_text):
    return [pin_text[match.start():group_end(pin_text, match.start())] for match in TIMING.finditer(pin_text)]


def clock_pins(text, pins):
    return {name for name, (start, end) in pins.items() if 'clock : true;' in text[start:end]}


def fail(message):
    sys.exit(f'join_views: {message}')


def main():
    parser = argparse.ArgumentParser(description='Join per-mode timing views of one design and corner.')
    parser.add_argument('--base', required=True, help='view whose header, cell and arcs are kept')
    parser.add_argument('--add', required=True, action='append', help='view whose clocks and arcs are added')
    parser.add_argument('--library', required=True, help='library name of the joined view')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.base).read()
    if not LIBRARY.search(text):
        fail(f'{args.base} holds no library group')

    for number, path in enumerate(args.add):
        extra = open(path).read()

        # Both views must come from one design at one corner
        if UNITS.findall(text) != UNITS.findall(extra) or UNITS.findall(text) == []:
            fail(f'{path} differs from {args.base} in units or operating point')
        pins = pin_groups(text)
        extra = TEMPLATE_NAME.sub(rf'template_{number + 1}_\1', extra)
        extra_pins = pin_groups(extra)
        if set(pins) != set(extra_pins):
            fail(f'{path} and {args.base} have different pins')

        # A clock that both views time would give each of its arcs twice
        base_clocks = clock_pins(text, pins)
        added_clocks = clock_pins(extra, extra_pins)
        if base_clocks & added_clocks:
            fail(f'clocks {sorted(base_clocks & added_clocks)} are in both views')

        # Pins from the last to the first, so that earlier offsets hold
        added = 0
        for name, (start, end) in sorted(pins.items(), key=lambda item: item[1][0], reverse=True):
            extra_start, extra_end = extra_pins[name]
            extra_pin = extra[extra_start:extra_end]
            if name in added_clocks:
                if timing_groups(text[start:end]):
                    fail(f'clock pin {name} has arcs in {args.base}')
                text = text[:start] + extra_pin + text[end:]
                added += 1
                continue
            groups = timing_groups(extra_pin)
            for group in groups:
                related = RELATED.search(group)
                if related is None or related.group(1) not in added_clocks:
                    fail(f'an arc of {name} in {path} is not related to a clock of that view')
            if groups:
                closing = text.rindex('\n', start, end - 1) + 1
                text = text[:closing] + '\n'.join(groups) + '\n' + text[closing:]
                added += len(groups)
        if added == 0:
            fail(f'{path} adds no arcs')

        # Table templates of the added view, after the base view's own
        templates = [extra[match.start():group_end(extra, match.start())] for match in TEMPLATE.finditer(extra)]
        last = list(TEMPLATE.finditer(text))[-1]
        insert = group_end(text, last.start())
        text = text[:insert] + '\n' + '\n'.join(templates) + text[insert:]

    text = LIBRARY.sub(f'library ({args.library}) {{', text, count=1)
    with open(args.out, 'w') as out:
        out.write(text)


if __name__ == '__main__':
    main()
