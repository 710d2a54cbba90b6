# Reference model self-checks

import cmath
import dataclasses
import math
import pathlib
import random

import pytest

import make_cases
import tsa_model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def mapping_faults(position_of_beat, beat_of_pair, pattern_blocks):
    length = 128 * pattern_blocks
    faults = []

    # Deliver every position exactly once
    delivered = [0] * length
    for beat in range(length // 2):
        position = position_of_beat(beat, pattern_blocks)
        if 0 <= position < length - 1:
            delivered[position] += 1
            delivered[position + 1] += 1
        else:
            faults.append(f"beat {beat} carries position {position}")
    for position, count in enumerate(delivered):
        if count != 1:
            faults.append(f"position {position} delivered {count} times")

    # Find each pair in the beat that carried it
    for beat in range(length // 2):
        pair = position_of_beat(beat, pattern_blocks) // 2
        if beat_of_pair(pair, pattern_blocks) != beat:
            faults.append(f"pair {pair} maps to beat {beat_of_pair(pair, pattern_blocks)}, not {beat}")
    return faults


def angle_faults(angle_of):
    generator = random.Random(5)
    points = [(generator.randint(-40000, 40000), generator.randint(-40000, 40000)) for _ in range(20000)]
    points += [(1000, 0), (0, 1000), (-1000, 0), (0, -1000)]
    points += [(1000, 1000), (-1000, 1000), (-1000, -1000), (1000, -1000)]
    tolerance = math.pi / 256 + 2e-5
    faults = []
    for real, imag in points:
        if real == 0 and imag == 0:
            continue
        difference = 2 * math.pi * angle_of(real, imag) / 256 - math.atan2(imag, real)
        difference = (difference + math.pi) % (2 * math.pi) - math.pi
        if abs(difference) > tolerance:
            faults.append((real, imag))
    return faults


def activity_count(config):
    length = config.length
    counted = 0

    # Count the clear symbols after each segment's first clear pilot
    for start in range(0, config.pass_length, length):
        positions = range(min(length, config.pass_length - start))
        clear = [p for p in positions if 4 <= p <= length - 4]
        pilots = [p for p in clear if (p + config.label_offset) % 64 == config.pilot_offset]
        if pilots:
            counted += sum(1 for p in clear if p > pilots[0])
    return counted


def test_tables_match_specification():
    assert [tsa_model.sine(k) for k in (0, 1, 2, 63, 64)] == [0, 402, 804, 16379, 16384]
    assert tsa_model.TANGENT[:3] == [402, 1207, 2013]
    assert tsa_model.TANGENT[-2:] == [30440, 31973]
    assert [tsa_model.cosine(k) for k in (0, 64, 128, 192)] == [16384, 0, -16384, 0]
    assert [tsa_model.sine(k) for k in (96, 160, 224)] == [11585, -11585, -11585]


@pytest.mark.parametrize("pattern_blocks", range(1, 65))
def test_mapping_is_a_bijection(pattern_blocks):
    assert mapping_faults(tsa_model.beat_position, tsa_model.pair_beat, pattern_blocks) == []


@pytest.mark.parametrize("pattern_blocks", [1, 2, 16, 64])
def test_mapping_check_catches_a_broken_mapping(pattern_blocks):
    def broken_pair_beat(pair, blocks):
        return blocks * (pair % 63) + pair // 63

    def broken_beat_position(beat, blocks):
        return 128 * (beat % blocks) + 2 * (beat // blocks) + 2 * (beat == 1)

    assert mapping_faults(tsa_model.beat_position, broken_pair_beat, pattern_blocks)
    assert mapping_faults(broken_beat_position, tsa_model.pair_beat, pattern_blocks)


def test_angle_within_half_a_step():
    assert angle_faults(tsa_model.angle) == []


def test_angle_check_catches_a_missing_swap():
    def unswapped_angle(real, imag):
        step = sum(1 for boundary in tsa_model.TANGENT if abs(imag) * 32768 >= abs(real) * boundary)
        return tsa_model.angle(real, imag) if abs(imag) <= abs(real) else step

    assert angle_faults(unswapped_angle)


@pytest.mark.parametrize("pattern_blocks", [1, 3, 16, 64])
def test_store_reads_back_each_stream_position(pattern_blocks):
    length = 128 * pattern_blocks
    generator = random.Random(pattern_blocks)
    samples = [tuple(generator.randint(-128, 127) for _ in range(4)) for _ in range(2 * length)]
    labels = [(generator.randrange(16), generator.randrange(16)) for _ in range(length)]
    sample_beat_words = tsa_model.sample_beats(lambda beat, index: samples[index], pattern_blocks)
    label_beat_words = tsa_model.label_beats(labels, pattern_blocks)
    store = tsa_model.capture(sample_beat_words, label_beat_words)

    # Check the storage layout
    for beat, word in enumerate(sample_beat_words):
        assert store.sample_banks[beat // 256][beat % 256] == word
    for beat, word in enumerate(label_beat_words):
        address = beat // 8
        assert (store.label_banks[address // 256][address % 256] >> (16 * (beat % 8))) & 0xFFFF == word

    # Read every position through the mapping
    assert [store.sample(index, pattern_blocks) for index in range(2 * length)] == samples
    assert [store.label(position, pattern_blocks) for position in range(length)] == labels


def clean_case(pattern_blocks, carrier_degrees, scale, **registers):
    length = 128 * pattern_blocks
    generator = random.Random(9)
    labels = [(generator.randrange(16), generator.randrange(16)) for _ in range(length)]
    rotation = scale * cmath.exp(1j * math.radians(carrier_degrees))

    # Place each symbol on the even sample and leave the odd one at zero
    def sample_at(beat, index):
        if index % 2:
            return (0, 0, 0, 0)
        sample = []
        for label in labels[index // 2]:
            point = complex(*tsa_model.label_levels(label)) * rotation
            sample += [round(point.real), round(point.imag)]
        return tuple(sample)

    sample_beat_words = tsa_model.sample_beats(sample_at, pattern_blocks)
    store = tsa_model.capture(sample_beat_words, tsa_model.label_beats(labels, pattern_blocks))
    config = tsa_model.Config(pattern_blocks=pattern_blocks, pass_count=2, pass_length=1024, pilot_offset=10,
                              **registers)
    return store, config


def test_identity_channel_gives_zero_error():
    store, config = clean_case(2, 0.0, 32, ref_amplitude=512)
    result = tsa_model.analyze(store, config)
    assert result.symbols_counted == activity_count(config) > 0
    assert result.error_x == 0
    assert result.error_y == 0
    assert result.signal_x > 0


def test_phase_recovery_removes_a_carrier_offset():
    # Take a large LMS step, so that the taps settle within one short pass
    store, config = clean_case(2, 100.0, 24, ref_amplitude=384, step_shift=8)
    result = tsa_model.analyze(store, config)
    assert result.snr_db("x") > 30
    assert result.snr_db("y") > 30


def test_accumulators_wrap_at_48_bits():
    store, config = clean_case(2, 0.0, 32, ref_amplitude=512, noise_power=0xFFFFFF)
    result = tsa_model.analyze(store, config)
    assert result.error_x == (-result.symbols_counted * 0xFFFFFF) % (1 << 48)
    assert tsa_model.signed(result.error_x, 48) < 0


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_counts_follow_the_activity_rule(name):
    config, _ = tsa_model.load_case(CASES / name)
    expected = tsa_model.read_hex(CASES / name / "expected.hex")
    assert expected[4] == activity_count(config)


def test_seam_case_counts_no_symbol_before_its_first_pilot():
    config, _ = tsa_model.load_case(CASES / "seam")
    expected = tsa_model.read_hex(CASES / "seam" / "expected.hex")

    # Count positions 64 to 1020 in two whole segments and 64 to 951 in the third
    assert (config.label_offset + 63) % 64 == config.pilot_offset
    assert expected[4] == 957 + 957 + 888


def test_short_case_regenerates_and_reproduces():
    case = make_cases.CASES["short"]
    config, store = tsa_model.load_case(CASES / "short")
    sample_beat_words, label_beat_words = make_cases.synthesize(case)
    assert tsa_model.read_hex(CASES / "short" / "samples.hex") == sample_beat_words
    assert tsa_model.read_hex(CASES / "short" / "labels.hex") == label_beat_words
    assert config == case.config()
    result = tsa_model.analyze(store, config)
    assert result.words() == tsa_model.read_hex(CASES / "short" / "expected.hex")
    assert result.tributary_words() == tsa_model.read_hex(CASES / "short" / "expected_tributary.hex")


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_tributaries_add_up_to_each_polarization(name):
    expected = tsa_model.read_hex(CASES / name / "expected.hex")
    tributary = tsa_model.read_hex(CASES / name / "expected_tributary.hex")
    assert len(tributary) == 8
    mask = (1 << 48) - 1

    # Pair the in-phase and quadrature sums of each polarization figure
    for figure, (in_phase, quadrature) in enumerate(((0, 2), (1, 3), (4, 6), (5, 7))):
        assert (tributary[in_phase] + tributary[quadrature]) & mask == expected[figure]


def test_tributaries_split_an_odd_noise_power():
    store, config = clean_case(2, 0.0, 32, ref_amplitude=512)
    even = tsa_model.analyze(store, config)
    odd = tsa_model.analyze(store, dataclasses.replace(config, noise_power=3))
    count = odd.symbols_counted
    mask = (1 << 48) - 1

    # Take two units from the in-phase sums and one from the quadrature sums
    for index, units in enumerate((2, 2, 1, 1, 2, 2, 1, 1)):
        assert odd.tributaries[index] == (even.tributaries[index] - units * count) & mask


def test_short_case_has_an_odd_noise_power():
    config, _ = tsa_model.load_case(CASES / "short")
    assert config.noise_power % 2 == 1
