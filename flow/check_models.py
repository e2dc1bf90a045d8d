#!/usr/bin/env python3
# ==============================================================================
# check_models.py : mode timing models against the routed netlist
# ==============================================================================

import argparse
import bisect
import os
import re
import sys

# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'''
    (?P<space>[ \t\r]+|\\\n|\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<word>[A-Za-z0-9_.+\-'\[\]!*&|]+)
  | (?P<punct>[(){}:;,])
''', re.X | re.S)


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ModelError(f'{path}:{line}: cannot read {text[position:position + 20]!r}')
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ('space', 'comment'):
            yield kind, value, line
        line += value.count('\n')
        position = match.end()


def parse_liberty(path):
    stream = list(tokens(open(path).read(), path))
    stream.append(('end', '', stream[-1][2] if stream else 1))
    index = 0

    def expect(value):
        nonlocal index
        kind, found, line = stream[index]
        if found != value:
            raise ModelError(f'{path}:{line}: expected {value!r}, found {found!r}')
        index += 1

    def value_of(kind, text):
        return text[1:-1] if kind == 'string' else text

    def statement(parent):
        nonlocal index
        kind, name, line = stream[index]
        if kind != 'word':
            raise ModelError(f'{path}:{line}: expected a name, found {name!r}')
        index += 1
        if stream[index][1] == ':':
            index += 1
            kind, value, _ = stream[index]
            if kind not in ('word', 'string'):
                raise ModelError(f'{path}:{line}: attribute {name} has no value')
            index += 1
            expect(';')
            parent.attributes[name] = value_of(kind, value)
            return
        expect('(')
        args = []
        while stream[index][1] != ')':
            kind, value, arg_line = stream[index]
            if kind not in ('word', 'string'):
                raise ModelError(f'{path}:{arg_line}: unexpected {value!r} in {name}')
            args.append(value_of(kind, value))
            index += 1
            if stream[index][1] == ',':
                index += 1
        expect(')')
        if stream[index][1] == ';':
            index += 1
            parent.complex[name] = args
            return
        expect('{')
        group = Group(name, args, line)
        while stream[index][1] != '}':
            if stream[index][0] == 'end':
                raise ModelError(f'{path}:{line}: group {name} is not closed')
            statement(group)
        index += 1
        parent.groups.append(group)

    root = Group('file', [], 0)
    while stream[index][0] != 'end':
        statement(root)
    libraries = root.children('library')
    if len(libraries) != 1:
        raise ModelError(f'{path}: {len(libraries)} library groups')
    return libraries[0]

# ------------------------------------------------------------------------------
# Table lookup
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in text.replace('\\', '').split(',') if value.strip()]


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated from the end pair past either end."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def table_value(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        raise ModelError(f'table at line {table.line} names no known template')
    variables = [template.attributes.get(f'variable_{axis}') for axis in (1, 2)]
    axes = [numbers((table.complex.get(f'index_{axis}') or template.complex.get(f'index_{axis}') or [''])[0])
            for axis in (1, 2)]
    rows = [numbers(row) for row in table.complex.get('values', [])]
    if not rows or any(variable is not None and variable not in point for variable in variables):
        raise ModelError(f'table at line {table.line} has no values or an unknown variable {variables}')
    if variables[1] is None:
        return interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])

# ------------------------------------------------------------------------------
# Model arcs
# ------------------------------------------------------------------------------

CONSTRAINTS = {'setup_rising': 'setup', 'hold_rising': 'hold'}
CLOCK_ARCS = {'min_pulse_width', 'minimum_period', 'max_clock_tree_path', 'min_clock_tree_path'}
TABLE_EDGES = {'rise_constraint': 'rise', 'fall_constraint': 'fall', 'cell_rise': 'rise', 'cell_fall': 'fall'}


def model_arcs(path, cell_name, load):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.children('lu_table_template')}
    cells = [cell for cell in library.children('cell') if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ModelError(f'{path}: {len(cells)} cells named {cell_name}')
    arcs = {}
    pins = cells[0].children('pin') + [pin for bus in cells[0].children('bus') for pin in bus.children('pin')]
    for pin in pins:
        port = pin.args[0]
        # An output pin's capacitance is the block's own load on the net,
        # which the chip's timing adds to the load that it sees
        point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0, 'input_net_transition': 0.0,
                 'total_output_net_capacitance': load + float(pin.attributes.get('capacitance', 0.0))}
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            clock = timing.attributes.get('related_pin')
            if kind in CLOCK_ARCS and clock in (None, port) and pin.attributes.get('clock') == 'true':
                continue
            if kind in CONSTRAINTS:
                direction, arc = 'input', CONSTRAINTS[kind]
            elif kind == 'rising_edge':
                # Early times stand in the groups with an sdf_cond
                direction, arc = 'output', 'early' if 'sdf_cond' in timing.attributes else 'late'
            else:
                raise ModelError(f'{path}:{timing.line}: arc type {kind} on {port} is not compared')
            tables = [table for table in timing.groups if table.kind in TABLE_EDGES]
            others = [table.kind for table in timing.groups if table.kind not in TABLE_EDGES and not table.kind.endswith('_transition')]
            if not tables or others:
                raise ModelError(f'{path}:{timing.line}: arc of {port} holds {others or "no tables"}')
            for table in tables:
                key = (direction, port, clock, TABLE_EDGES[table.kind], arc)
                if key in arcs:
                    raise ModelError(f'{path}:{table.line}: second {arc} arc of {port} to {clock}')
                arcs[key] = table_value(table, templates, point)
    return library.args[0], arcs

# ------------------------------------------------------------------------------
# Reference arcs
# ------------------------------------------------------------------------------

def reference_arcs(path):
    lines = open(path).read().splitlines()
    header = re.fullmatch(r'mode (\w+) corner (\w+) load ([\d.]+)', lines[0]) if lines else None
    if header is None:
        raise ModelError(f'{path}: no header line')
    arcs = {}
    cut = set()
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 8 or words[0] not in ('input', 'output') or words[3] not in ('rise', 'fall') \
                or words[4] not in ('setup', 'hold', 'late', 'early') or words[6] not in ('timed', 'cut'):
            raise ModelError(f'{path}:{number}: cannot read {line!r}')
        key = tuple(words[:5])
        if key in arcs:
            raise ModelError(f'{path}:{number}: second line for {" ".join(key)}')
        arcs[key] = float(words[5])
        if words[6] == 'cut':
            cut.add(key)
    return header.group(1), header.group(2), float(header.group(3)), arcs, cut

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Compares each mode and corner model with the netlist in that mode.')
    parser.add_argument('--model', required=True, help='model path with {mode} and {corner}')
    parser.add_argument('--reference', required=True, help='reference path with {mode} and {corner}')
    parser.add_argument('--views', required=True, help='hand-off folder, which must hold no model without a mode')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--modes', required=True, nargs='+')
    parser.add_argument('--corners', required=True, nargs='+')
    parser.add_argument('--tolerance', required=True, type=float, help='largest difference (ps)')
    arguments = parser.parse_args()

    failures = []
    rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            model_path = arguments.model.format(mode=mode, corner=corner)
            reference_path = arguments.reference.format(mode=mode, corner=corner)
            missing = [path for path in (model_path, reference_path) if not os.path.exists(path)]
            if missing:
                failures.append(f'{mode} {corner}: missing {" ".join(missing)}')
                rows.append((mode, corner, '-', '-', '-', '-', '-', '-', '-', 'FAIL'))
                continue
            try:
                reference_mode, reference_corner, load, reference, cut = reference_arcs(reference_path)
                library, model = model_arcs(model_path, arguments.cell, load)
            except (ModelError, ValueError, IndexError) as error:
                failures.append(f'{mode} {corner}: {error}')
                rows.append((mode, corner, '-', '-', '-', '-', '-', '-', '-', 'FAIL'))
                continue

            problems = []
            if not reference:
                problems.append('the netlist session timed no port')
            if (reference_mode, reference_corner) != (mode, corner):
                problems.append(f'reference is of {reference_mode} {reference_corner}')
            if library != f'{arguments.cell}_{mode}_{corner}':
                problems.append(f'library is named {library}')
            lost = sorted(set(reference) - set(model))
            extra = sorted(set(model) - set(reference))
            for key in lost[:5]:
                problems.append(f'arc missing from the model: {" ".join(key)}')
            for key in extra[:5]:
                problems.append(f'arc not in the netlist timing: {" ".join(key)}')
            if len(lost) > 5 or len(extra) > 5:
                problems.append(f'{len(lost)} arcs missing from the model, {len(extra)} not in the netlist timing')
            worst = {'input': (0.0, None), 'output': (0.0, None)}
            over = []
            for key in set(reference) & set(model):
                difference = model[key] - reference[key]
                if abs(difference) > abs(worst[key[0]][0]):
                    worst[key[0]] = (difference, key)
                if abs(difference) > arguments.tolerance:
                    over.append((abs(difference), key, model[key], reference[key]))
            for size, key, model_value, reference_value in sorted(over, reverse=True)[:5]:
                problems.append(f'{" ".join(key)}: model {model_value:.2f}, netlist {reference_value:.2f} ps')
            if over:
                problems.append(f'{len(over)} arcs differ by more than {arguments.tolerance} ps')
            counts = {arc: sum(1 for key in reference if key[4] == arc) for arc in ('setup', 'hold', 'late', 'early')}
            kept = len(cut & set(model))
            clocks = sorted({key[2] for key in model})
            worst_text = [f'{value:+.2f} ({key[1]} {key[3]} {key[4]})' if key else '-' for value, key in worst.values()]
            rows.append((mode, corner, ' '.join(clocks), '/'.join(str(counts[arc]) for arc in counts),
                         str(len(lost)), str(len(extra)), str(kept), *worst_text, 'FAIL' if problems else 'pass'))
            failures.extend(f'{mode} {corner}: {problem}' for problem in problems)

    # A model without a mode in its name may be taken for every mode
    for name in sorted(os.listdir(arguments.views)):
        if name.endswith('.lib') and not any(name.startswith(f'{arguments.cell}_{mode}_') for mode in arguments.modes):
            failures.append(f'{os.path.join(arguments.views, name)} names no mode')

    header = ('Mode', 'Corner', 'Clocks', 'Setup/hold/late/early', 'Missing', 'Extra', 'Cut', 'Worst check (ps)', 'Worst clock-to-output (ps)', 'Result')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    for failure in failures:
        print(f'FAIL {failure}')
    print(f'models: {len(rows)} compared, tolerance {arguments.tolerance} ps, {len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
