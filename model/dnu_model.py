#!/usr/bin/env python3
# ============================================================================
# dnu_model.py : bit-exact reference model of the dose normalizer
# ============================================================================

import argparse
import dataclasses
import sys

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
RESOLVERS       = 8
BANDS           = 6
PIXEL_BITS      = 10
UNITS_PER_PIXEL = 16
MAX_PIXELS      = 4096
MAX_SHAPES      = 255
MAX_OVERLAP     = 8
STRIPE_LINES    = 65532
STRIPE_STEPS    = 10922
LATER_STEPS     = 5460

RECORD_BITS     = 64
BEAT_BITS       = 128

# Record fields, from bit 0: name, width
RECORD_FIELDS = (
    ("line", 16),
    ("x0",   16),
    ("x1",   16),
    ("dose", 10),
    ("prio",  4),
    ("mode",  1),
    ("last",  1),
)

# STATUS register bits kept by the core
STATUS_ORDER_DROP    = 1 << 1
STATUS_OVERLAP_DROP  = 1 << 2
STATUS_CAPACITY_DROP = 1 << 3
STATUS_STEP_DROP     = 1 << 4
STATUS_LINE_CLOSED   = 1 << 5
STATUS_DOSE_CLAMPED  = 1 << 6

# DOSE_LIMIT register
DOSE_LIMIT_RESET     = 0x3FF


# ----------------------------------------------------------------------------
# Records and beats
# ----------------------------------------------------------------------------
@dataclasses.dataclass(frozen=True)
class Record:
    line: int = 0
    x0:   int = 0
    x1:   int = 0
    dose: int = 0
    prio: int = 0
    mode: int = 0
    last: int = 0


EMPTY_RECORD = Record()


def pack_record(record):
    value = 0
    offset = 0
    for name, width in RECORD_FIELDS:
        field = getattr(record, name)
        if not 0 <= field < (1 << width):
            raise ValueError(f"record field {name}={field} does not fit {width} bits")
        value |= field << offset
        offset += width
    return value


def unpack_record(value):
    if not 0 <= value < (1 << RECORD_BITS):
        raise ValueError(f"record value {value:#x} does not fit 64 bits")
    fields = {}
    offset = 0
    for name, width in RECORD_FIELDS:
        fields[name] = (value >> offset) & ((1 << width) - 1)
        offset += width
    return Record(**fields)


def pack_beat(lower, upper=EMPTY_RECORD):
    return pack_record(lower) | (pack_record(upper) << RECORD_BITS)


def unpack_beat(value):
    if not 0 <= value < (1 << BEAT_BITS):
        raise ValueError(f"beat value {value:#x} does not fit 128 bits")
    lower = unpack_record(value & ((1 << RECORD_BITS) - 1))
    upper = unpack_record(value >> RECORD_BITS)
    return lower, upper


def records_to_beats(records):
    """Pair records into beats, lower slot first, padding with an empty slot."""
    beats = []
    for index in range(0, len(records), 2):
        lower = records[index]
        upper = records[index + 1] if index + 1 < len(records) else EMPTY_RECORD
        beats.append(pack_beat(lower, upper))
    return beats


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
def max_line_words(resolvers=RESOLVERS):
    return MAX_PIXELS // resolvers


def register_line_words(value, resolvers=RESOLVERS):
    """Value that the LINE_WORDS register stores for a write of value."""
    stored = value & 0x3FF
    if stored == 0:
        return 1
    return min(stored, max_line_words(resolvers))


def register_dose_limit(value):
    """Value that the DOSE_LIMIT register stores for a write of value."""
    return value & DOSE_LIMIT_RESET


def check_dose_limit(dose_limit):
    if not 0 <= dose_limit <= DOSE_LIMIT_RESET:
        raise ValueError(f"dose_limit {dose_limit} outside 0..{DOSE_LIMIT_RESET}")


def line_length(line_words, resolvers=RESOLVERS):
    return line_words * resolvers * UNITS_PER_PIXEL


def check_line_words(line_words, resolvers):
    if not 1 <= line_words <= max_line_words(resolvers):
        raise ValueError(f"line_words {line_words} outside 1..{max_line_words(resolvers)}")


