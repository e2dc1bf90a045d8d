# ============================================================================
# test_dnu_model.py : hand-worked and random tests of the model
# ============================================================================

import dataclasses
import fractions
import math
import os
import random

import pytest

import dnu_model
import make_cases
from dnu_model import Record, line_pixels


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def shape(x0, x1, dose, prio=0, mode=1, last=0, line=0):
    return Record(line=line, x0=x0, x1=x1, dose=dose, prio=prio, mode=mode, last=last)


def step_records(step, shapes_by_band=None):
    """Records of one step, band after band, each line ended by its last record."""
    shapes_by_band = shapes_by_band or {}
    records = []
    for band in range(dnu_model.BANDS):
        line = step * dnu_model.BANDS + band
        for item in shapes_by_band.get(band, []):
            records.append(dataclass_replace(item, line=line))
        records.append(Record(line=line, last=1))
    return records


def dataclass_replace(record, **changes):
    return dataclasses.replace(record, **changes)


def run_records(records, line_words=1, dose_limit=dnu_model.DOSE_LIMIT_RESET):
    model = dnu_model.DoseNormalizer(line_words, dose_limit=dose_limit)
    model.feed_beats(dnu_model.records_to_beats(records))
    return model


def direct_pixels(shapes, pixel_count):
    """Section 2 pixel rule evaluated directly, with exact rational rounding."""
    result = []
    for pixel in range(pixel_count):
        covers = []
        for item in shapes:
            cover = dnu_model.coverage(item.x0, item.x1, pixel)
            if cover > 0:
                covers.append((item.dose, item.prio, item.mode, cover))
        if not covers:
            result.append(0)
            continue
        top = max(entry[1] for entry in covers)
        top_set = [entry for entry in covers if entry[1] == top]
        if all(entry[2] == 1 for entry in top_set):
            mean = fractions.Fraction(sum(entry[0] * entry[3] for entry in top_set),
                                      sum(entry[3] for entry in top_set))
            result.append(math.floor(mean + fractions.Fraction(1, 2)))
        else:
            result.append(max(entry[0] for entry in top_set))
    return result


def random_line(generator, length, count, modes=(0, 1), group_size=1):
    """Sorted shapes of one line with at most eight overlapping anywhere."""
    shapes = []
    ends = []
    x0 = 0
    while len(shapes) < count and x0 < length:
        x0 += generator.choice([0, 0, 1, 3, 8, 16, 40])
        if x0 >= length:
            break
        for _ in range(group_size):
            ends = [end for end in ends if end > x0]
            if len(ends) >= dnu_model.MAX_OVERLAP or len(shapes) >= count:
                break
            x1 = x0 + generator.randint(1, 300)
            shapes.append(shape(x0, x1, generator.randint(0, 1023),
                                prio=generator.randint(0, 15),
                                mode=generator.choice(modes)))
            ends.append(min(x1, length))
    return shapes


# ----------------------------------------------------------------------------
# Records and words
# ----------------------------------------------------------------------------
def test_record_layout():
    record = Record(line=0x1234, x0=0x5678, x1=0x9ABC, dose=0x3FF, prio=0xA, mode=1, last=1)
    value = dnu_model.pack_record(record)
    assert value == 0xEBFF_9ABC_5678_1234
    assert dnu_model.unpack_record(value) == record


def test_beat_lower_slot_first():
    first = shape(0, 16, 5, line=7)
    second = shape(16, 32, 6, line=8)
    beat = dnu_model.pack_beat(first, second)
    assert beat & ((1 << 64) - 1) == dnu_model.pack_record(first)
    assert dnu_model.unpack_beat(beat) == (first, second)


def test_record_field_range():
    with pytest.raises(ValueError):
        dnu_model.pack_record(Record(dose=1024))


