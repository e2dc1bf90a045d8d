#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the record and pixel vectors for the testbench
# ============================================================================

import argparse
import dataclasses
import os
import random
import sys

import dnu_model
from dnu_model import BANDS, Record

COMMAND = "python3 model/make_cases.py"
MAX_FILE_BYTES = 2 * 1024 * 1024

# Configuration file, one 32-bit value a line
CONFIG_FIELDS = (
    "line_words",
    "resolvers",
    "beats",
    "words",
    "steps_issued",
    "pending",
    "order_drop",
    "capacity_drop",
    "overlap_drop",
    "earlier_step_drop",
    "after_last_drop",
    "invalid_line_drop",
    "lines_closed",
    "drop_count",
    "close_count",
    "step_count",
    "status",
)


# ----------------------------------------------------------------------------
# Stream helpers
# ----------------------------------------------------------------------------
def shape(x0, x1, dose, prio=0, mode=1, last=0):
    return Record(x0=x0, x1=x1, dose=dose, prio=prio, mode=mode, last=last)


def on_line(records, line):
    return [dataclasses.replace(record, line=line) for record in records]


def end_line(records, line):
    """The line's records with last set on the final one, or a last-only record."""
    records = on_line(records, line)
    if records and not records[-1].last:
        records[-1] = dataclasses.replace(records[-1], last=1)
    if not records:
        records = [Record(line=line, last=1)]
    return records


def interleave(lines, generator=None):
    """Merge the lines of a step, round robin or in random band order."""
    queues = [list(records) for records in lines]
    merged = []
    while any(queues):
        if generator is None:
            for queue in queues:
                if queue:
                    merged.append(queue.pop(0))
        else:
            queue = generator.choice([queue for queue in queues if queue])
            merged.append(queue.pop(0))
    return merged


def sprinkle_empty(records, generator, rate):
    result = []
    for record in records:
        if generator.random() < rate:
            result.append(dnu_model.EMPTY_RECORD)
        result.append(record)
    return result


def random_line(generator, length, count, max_overlap, modes, prio_range, max_span):
    """Shapes of one line in non-decreasing x0, at most max_overlap deep."""
    shapes = []
    ends = []
    x0 = 0
    while len(shapes) < count:
        x0 += generator.choice([0, 1, 5, 8, 16, 23, 64])
        if x0 >= length:
            break
        ends = [end for end in ends if end > x0]
        if len(ends) >= max_overlap:
            continue
        x1 = min(x0 + generator.randint(1, max_span), 0xFFFF)
        shapes.append(shape(x0, x1, generator.randint(0, 1023),
                            prio=generator.randint(*prio_range),
                            mode=generator.choice(modes)))
        ends.append(min(x1, length))
    return shapes