def clip_shape(record, length):
    """Clipped (x0, x1) of the record's shape, or None if it carries none."""
    x1 = min(record.x1, length)
    if record.x0 >= x1:
        return None
    return record.x0, x1


def is_empty_slot(record, length):
    return clip_shape(record, length) is None and not record.last


# ----------------------------------------------------------------------------
# Pixel rule
# ----------------------------------------------------------------------------
def coverage(x0, x1, pixel):
    start = max(x0, pixel * UNITS_PER_PIXEL)
    end = min(x1, (pixel + 1) * UNITS_PER_PIXEL)
    return max(0, end - start)


def weighted_dose(weighted_sum, cover_sum):
    return (2 * weighted_sum + cover_sum) // (2 * cover_sum)


def resolve_pixel(covers):
    """Dose of one pixel from (dose, prio, mode, cover) tuples; cover 0 is ignored."""
    covered = [entry for entry in covers if entry[3] > 0]
    if not covered:
        return 0
    top_prio = max(entry[1] for entry in covered)
    top_set = [entry for entry in covered if entry[1] == top_prio]
    if all(entry[2] == 1 for entry in top_set):
        weighted_sum = sum(entry[0] * entry[3] for entry in top_set)
        cover_sum = sum(entry[3] for entry in top_set)
        return weighted_dose(weighted_sum, cover_sum)
    return max(entry[0] for entry in top_set)


def apply_ceiling(doses, dose_limit):
    """Doses after the ceiling, and whether the ceiling lowered any of them."""
    limited = [min(dose, dose_limit) for dose in doses]
    lowered = any(dose > dose_limit for dose in doses)
    return limited, lowered


# ----------------------------------------------------------------------------
# Line builder, acceptance rules in arrival order
# ----------------------------------------------------------------------------
@dataclasses.dataclass(frozen=True)
class Shape:
    x0:   int
    x1:   int
    dose: int
    prio: int
    mode: int


class LineBuilder:
    def __init__(self, length):
        self.length = length
        self.shapes = []
        self.active_ends = []
        self.order_drop = 0
        self.capacity_drop = 0
        self.overlap_drop = 0

    def offer(self, record):
        """Apply the acceptance rules; returns accepted, order, capacity, overlap or none."""
        clipped = clip_shape(record, self.length)
        if clipped is None:
            return "none"
        x0, x1 = clipped

        if self.shapes and x0 < self.shapes[-1].x0:
            self.order_drop += 1
            return "order"

        if len(self.shapes) >= MAX_SHAPES:
            self.capacity_drop += 1
            return "capacity"

        overlapping = [end for end in self.active_ends if end > x0]
        if len(overlapping) >= MAX_OVERLAP:
            self.overlap_drop += 1
            return "overlap"

        # Ends at or before an accepted x0 can never overlap a later shape
        self.active_ends = overlapping + [x1]
        self.shapes.append(Shape(x0, x1, record.dose, record.prio, record.mode))
        return "accepted"

    def pixels(self, pixel_count):
        top_prio = [-1] * pixel_count
        weighted_sum = [0] * pixel_count
        cover_sum = [0] * pixel_count
        max_dose = [0] * pixel_count
        all_weighted = [True] * pixel_count

        for shape in self.shapes:
            first = shape.x0 // UNITS_PER_PIXEL
            final = (shape.x1 - 1) // UNITS_PER_PIXEL
            for pixel in range(first, final + 1):
                cover = coverage(shape.x0, shape.x1, pixel)
                if shape.prio > top_prio[pixel]:
                    top_prio[pixel] = shape.prio
                    weighted_sum[pixel] = 0
                    cover_sum[pixel] = 0
                    max_dose[pixel] = 0
                    all_weighted[pixel] = True
                if shape.prio == top_prio[pixel]:
                    weighted_sum[pixel] += shape.dose * cover
                    cover_sum[pixel] += cover
                    max_dose[pixel] = max(max_dose[pixel], shape.dose)
                    all_weighted[pixel] = all_weighted[pixel] and shape.mode == 1

        result = []
        for pixel in range(pixel_count):
            if cover_sum[pixel] == 0:
                result.append(0)
            elif all_weighted[pixel]:
                result.append(weighted_dose(weighted_sum[pixel], cover_sum[pixel]))
            else:
                result.append(max_dose[pixel])
        return result