def test_word_layout():
    lanes = [[0] * 8 for _ in range(6)]
    lanes[0][0] = 0x001
    lanes[0][1] = 0x3FF
    lanes[5][7] = 0x155
    value = dnu_model.pack_word(lanes)
    assert value == 0x001 | 0x3FF << 10 | 0x155 << 470
    assert dnu_model.unpack_word(value) == lanes
    assert dnu_model.word_digits() == 120


def test_line_words_register():
    assert dnu_model.register_line_words(0) == 1
    assert dnu_model.register_line_words(513) == 512
    assert dnu_model.register_line_words(1023, resolvers=10) == 409
    assert dnu_model.line_length(512) == 65536


# ----------------------------------------------------------------------------
# Pixel rule, hand-worked
# ----------------------------------------------------------------------------
def test_half_pixel_shape():
    # c = 8: S = 4800, C = 8, (9600 + 8) // 16 = 600
    assert line_pixels([shape(0, 8, 600)], 1) == [600, 0, 0, 0, 0, 0, 0, 0]
    assert line_pixels([shape(4, 12, 600, mode=0)], 1) == [600, 0, 0, 0, 0, 0, 0, 0]


def test_weighted_rounding_tie():
    # 101 and 102 at c = 8 each: S = 1624, C = 16, 101.5 rounds up to 102
    pixels = line_pixels([shape(0, 8, 101), shape(8, 16, 102)], 1)
    assert pixels[0] == 102

    # 100 at c = 4, 103 at c = 12: S = 1636, C = 16, 102.25 gives 102
    pixels = line_pixels([shape(0, 4, 100), shape(4, 16, 103)], 1)
    assert pixels[0] == 102

    # 1 and 2 at c = 1 each: 1.5 gives 2, 1 and 2 at c = 3 and 1 give 1.25, so 1
    assert line_pixels([shape(0, 1, 1), shape(1, 2, 2)], 1)[0] == 2
    assert line_pixels([shape(0, 3, 1), shape(3, 4, 2)], 1)[0] == 1


def test_max_mode():
    pixels = line_pixels([shape(0, 16, 300, mode=0), shape(0, 16, 700, mode=0)], 1)
    assert pixels[0] == 700


def test_higher_priority_hides_lower():
    # B covers half of pixels 0 and 1 and still hides A there
    records = [shape(0, 32, 100, prio=2), shape(8, 24, 900, prio=5)]
    assert line_pixels(records, 1) == [900, 900, 0, 0, 0, 0, 0, 0]


def test_mixed_modes_in_top_set():
    # weighted would give 500; one max-mode shape in the top set gives max
    records = [shape(0, 16, 300, mode=1), shape(0, 16, 700, mode=0)]
    assert line_pixels(records, 1)[0] == 700

    # a max-mode shape below the top priority leaves the pixel weighted
    records = [shape(0, 16, 300, prio=3), shape(0, 16, 700, prio=3),
               shape(0, 16, 1000, prio=1, mode=0)]
    assert line_pixels(records, 1)[0] == 500


def test_three_intervals_close_together():
    # A [0,32) 100, B [16,48) 200, C [64,80) 300: pixel 3 [48,64) is uncovered
    records = [shape(0, 32, 100), shape(16, 48, 200), shape(64, 80, 300)]
    assert line_pixels(records, 1) == [100, 150, 200, 0, 300, 0, 0, 0]


def test_end_equal_to_start_is_no_overlap():
    # eight shapes [0,160) doses 1..8: S = 576, C = 128, (1152 + 128) // 256 = 5
    records = [shape(0, 160, dose) for dose in range(1, 9)]
    records.append(shape(160, 320, 1000))
    records.append(shape(160, 320, 1001))
    builder = dnu_model.LineBuilder(dnu_model.line_length(4))
    outcomes = [builder.offer(record) for record in records]
    assert outcomes == ["accepted"] * 10
    pixels = builder.pixels(32)
    assert pixels[0:10] == [5] * 10
    assert pixels[10:20] == [1001] * 10
    assert pixels[20:32] == [0] * 12