# ----------------------------------------------------------------------------
# Case: directed
# ----------------------------------------------------------------------------
def directed_case():
    line_words = 32
    length = dnu_model.line_length(line_words)
    records = []

    # Step 10920, the pixel rule and the acceptance rules
    step = 10920
    pixel_rule = [
        shape(0, 8, 600),
        shape(16, 24, 101), shape(24, 32, 102),
        shape(32, 48, 300, mode=0), shape(32, 48, 700, mode=0),
        shape(48, 80, 100, prio=2), shape(56, 72, 900, prio=5),
        shape(80, 96, 300, mode=1), shape(80, 96, 700, mode=0),
    ]
    three_intervals = [shape(0, 32, 100), shape(16, 48, 200), shape(64, 80, 300)]
    eight_then_two = [shape(0, 160, dose) for dose in range(1, 9)]
    eight_then_two += [shape(160, 320, 1000), shape(160, 320, 1001)]
    eight_then_two += [shape(170, 200, 5) for _ in range(6)] + [shape(180, 190, 6)]
    capacity = [shape(16 * i, 16 * i + 16, i + 1) for i in range(256)]
    clipping = [shape(4000, 5000, 444), Record(x0=length, x1=length + 64, dose=1, last=1)]
    out_of_order = [shape(100, 200, 50), shape(50, 300, 900, last=1)]
    lines = [pixel_rule, three_intervals, eight_then_two, capacity, clipping, out_of_order]
    lines = [end_line(shapes, step * BANDS + band) for band, shapes in enumerate(lines)]
    records += interleave(lines)

    # Step 10921, steering drops while the last line of the stripe builds
    step = 10921
    lines = [end_line([shape(16 * band, 16 * band + 40, 10 + band)], step * BANDS + band)
             for band in range(BANDS)]
    records += lines[0] + lines[1]
    records.append(Record(line=10920 * BANDS + 2, x0=0, x1=64, dose=999, last=1))
    records.append(Record(line=step * BANDS + 1, x0=0, x1=64, dose=998))
    records.append(Record(line=65533, x0=0, x1=64, dose=997, last=1))
    records.append(dnu_model.EMPTY_RECORD)
    records += interleave(lines[2:])
    records.append(Record(line=step * BANDS + 5, last=1))

    # Step 0 after line 65531, band 3 left open
    step = 0
    lines = [end_line([shape(0, 4096, 20 + band, mode=band % 2)], step * BANDS + band)
             for band in range(BANDS)]
    lines[3] = on_line([shape(8, 24, 321)], 3)
    records += interleave(lines)

    # Step 2 skips step 1 and closes band 3
    step = 2
    lines = [end_line([shape(0, 16 * (band + 1), 500 + band)], step * BANDS + band)
             for band in range(BANDS)]
    records += interleave(lines)

    # Step 5 after a complete step, then a record of the finished step
    step = 5
    lines = [end_line([], step * BANDS + band) for band in range(BANDS)]
    records += interleave(lines)
    records.append(Record(line=5 * BANDS + 4, x0=0, x1=16, dose=1))

    description = "hand-worked pixel, acceptance and steering cases"
    return "directed", description, line_words, dnu_model.records_to_beats(records)


# ----------------------------------------------------------------------------
# Case: random weighted
# ----------------------------------------------------------------------------
def random_weighted_case():
    generator = random.Random(1001)
    line_words = 64
    length = dnu_model.line_length(line_words)
    first_step = generator.randrange(dnu_model.STRIPE_STEPS)
    records = []
    for offset in range(24):
        step = (first_step + offset) % dnu_model.STRIPE_STEPS
        lines = []
        for band in range(BANDS):
            shapes = random_line(generator, length, generator.randint(0, 80),
                                 8, (1,), (0, 3), 600)
            lines.append(end_line(shapes, step * BANDS + band))
        records += sprinkle_empty(interleave(lines, generator), generator, 0.05)

    description = "well-formed random lines, weighted mode, priorities 0 to 3"
    return "random_weighted", description, line_words, dnu_model.records_to_beats(records)


# ----------------------------------------------------------------------------
# Case: random mixed with stream errors
# ----------------------------------------------------------------------------
def random_mixed_case():
    generator = random.Random(2002)
    line_words = 16
    length = dnu_model.line_length(line_words)
    step = dnu_model.STRIPE_STEPS - 20
    records = []
    for _ in range(40):
        lines = []
        for band in range(BANDS):
            shapes = random_line(generator, length, generator.randint(0, 60),
                                 10, (0, 1), (0, 15), 400)

            # Shape errors
            if shapes and generator.random() < 0.3:
                position = generator.randrange(len(shapes))
                late = shapes[position]
                shapes.insert(position + 1, dataclasses.replace(late, x0=max(0, late.x0 - 40)))
            if generator.random() < 0.2:
                shapes.append(shape(length - 40, length + 200, generator.randint(0, 1023)))

            line = step * BANDS + band
            if generator.random() < 0.1:
                lines.append(on_line(shapes, line))
            elif generator.random() < 0.1:
                lines.append(on_line(shapes, line) + [Record(line=line, x0=length, x1=0xFFFF,
                                                             dose=3, last=1)])
            else:
                lines.append(end_line(shapes, line))

        merged = interleave(lines, generator)

        # Steering errors inside the step
        if merged and generator.random() < 0.3:
            earlier = (step - generator.randint(1, 30)) % dnu_model.STRIPE_STEPS
            band = generator.randrange(BANDS)
            merged.insert(generator.randint(1, len(merged)),
                          Record(line=earlier * BANDS + band, x0=0, x1=64, dose=7, last=1))
        if merged and generator.random() < 0.3:
            merged.insert(generator.randint(1, len(merged)),
                          Record(line=generator.randint(dnu_model.STRIPE_LINES, 0xFFFF),
                                 x0=16, x1=48, dose=8, last=generator.randint(0, 1)))
        if generator.random() < 0.3:
            band = generator.randrange(BANDS)
            merged.append(Record(line=step * BANDS + band, x0=0, x1=32, dose=9,
                                 last=generator.randint(0, 1)))

        records += sprinkle_empty(merged, generator, 0.1)
        step = (step + generator.choice([1, 1, 1, 2, 3])) % dnu_model.STRIPE_STEPS

    # The last step ends every line so that nothing stays pending
    lines = [end_line([shape(0, 16, band)], step * BANDS + band) for band in range(BANDS)]
    records += interleave(lines)

    description = "random lines in both modes with shape and steering errors across the wrap"
    return "random_mixed", description, line_words, dnu_model.records_to_beats(records)