def line_pixels(records, line_words, resolvers=RESOLVERS):
    """Pixels of one line built from its records in arrival order.

    The line and last fields are not looked at: every record given belongs
    to the line.
    """
    check_line_words(line_words, resolvers)
    builder = LineBuilder(line_length(line_words, resolvers))
    for record in records:
        builder.offer(record)
    return builder.pixels(line_words * resolvers)


# ----------------------------------------------------------------------------
# Counters kept by the top
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Counters:
    order_drop:        int = 0
    capacity_drop:     int = 0
    overlap_drop:      int = 0
    earlier_step_drop: int = 0
    after_last_drop:   int = 0
    invalid_line_drop: int = 0
    lines_closed:      int = 0
    steps_issued:      int = 0
    clamped_words:     int = 0

    @property
    def shape_drop(self):
        return self.order_drop + self.capacity_drop + self.overlap_drop

    @property
    def step_drop(self):
        return self.earlier_step_drop + self.after_last_drop + self.invalid_line_drop

    @property
    def drop_count(self):
        return min(self.shape_drop + self.step_drop, 0xFFFF)

    @property
    def close_count(self):
        return min(self.lines_closed, 0xFFFF)

    @property
    def step_count(self):
        return self.steps_issued & 0xFFFF

    @property
    def status(self):
        """Sticky STATUS bits 1 to 6, with no clear since reset."""
        value = 0
        if self.order_drop:
            value |= STATUS_ORDER_DROP
        if self.overlap_drop:
            value |= STATUS_OVERLAP_DROP
        if self.capacity_drop:
            value |= STATUS_CAPACITY_DROP
        if self.step_drop:
            value |= STATUS_STEP_DROP
        if self.lines_closed:
            value |= STATUS_LINE_CLOSED
        if self.clamped_words:
            value |= STATUS_DOSE_CLAMPED
        return value


# ----------------------------------------------------------------------------
# Steering and steps
# ----------------------------------------------------------------------------
@dataclasses.dataclass(frozen=True)
class StepOutput:
    step:    int
    lines:   tuple
    clamped: tuple