def test_capacity_255_and_256_shapes():
    records = [shape(16 * i, 16 * i + 16, i + 1) for i in range(256)]
    pixels = line_pixels(records[:255], 32)
    assert pixels == [i + 1 for i in range(255)] + [0]

    builder = dnu_model.LineBuilder(dnu_model.line_length(32))
    outcomes = [builder.offer(record) for record in records]
    assert outcomes[:255] == ["accepted"] * 255
    assert outcomes[255] == "capacity"
    assert builder.capacity_drop == 1
    assert line_pixels(records, 32)[255] == 0


def test_ninth_overlap_dropped():
    records = [shape(0, 64, 10 * (i + 1)) for i in range(8)]
    records.append(shape(32, 96, 1000))
    records.append(shape(64, 96, 7))
    builder = dnu_model.LineBuilder(dnu_model.line_length(1))
    outcomes = [builder.offer(record) for record in records]
    assert outcomes == ["accepted"] * 8 + ["overlap", "accepted"]
    # doses 10..80 weighted: mean 45
    assert builder.pixels(8) == [45, 45, 45, 45, 7, 7, 0, 0]


def test_clipping_at_line_end():
    # L = 128: [120,200) is [120,128), pixel 7 c = 8; x0 = 128 carries no shape
    records = [shape(120, 200, 333), shape(128, 140, 999)]
    builder = dnu_model.LineBuilder(128)
    assert [builder.offer(record) for record in records] == ["accepted", "none"]
    assert builder.pixels(8) == [0, 0, 0, 0, 0, 0, 0, 333]
    assert builder.shapes[0].x1 == 128


def test_clipped_end_counts_for_overlap():
    # eight shapes running past L are still open at x0 = 127
    records = [shape(100, 60000, 1) for _ in range(8)] + [shape(127, 128, 2)]
    builder = dnu_model.LineBuilder(128)
    assert [builder.offer(record) for record in records][-1] == "overlap"


def test_dropped_shape_changes_nothing():
    records = [shape(32, 64, 400), shape(16, 48, 1000)]
    assert line_pixels(records, 1) == [0, 0, 400, 400, 0, 0, 0, 0]


# ----------------------------------------------------------------------------
# Steering and steps, hand-worked
# ----------------------------------------------------------------------------
def test_single_step():
    records = step_records(4, {0: [shape(0, 16, 11)], 5: [shape(112, 128, 22)]})
    model = run_records(records)
    assert model.counters.steps_issued == 1
    assert [step.step for step in model.steps] == [4]
    word = model.words()[0]
    assert word[0] == [11, 0, 0, 0, 0, 0, 0, 0]
    assert word[5] == [0, 0, 0, 0, 0, 0, 0, 22]
    assert word[1:5] == [[0] * 8] * 4
    assert model.pending() is None


def test_out_of_order_record_with_last():
    records = step_records(0, {0: [shape(100, 200, 50)]})
    # band 0 ends with an out-of-order record that carries last
    records[1] = shape(50, 300, 900, last=1, line=0)
    model = run_records(records, line_words=2)
    assert model.counters.order_drop == 1
    assert model.counters.lines_closed == 0
    assert model.counters.steps_issued == 1
    lanes = model.words()
    band0 = lanes[0][0] + lanes[1][0]
    # [100,200) covers pixels 6 (c = 12) to 12 (c = 8)
    assert band0 == [0] * 6 + [50] * 7 + [0] * 3
    assert model.counters.status == dnu_model.STATUS_ORDER_DROP


def test_line_65531_then_line_0():
    records = step_records(10921, {5: [shape(0, 16, 77)]})
    records += step_records(0, {0: [shape(0, 16, 88)]})
    records += step_records(1, {0: [shape(0, 16, 99)]})
    model = run_records(records)
    assert records[5].line == 65531
    assert records[7].line == 0
    assert [step.step for step in model.steps] == [10921, 0, 1]
    assert model.counters.step_drop == 0
    assert model.counters.lines_closed == 0
    words = model.words()
    assert words[0][5][0] == 77
    assert words[1][0][0] == 88
    assert words[2][0][0] == 99