# ----------------------------------------------------------------------------
# Case: full stacks at the maximum line length
# ----------------------------------------------------------------------------
def full_stack_line(generator, length):
    """Eight layers of abutting shapes, so every position is eight deep."""
    shapes = []
    for layer in range(dnu_model.MAX_OVERLAP):
        x0 = 0
        while x0 < length:
            x1 = min(x0 + generator.randint(2100, 2600), 0xFFFF)
            if x1 == x0:
                break
            shapes.append((x0, layer, shape(x0, x1, generator.randint(0, 1023),
                                            prio=generator.randint(0, 2))))
            x0 = x1
    shapes.sort(key=lambda item: (item[0], item[1]))
    return [item[2] for item in shapes]


def full_stack_case():
    generator = random.Random(3003)
    line_words = dnu_model.max_line_words()
    length = dnu_model.line_length(line_words)
    records = []
    for step in range(3):
        lines = [end_line(full_stack_line(generator, length), step * BANDS + band)
                 for band in range(BANDS)]
        records += interleave(lines)

    # A short step after the long ones
    step = 3
    lines = []
    for band in range(BANDS):
        shapes = [shape(16 * band, 16 * band + 100, 100 * band + 1),
                  shape(1000, 1100, 2, mode=0),
                  shape(65000, 65535, 1023)]
        lines.append(end_line(shapes, step * BANDS + band))
    records += interleave(lines)

    description = "eight-deep weighted stacks over 4096 pixels, then a short step"
    return "full_stack", description, line_words, dnu_model.records_to_beats(records)


# ----------------------------------------------------------------------------
# Case: the fullest first word, decided by the line's final write
# ----------------------------------------------------------------------------
def first_word_line(generator, band, word_units):
    """128 one-unit intervals in word 0, the last eleven closed by the last record.

    Seven shapes start at 0 and end at seven of 121 to 128. A one-unit shape
    at each position from 0 to 118 shares the stack with them, so each one
    after the first opens a row. The last record starts at 120 and ends at the
    eighth of 121 to 128, so its flush closes the intervals from 118 to 128
    and the line's final interval, from 128 to the line end, is the first one
    beyond word 0.
    """
    depth = dnu_model.MAX_OVERLAP
    first_end = word_units - depth + 1
    last_end = first_end + (band + 3) % depth
    long_ends = [end for end in range(first_end, word_units + 1) if end != last_end]
    chain_top = first_end - 3
    max_mode = band % 3 == 2

    def mode():
        return generator.randint(0, 1) if max_mode else 1

    def prio():
        return 1 if generator.random() < 0.85 else 2

    shapes = [shape(0, end, generator.randint(0, 1023), prio=1, mode=mode()) for end in long_ends]
    shapes += [shape(x0, x0 + 1, generator.randint(0, 1023), prio=prio(), mode=mode())
               for x0 in range(chain_top + 1)]
    shapes.append(shape(chain_top + 2, last_end, generator.randint(0, 1023), prio=1, mode=mode()))
    shapes.sort(key=lambda item: item.x0)

    edges = {0} | {record.x0 for record in shapes} | {record.x1 for record in shapes}
    if len([edge for edge in edges if edge < word_units]) != word_units:
        raise RuntimeError("first word case does not give one interval a unit in word 0")
    return shapes