class DoseNormalizer:
    """The core from its reset: steering, six bands and the step sequence."""

    def __init__(self, line_words=None, resolvers=RESOLVERS, dose_limit=DOSE_LIMIT_RESET):
        if line_words is None:
            line_words = max_line_words(resolvers)
        check_line_words(line_words, resolvers)
        check_dose_limit(dose_limit)
        self.line_words = line_words
        self.resolvers = resolvers
        self.dose_limit = dose_limit
        self.length = line_length(line_words, resolvers)
        self.counters = Counters()
        self.steps = []
        self.current_step = None
        self.seen_last = [False] * BANDS
        self.complete = False
        self.builders = [LineBuilder(self.length) for _ in range(BANDS)]
        self.finished = [None] * BANDS

    # Input
    def feed_beats(self, beats):
        for beat in beats:
            self.feed_beat(beat)
        return self

    def feed_beat(self, beat):
        lower, upper = unpack_beat(beat)
        self.feed_record(lower)
        self.feed_record(upper)

    def feed_records(self, records):
        for record in records:
            self.feed_record(record)
        return self

    def feed_record(self, record):
        if is_empty_slot(record, self.length):
            return

        if record.line >= STRIPE_LINES:
            self.counters.invalid_line_drop += 1
            return

        band = record.line % BANDS
        step = record.line // BANDS

        if self.current_step is None:
            self.start_step(step)

        distance = (step - self.current_step) % STRIPE_STEPS
        if distance == 0:
            if self.seen_last[band]:
                self.counters.after_last_drop += 1
                return
        elif distance <= LATER_STEPS:
            self.close_current_step()
            self.start_step(step)
        else:
            self.counters.earlier_step_drop += 1
            return

        self.send(band, record)

    # Band traffic
    def start_step(self, step):
        self.current_step = step
        self.seen_last = [False] * BANDS
        self.complete = False

    def close_current_step(self):
        if self.complete:
            return
        for band in range(BANDS):
            if not self.seen_last[band]:
                self.counters.lines_closed += 1
                self.send(band, Record(line=self.current_step * BANDS + band, last=1))

    def send(self, band, record):
        builder = self.builders[band]
        outcome = builder.offer(record)
        if outcome == "order":
            self.counters.order_drop += 1
        elif outcome == "capacity":
            self.counters.capacity_drop += 1
        elif outcome == "overlap":
            self.counters.overlap_drop += 1

        if not record.last:
            return

        self.finished[band] = builder.pixels(self.line_words * self.resolvers)
        self.builders[band] = LineBuilder(self.length)
        self.seen_last[band] = True
        if all(self.seen_last):
            self.issue_step()

    def issue_step(self):
        # Dose ceiling, one clamp flag per word
        lines = []
        lowered = [[False] * self.line_words for _ in range(BANDS)]
        for band, line in enumerate(self.finished):
            limited = []
            for word in range(self.line_words):
                first = word * self.resolvers
                doses, lowered[band][word] = apply_ceiling(line[first:first + self.resolvers],
                                                           self.dose_limit)
                limited += doses
            lines.append(limited)
        clamped = tuple(any(lowered[band][word] for band in range(BANDS))
                        for word in range(self.line_words))

        self.steps.append(StepOutput(self.current_step, tuple(lines), clamped))
        self.counters.clamped_words += sum(clamped)
        self.finished = [None] * BANDS
        self.counters.steps_issued += 1
        self.complete = True

    # Results
    def words(self):
        """Output words in order, each a list of six lanes of resolver doses."""
        result = []
        for step in self.steps:
            for word in range(self.line_words):
                first = word * self.resolvers
                lanes = [list(line[first:first + self.resolvers]) for line in step.lines]
                result.append(lanes)
        return result

    def words_clamped(self):
        """One flag per output word, in order: a dose of the word was lowered."""
        return [flag for step in self.steps for flag in step.clamped]

    def pending(self):
        """The open step, or None: a step whose six lines have not all ended."""
        if self.current_step is None or self.complete:
            return None
        bands = [band for band in range(BANDS) if self.seen_last[band]]
        return {"step": self.current_step, "bands_ended": bands}


def run(beats, line_words=None, resolvers=RESOLVERS, dose_limit=DOSE_LIMIT_RESET):
    return DoseNormalizer(line_words, resolvers, dose_limit).feed_beats(beats)


# ----------------------------------------------------------------------------
# Output words
# ----------------------------------------------------------------------------
def pack_word(lanes, resolvers=RESOLVERS):
    value = 0
    for lane, doses in enumerate(lanes):
        if len(doses) != resolvers:
            raise ValueError(f"lane {lane} holds {len(doses)} doses, not {resolvers}")
        for pixel, dose in enumerate(doses):
            if not 0 <= dose < (1 << PIXEL_BITS):
                raise ValueError(f"dose {dose} does not fit {PIXEL_BITS} bits")
            value |= dose << (PIXEL_BITS * (lane * resolvers + pixel))
    return value


def unpack_word(value, resolvers=RESOLVERS):
    lanes = []
    for lane in range(BANDS):
        doses = []
        for pixel in range(resolvers):
            doses.append((value >> (PIXEL_BITS * (lane * resolvers + pixel))) & 0x3FF)
        lanes.append(doses)
    return lanes


def word_digits(resolvers=RESOLVERS):
    return (BANDS * resolvers * PIXEL_BITS + 3) // 4


# ----------------------------------------------------------------------------
# Hex files in the simulator's memory format
# ----------------------------------------------------------------------------
def read_hex(path):
    values = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("//")[0].strip().replace("_", "")
            if not text:
                continue
            if text.startswith("@"):
                raise ValueError(f"{path}:{number}: address lines are not supported")
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex value: {text!r}") from None
    return values