def test_skipped_step_after_complete_step():
    records = step_records(0) + step_records(3, {2: [shape(0, 8, 5)]})
    model = run_records(records)
    assert [step.step for step in model.steps] == [0, 3]
    assert model.counters.lines_closed == 0
    assert model.counters.steps_issued == 2


def test_skipped_step_closes_open_lines():
    records = step_records(0, {2: [shape(0, 16, 500)]})
    # band 2 never sees last in step 0; its shape still comes out
    records = [record for record in records if not (record.line == 2 and record.last)]
    records += step_records(2)
    model = run_records(records)
    assert [step.step for step in model.steps] == [0, 2]
    assert model.counters.lines_closed == 1
    assert model.counters.close_count == 1
    assert model.words()[0][2][0] == 500
    assert model.counters.status == dnu_model.STATUS_LINE_CLOSED


def test_all_six_lines_closed():
    records = [shape(0, 16, 9, line=0)] + step_records(1)
    model = run_records(records)
    assert model.counters.lines_closed == 6
    assert model.words()[0][0][0] == 9


def test_earlier_step_record():
    records = step_records(5)[:3]
    records.append(shape(0, 16, 600, line=4 * 6 + 1, last=1))
    records += step_records(5)[3:]
    model = run_records(records)
    assert model.counters.earlier_step_drop == 1
    assert model.counters.step_drop == 1
    assert model.counters.drop_count == 1
    assert model.words()[0][1] == [0] * 8


def test_step_ring_halves():
    # from step 0, d = 5460 is later and d = 5461 is earlier
    model = run_records([shape(0, 16, 1, line=0), shape(0, 16, 1, line=5461 * 6)])
    assert model.counters.earlier_step_drop == 1
    assert model.current_step == 0
    model = run_records([shape(0, 16, 1, line=0), shape(0, 16, 1, line=5460 * 6)])
    assert model.counters.lines_closed == 6
    assert model.current_step == 5460


def test_records_after_last():
    records = step_records(0)
    records.insert(2, shape(0, 16, 700, line=1))
    records.insert(3, Record(line=1, last=1))
    model = run_records(records)
    assert model.counters.after_last_drop == 2
    assert model.words()[0][1] == [0] * 8
    assert model.counters.steps_issued == 1


def test_record_after_complete_step():
    records = step_records(0) + [shape(0, 16, 1, line=3)]
    model = run_records(records)
    assert model.counters.after_last_drop == 1
    assert model.pending() is None


def test_invalid_line():
    records = [shape(0, 16, 1, line=65533)] + step_records(0)
    records.append(shape(0, 16, 1, line=65532, last=1))
    records.append(Record(line=65535))
    model = run_records(records)
    assert model.counters.invalid_line_drop == 2
    assert model.counters.status == dnu_model.STATUS_STEP_DROP
    assert model.steps[0].step == 0


def test_empty_slots_ignored():
    records = [Record(line=60), Record(line=65535), shape(130, 200, 5, line=30)]
    records += step_records(0)
    model = run_records(records)
    assert model.counters.step_drop == 0
    assert model.steps[0].step == 0


def test_open_step_is_pending():
    records = step_records(3)[:-1]
    model = run_records(records)
    assert model.words() == []
    assert model.pending() == {"step": 3, "bands_ended": [0, 1, 2, 3, 4]}


def test_counters_saturate_and_wrap():
    counters = dnu_model.Counters(order_drop=70000, lines_closed=65536, steps_issued=65537)
    assert counters.drop_count == 0xFFFF
    assert counters.close_count == 0xFFFF
    assert counters.step_count == 1


def test_other_resolver_count():
    model = dnu_model.DoseNormalizer(line_words=2, resolvers=4)
    model.feed_records(step_records(0, {3: [shape(64, 80, 123)]}))
    words = model.words()
    assert len(words) == 2
    assert words[1][3] == [123, 0, 0, 0]