def first_word_case():
    generator = random.Random(4004)
    line_words = 16
    word_units = dnu_model.RESOLVERS * dnu_model.UNITS_PER_PIXEL
    step = 700
    lines = [end_line(first_word_line(generator, band, word_units), step * BANDS + band)
             for band in range(BANDS)]
    records = interleave(lines)

    description = "128 one-unit intervals in word 0 on 120 rows, eleven closed by the last record"
    return "first_word", description, line_words, dnu_model.records_to_beats(records)


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def write_case(folder, name, description, line_words, beats):
    model = dnu_model.run(beats, line_words)
    if model.pending() is not None:
        raise RuntimeError(f"case {name} leaves step {model.pending()['step']} open")

    words = [dnu_model.pack_word(word) for word in model.words()]
    counters = model.counters
    values = {
        "line_words":        line_words,
        "resolvers":         model.resolvers,
        "beats":             len(beats),
        "words":             len(words),
        "steps_issued":      counters.steps_issued,
        "pending":           0,
        "order_drop":        counters.order_drop,
        "capacity_drop":     counters.capacity_drop,
        "overlap_drop":      counters.overlap_drop,
        "earlier_step_drop": counters.earlier_step_drop,
        "after_last_drop":   counters.after_last_drop,
        "invalid_line_drop": counters.invalid_line_drop,
        "lines_closed":      counters.lines_closed,
        "drop_count":        counters.drop_count,
        "close_count":       counters.close_count,
        "step_count":        counters.step_count,
        "status":            counters.status,
    }

    generated = f"generated by {COMMAND}, do not edit"
    summary = (f"{name}: {description}; line_words {line_words}, "
               f"resolvers {model.resolvers}, beats {len(beats)}, words {len(words)}")
    paths = []

    path = os.path.join(folder, f"{name}.hex")
    dnu_model.write_hex(path, beats, 32, [generated, summary,
                                         "one 128-bit beat a line, record slot 0 in bits 63:0"])
    paths.append(path)

    path = os.path.join(folder, f"{name}_expected.hex")
    digits = dnu_model.word_digits(model.resolvers)
    lane_bits = dnu_model.PIXEL_BITS * model.resolvers
    layout = (f"one output word a line, lane k at bits {lane_bits}k+{lane_bits - 1}:{lane_bits}k, "
              f"pixel i of a lane at 10i+9:10i")
    dnu_model.write_hex(path, words, digits, [generated, summary, layout])
    paths.append(path)

    path = os.path.join(folder, f"{name}_config.hex")
    with open(path, "w") as handle:
        handle.write(f"// {generated}\n// {summary}\n")
        for index, field in enumerate(CONFIG_FIELDS):
            handle.write(f"{values[field]:08x} // {index:2d} {field}\n")
    paths.append(path)

    for path in paths:
        size = os.path.getsize(path)
        if size > MAX_FILE_BYTES:
            raise RuntimeError(f"{path} is {size} bytes, above {MAX_FILE_BYTES}")
    return paths


CASES = (directed_case, random_weighted_case, random_mixed_case, full_stack_case, first_word_case)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    model_folder = os.path.dirname(os.path.abspath(__file__))
    default_folder = os.path.join(model_folder, "..", "tests", "cases")
    parser.add_argument("--out", default=os.path.normpath(default_folder),
                        help="folder for the vector files (default tests/cases)")
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out, exist_ok=True)
    for case in CASES:
        for path in write_case(arguments.out, *case()):
            print(f"{path} {os.path.getsize(path)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