def write_hex(path, values, digits, header_lines):
    with open(path, "w") as handle:
        for line in header_lines:
            handle.write(f"// {line}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def summary_lines(model):
    counters = model.counters
    lines = [
        f"line_words        {model.line_words}",
        f"resolvers         {model.resolvers}",
        f"dose_limit        {model.dose_limit:#05x}",
        f"steps_issued      {counters.steps_issued}",
        f"words             {len(model.steps) * model.line_words}",
        f"order_drop        {counters.order_drop}",
        f"capacity_drop     {counters.capacity_drop}",
        f"overlap_drop      {counters.overlap_drop}",
        f"earlier_step_drop {counters.earlier_step_drop}",
        f"after_last_drop   {counters.after_last_drop}",
        f"invalid_line_drop {counters.invalid_line_drop}",
        f"lines_closed      {counters.lines_closed}",
        f"clamped_words     {counters.clamped_words}",
        f"DROP_COUNT        {counters.drop_count:#06x}",
        f"CLOSE_COUNT       {counters.close_count:#06x}",
        f"STEP_COUNT        {counters.step_count:#06x}",
        f"STATUS            {counters.status:#06x}",
    ]
    pending = model.pending()
    if pending is None:
        lines.append("pending           none")
    else:
        lines.append(f"pending           step {pending['step']}, "
                     f"bands ended {pending['bands_ended']}")
    return lines


def compare_words(expected, actual, resolvers):
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        if index >= len(expected) or index >= len(actual):
            mismatches.append(f"word {index}: count differs "
                              f"({len(expected)} expected, {len(actual)} given)")
            break
        if expected[index] != actual[index]:
            want = unpack_word(expected[index], resolvers)
            have = unpack_word(actual[index], resolvers)
            for lane in range(BANDS):
                for pixel in range(resolvers):
                    if want[lane][pixel] != have[lane][pixel]:
                        mismatches.append(f"word {index} lane {lane} pixel {pixel}: "
                                          f"expected {want[lane][pixel]}, "
                                          f"given {have[lane][pixel]}")
    return mismatches


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run beats through the reference model of the dose normalizer "
                    "and print its counters.")
    parser.add_argument("beats",
                        help="hex file of 128-bit beats, one a line, // comments allowed")
    parser.add_argument("--line-words", type=int, default=None,
                        help="words per line (default: the maximum, 4096 / resolvers)")
    parser.add_argument("--resolvers", type=int, default=RESOLVERS,
                        help=f"pixels per word and lane (default {RESOLVERS})")
    parser.add_argument("--dose-limit", type=lambda text: int(text, 0), default=DOSE_LIMIT_RESET,
                        help=f"working dose limit, 0 to {DOSE_LIMIT_RESET:#x} "
                             f"(default {DOSE_LIMIT_RESET:#x})")
    parser.add_argument("--write", metavar="FILE",
                        help="write the expected output words to FILE")
    parser.add_argument("--compare", metavar="FILE",
                        help="compare the output words in FILE with the model's")
    arguments = parser.parse_args(argv)

    if not 0 <= arguments.dose_limit <= DOSE_LIMIT_RESET:
        parser.error(f"--dose-limit must lie in 0..{DOSE_LIMIT_RESET:#x}")

    beats = read_hex(arguments.beats)
    model = run(beats, arguments.line_words, arguments.resolvers, arguments.dose_limit)
    words = [pack_word(word, model.resolvers) for word in model.words()]
    for line in summary_lines(model):
        print(line)

    if arguments.write:
        header = [f"python3 model/dnu_model.py {arguments.beats} "
                  f"--line-words {model.line_words} --resolvers {model.resolvers} "
                  f"--dose-limit {model.dose_limit:#05x}",
                  f"words {len(words)}"]
        write_hex(arguments.write, words, word_digits(model.resolvers), header)

    if arguments.compare:
        mismatches = compare_words(words, read_hex(arguments.compare), model.resolvers)
        for line in mismatches[:20]:
            print(f"MISMATCH {line}")
        if mismatches:
            print(f"FAIL {len(mismatches)} mismatches")
            return 1
        print(f"PASS {len(words)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