def test_command_line(tmp_path, capsys):
    beats = dnu_model.records_to_beats(step_records(0, {0: [shape(0, 16, 5)]}))
    beats_path = tmp_path / "beats.hex"
    words_path = tmp_path / "words.hex"
    dnu_model.write_hex(beats_path, beats, 32, ["test beats"])
    assert dnu_model.main([str(beats_path), "--line-words", "1",
                           "--write", str(words_path)]) == 0
    assert dnu_model.read_hex(words_path) == [5]
    assert dnu_model.main([str(beats_path), "--line-words", "1",
                           "--compare", str(words_path)]) == 0
    dnu_model.write_hex(words_path, [6], 120, [])
    assert dnu_model.main([str(beats_path), "--line-words", "1",
                           "--compare", str(words_path)]) == 1
    assert "MISMATCH word 0 lane 0 pixel 0: expected 5, given 6" in capsys.readouterr().out


# ----------------------------------------------------------------------------
# Dose ceiling, hand-worked
# ----------------------------------------------------------------------------
# One word in both modes, resolved to 500 700 0 1 1023 102 600 250
MIXED_WORD = [
    shape(0, 16, 100),
    shape(0, 16, 900),
    shape(16, 32, 300, mode=0),
    shape(16, 32, 700, mode=0),
    shape(48, 64, 1),
    shape(64, 80, 1023, mode=0),
    shape(80, 88, 101),
    shape(88, 96, 102),
    shape(96, 112, 600, mode=0),
    shape(112, 128, 250),
]
MIXED_RESOLVED = [500, 700, 0, 1, 1023, 102, 600, 250]


def test_mixed_word_resolves_as_worked():
    assert line_pixels(MIXED_WORD, 1) == MIXED_RESOLVED


def test_limit_3ff_leaves_every_dose():
    records = step_records(0, {0: MIXED_WORD, 5: [shape(0, 128, 1023, mode=0)]})
    model = run_records(records, dose_limit=0x3FF)
    word = model.words()[0]
    assert word[0] == MIXED_RESOLVED
    assert word[5] == [1023] * 8
    assert word[1:5] == [[0] * 8] * 4
    assert model.words_clamped() == [False]
    assert model.counters.clamped_words == 0
    assert model.counters.status == 0


def test_default_limit_is_3ff():
    assert dnu_model.DoseNormalizer(1).dose_limit == 0x3FF
    assert dnu_model.DOSE_LIMIT_RESET == 0x3FF


@pytest.mark.parametrize("dose_limit, expected", [
    # weighted 500 and 102 stay under a limit of 600, max 700 and 1023 come down
    (600,   [500, 600, 0, 1, 600, 102, 600, 250]),
    # equal doses (weighted 500) stay, max 600 is lowered to 500
    (500,   [500, 500, 0, 1, 500, 102, 500, 250]),
    # only the uncovered pixel and the weighted 1 stay
    (1,     [1, 1, 0, 1, 1, 1, 1, 1]),
    (0,     [0] * 8),
])
def test_ceiling_in_both_modes(dose_limit, expected):
    model = run_records(step_records(0, {0: MIXED_WORD}), dose_limit=dose_limit)
    word = model.words()[0]
    assert word[0] == expected
    assert word[1:] == [[0] * 8] * 5
    assert model.words_clamped() == [True]
    assert model.counters.clamped_words == 1
    assert model.counters.status == dnu_model.STATUS_DOSE_CLAMPED


def test_ceiling_acts_on_the_resolved_dose():
    # Limiting the inputs would give the mean of 100 and 600, 350
    model = run_records(step_records(0, {2: [shape(0, 16, 100), shape(0, 16, 900)]}),
                        dose_limit=600)
    assert model.words()[0][2][0] == 500
    assert model.words_clamped() == [False]


def test_clamped_flag_per_word():
    # Word 0 holds 700 in lane 1, word 1 only doses at or below the limit
    lines = {1: [shape(0, 16, 700, mode=0), shape(128, 144, 400)],
             4: [shape(200, 216, 400, mode=0)]}
    model = run_records(step_records(0, lines), line_words=2, dose_limit=400)
    assert model.words_clamped() == [True, False]
    assert model.words()[0][1][0] == 400
    assert model.words()[1][1][0] == 400
    assert model.words()[1][4][4] == 400

    # A lowered dose in the last lane of word 1 alone
    model = run_records(step_records(0, {5: [shape(240, 256, 401, mode=0)]}),
                        line_words=2, dose_limit=400)
    assert model.words_clamped() == [False, True]
    assert model.words()[1][5][7] == 400


def test_limit_0_on_empty_words_lowers_nothing():
    model = run_records(step_records(0), line_words=2, dose_limit=0)
    assert model.words() == [[[0] * 8] * 6] * 2
    assert model.words_clamped() == [False, False]
    assert model.counters.status == 0


def test_clamped_words_over_steps():
    records = step_records(0, {0: [shape(0, 16, 200)]})
    records += step_records(1, {3: [shape(0, 16, 201)]})
    records += step_records(2, {3: [shape(16, 32, 900, mode=0)]})
    model = run_records(records, dose_limit=200)
    assert model.words_clamped() == [False, True, True]
    assert model.counters.clamped_words == 2
    assert [word[3][:2] for word in model.words()] == [[0, 0], [200, 0], [0, 200]]

    # Sticky bit 6 joins the bits of other events
    records = [shape(0, 16, 9, line=0)] + step_records(1, {0: [shape(0, 16, 1000)]})
    model = run_records(records, dose_limit=999)
    assert model.counters.status == dnu_model.STATUS_LINE_CLOSED | dnu_model.STATUS_DOSE_CLAMPED


def test_dose_limit_register_and_range():
    assert dnu_model.register_dose_limit(0xFFFF_FFFF) == 0x3FF
    assert dnu_model.register_dose_limit(0x1_2345) == 0x345
    assert dnu_model.register_dose_limit(0x400) == 0
    assert dnu_model.apply_ceiling([0, 5, 6, 1023], 5) == ([0, 5, 5, 5], True)
    assert dnu_model.apply_ceiling([0, 5, 5], 5) == ([0, 5, 5], False)
    for bad in (-1, 0x400):
        with pytest.raises(ValueError):
            dnu_model.DoseNormalizer(1, dose_limit=bad)


def test_command_line_dose_limit(tmp_path, capsys):
    beats = dnu_model.records_to_beats(step_records(0, {0: [shape(0, 32, 800, mode=0)]}))
    beats_path = tmp_path / "beats.hex"
    words_path = tmp_path / "words.hex"
    dnu_model.write_hex(beats_path, beats, 32, ["test beats"])
    assert dnu_model.main([str(beats_path), "--line-words", "1", "--dose-limit", "0x12C",
                           "--write", str(words_path)]) == 0
    out = capsys.readouterr().out
    assert "clamped_words     1" in out
    assert "STATUS            0x0040" in out
    assert dnu_model.read_hex(words_path) == [300 | 300 << 10]
    with pytest.raises(SystemExit):
        dnu_model.main([str(beats_path), "--dose-limit", "1024"])


# ----------------------------------------------------------------------------
# Properties on random streams
# ----------------------------------------------------------------------------
SEEDS = range(12)


@pytest.mark.parametrize("seed", SEEDS)
def test_random_line_matches_direct_rule(seed):
    generator = random.Random(seed)
    line_words = generator.choice([1, 4, 16, 64])
    length = dnu_model.line_length(line_words)
    shapes = random_line(generator, length, 255)
    pixels = line_pixels(shapes, line_words)
    clipped = [dataclass_replace(item, x1=min(item.x1, length)) for item in shapes]
    assert pixels == direct_pixels(clipped, line_words * 8)
    assert all(0 <= dose <= 1023 for dose in pixels)


@pytest.mark.parametrize("seed", SEEDS)
def test_random_uncovered_and_single_cover(seed):
    generator = random.Random(100 + seed)
    length = dnu_model.line_length(16)
    shapes = random_line(generator, length, 200)
    pixels = line_pixels(shapes, 16)
    for pixel, dose in enumerate(pixels):
        covering = [item for item in shapes
                    if dnu_model.coverage(item.x0, min(item.x1, length), pixel) > 0]
        if not covering:
            assert dose == 0
        elif len(covering) == 1:
            assert dose == covering[0].dose


@pytest.mark.parametrize("seed", SEEDS)
def test_random_equal_start_permutation(seed):
    generator = random.Random(200 + seed)
    length = dnu_model.line_length(16)
    shapes = random_line(generator, length, 120, group_size=4)
    groups = {}
    for item in shapes:
        groups.setdefault(item.x0, []).append(item)

    # distinct priorities inside each group of equal x0
    distinct = []
    for start in sorted(groups):
        priorities = generator.sample(range(16), len(groups[start]))
        distinct += [dataclass_replace(item, prio=prio)
                     for item, prio in zip(groups[start], priorities)]

    permuted = []
    for start in sorted(groups):
        members = [item for item in distinct if item.x0 == start]
        generator.shuffle(members)
        permuted += members
    assert any(len(members) > 1 for members in groups.values())
    assert line_pixels(permuted, 16) == line_pixels(distinct, 16)


@pytest.mark.parametrize("seed", SEEDS)
def test_random_stream_per_band(seed):
    generator = random.Random(300 + seed)
    line_words = 8
    length = dnu_model.line_length(line_words)
    first_step = generator.randint(0, dnu_model.STRIPE_STEPS - 1)
    records = []
    expected = []
    for offset in range(5):
        step = (first_step + offset) % dnu_model.STRIPE_STEPS
        lines = {band: random_line(generator, length, 40) for band in range(6)}
        records += step_records(step, lines)
        expected.append([line_pixels(lines[band], line_words) for band in range(6)])
    model = run_records(records, line_words)
    assert model.counters.step_drop == 0
    assert model.counters.shape_drop == 0
    assert [list(step.lines) for step in model.steps] == expected
    for word in model.words():
        assert all(0 <= dose <= 1023 for lane in word for dose in lane)


@pytest.mark.parametrize("seed", SEEDS)
def test_random_stream_under_limit(seed):
    generator = random.Random(400 + seed)
    line_words = 4
    length = dnu_model.line_length(line_words)
    dose_limit = generator.choice([0, 1, generator.randint(700, 1022), 1023])
    records = []
    resolved = []
    for step in range(3):
        lines = {band: random_line(generator, length, generator.randint(0, 3)) for band in range(6)}
        records += step_records(step, lines)
        resolved.append([line_pixels(lines[band], line_words) for band in range(6)])
    model = run_records(records, line_words, dose_limit)

    expected_words = []
    expected_flags = []
    for lines in resolved:
        for word in range(line_words):
            lanes = [line[8 * word:8 * word + 8] for line in lines]
            expected_words.append([[min(dose, dose_limit) for dose in lane] for lane in lanes])
            expected_flags.append(any(dose > dose_limit for lane in lanes for dose in lane))
    assert model.words() == expected_words
    assert model.words_clamped() == expected_flags
    assert model.counters.clamped_words == sum(expected_flags)
    assert bool(model.counters.status & dnu_model.STATUS_DOSE_CLAMPED) == any(expected_flags)


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------
def test_committed_vectors_are_current(tmp_path):
    cases_folder = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    make_cases.main(["--out", str(tmp_path)])
    generated = sorted(os.listdir(tmp_path))
    assert len(generated) == 3 * len(make_cases.CASES)
    for name in generated:
        with open(tmp_path / name) as fresh, open(os.path.join(cases_folder, name)) as kept:
            assert fresh.read() == kept.read(), f"{name} differs from the generator's output"
