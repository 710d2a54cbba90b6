# Reference model self-checks

import cmath
import dataclasses
import math
import pathlib
import random

import pytest

import make_cases
import make_peak_cases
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


def flag_trace(edges, flags=tsa_model.Flags(), abort_interrupt=True):
    trace = []
    for edge in edges:
        flags = tsa_model.step_flags(flags, edge, abort_interrupt)
        trace.append(flags)
    return trace


def irq_trace(edges, **options):
    return [int(flags.irq_done) for flags in flag_trace(edges, **options)]


ABORT = tsa_model.Edge(abort=True)
IDLE = tsa_model.Edge()


def test_abort_raises_the_interrupt_only_when_enabled():
    assert irq_trace([tsa_model.Edge(enable_write=0x2), IDLE, ABORT, IDLE]) == [0, 0, 1, 1]
    assert irq_trace([tsa_model.Edge(enable_write=0x1), IDLE, ABORT, IDLE]) == [0, 0, 0, 0]
    assert flag_trace([ABORT])[0].aborted


def test_both_enables_follow_either_flag():
    edges = [tsa_model.Edge(enable_write=0x3), tsa_model.Edge(operation_end=True), ABORT,
             tsa_model.Edge(status_write=0x2), tsa_model.Edge(status_write=0x4)]
    assert irq_trace(edges) == [0, 1, 1, 1, 0]


def test_clearing_aborted_drops_the_interrupt():
    edges = [tsa_model.Edge(enable_write=0x2), ABORT, IDLE, tsa_model.Edge(status_write=0x4), IDLE]
    assert irq_trace(edges) == [0, 1, 1, 0, 0]
    assert not flag_trace(edges)[-1].aborted


def test_status_write_without_its_bit_keeps_aborted():
    edges = [tsa_model.Edge(enable_write=0x2), ABORT, tsa_model.Edge(status_write=0x9),
             tsa_model.Edge(status_write=0x2)]
    assert irq_trace(edges) == [0, 1, 1, 1]


def test_enable_written_at_the_abort_edge_takes_effect_there():
    enabled = tsa_model.Flags(enable_abort=True)
    assert irq_trace([tsa_model.Edge(enable_write=0x2, abort=True), IDLE]) == [1, 1]
    assert irq_trace([tsa_model.Edge(enable_write=0x0, abort=True), IDLE], flags=enabled) == [0, 0]

    # Sweep the write over the abort edge
    for write_edge in range(6):
        edges = [tsa_model.Edge(abort=index == 3, enable_write=0x0 if index == write_edge else None)
                 for index in range(6)]
        expected = [int(3 <= index < write_edge) for index in range(6)]
        assert irq_trace(edges, flags=enabled) == expected


def test_clear_at_the_abort_edge_loses_to_the_set():
    enabled = tsa_model.Flags(enable_abort=True)
    edges = [IDLE, tsa_model.Edge(abort=True, status_write=0x4), IDLE]
    assert irq_trace(edges, flags=enabled) == [0, 1, 1]
    assert flag_trace(edges, flags=enabled)[-1].aborted
    assert irq_trace([ABORT, tsa_model.Edge(status_write=0x4)], flags=enabled) == [1, 0]


def test_abort_keeps_done_and_both_hold_the_interrupt():
    flags = tsa_model.Flags(done=True, enable_done=True, enable_abort=True, irq_done=True)
    edges = [ABORT, tsa_model.Edge(status_write=0x2), IDLE, tsa_model.Edge(status_write=0x4)]
    trace = flag_trace(edges, flags=flags)
    assert trace[0].done and trace[0].aborted
    assert [int(state.irq_done) for state in trace] == [1, 1, 1, 0]

    # Disable one flag's term and clear the other
    edges = [ABORT, tsa_model.Edge(enable_write=0x2), tsa_model.Edge(enable_write=0x0)]
    assert irq_trace(edges, flags=flags) == [1, 1, 0]


def test_fabric_reset_clears_enables_flags_and_interrupt():
    flags = tsa_model.Flags(done=True, aborted=True, enable_done=True, enable_abort=True, irq_done=True)
    after = tsa_model.step_flags(flags, tsa_model.Edge(fabric_reset=True, enable_write=0x3, abort=True))
    assert after == tsa_model.Flags()
    assert after.irq_enable == 0


def test_idle_core_reset_leaves_the_interrupt():
    flags = tsa_model.Flags(aborted=True, enable_abort=True, irq_done=True)
    assert tsa_model.step_flags(flags, IDLE) == flags


def test_enable_reads_back_only_with_the_fix():
    fixed = flag_trace([tsa_model.Edge(enable_write=0xFFFF_FFFF)])[-1]
    assert fixed.irq_enable == 0x3
    earlier = flag_trace([tsa_model.Edge(enable_write=0xFFFF_FFFF), ABORT], abort_interrupt=False)
    assert [state.irq_enable for state in earlier] == [0x1, 0x1]
    assert not earlier[-1].irq_done


def test_committed_flag_table_follows_the_model():
    table = tsa_model.read_hex(CASES / "interrupt" / "flags.hex")
    assert table == tsa_model.flag_table()

    # Spot-check the packing with the fix: ABORT enabled, abort and clear at one edge
    index = 0x8 | 0x100 | 0x400 | 0x1000
    assert table[index] == 0x2 | 0x8 | 0x10
    assert table[index & ~0x1000] == 0x2


PEAK = pathlib.Path(__file__).resolve().parent.parent / "tests" / "peak"


def peak_of(errors, polarization):
    powers = [entry[1 + polarization] for entry in errors]
    largest = max(powers)
    return largest, errors[powers.index(largest)][0]


def test_peaks_take_the_first_largest_error_power():
    config, store = tsa_model.load_case(CASES / "short")
    records = []
    result = tsa_model.analyze(store, config, symbol_errors=records)
    errors = [entry for entry in records if entry[3]]
    assert len(records) == config.pass_length
    assert len(errors) == result.symbols_counted
    for polarization in range(2):
        assert peak_of(errors, polarization) == result.peaks[2 * polarization:2 * polarization + 2]

    # Tie the error powers to ERROR, which sums them less NOISE_POWER
    for polarization, figure in enumerate((result.error_x, result.error_y)):
        total = sum(entry[1 + polarization] for entry in errors) - len(errors) * config.noise_power
        assert total & tsa_model.RESULT_MASK == figure


def test_peaks_ignore_noise_power():
    config, store = tsa_model.load_case(CASES / "short")
    quiet = tsa_model.analyze(store, dataclasses.replace(config, noise_power=0))
    loud = tsa_model.analyze(store, dataclasses.replace(config, noise_power=0xFFFFFF))
    assert quiet.error_x != loud.error_x
    assert quiet.peaks == loud.peaks


def test_zero_error_peaks_at_the_first_active_symbol():
    store, config = clean_case(2, 0.0, 32, ref_amplitude=512)
    records = []
    result = tsa_model.analyze(store, config, symbol_errors=records)
    errors = [entry for entry in records if entry[3]]
    assert result.error_x == 0
    assert result.peaks == (0, errors[0][0], 0, errors[0][0])
    assert errors[0][0] == make_peak_cases.active_symbols(config)[0] > 0


@pytest.mark.parametrize("pattern_blocks", [1, 2, 64])
def test_every_pass_has_an_active_symbol(pattern_blocks):
    # Pilots come every 64 positions and the seam takes at most 7, so a pass of 1,024 symbols or more always
    # locks. The peaks' rule for a pass without an active symbol cannot be reached through the registers.
    for pilot_offset in range(64):
        for label_offset in (0, 1, 63, 64 * pattern_blocks + 5):
            config = tsa_model.Config(pattern_blocks=pattern_blocks, pass_length=1024, pilot_offset=pilot_offset,
                                      label_offset=label_offset % (128 * pattern_blocks))
            assert activity_count(config) > 0


@pytest.mark.parametrize("name", sorted(make_peak_cases.CASES))
def test_committed_peak_case_regenerates_with_its_property(name):
    config, sample_beat_words, label_beat_words = make_peak_cases.build(make_peak_cases.CASES[name])
    folder = PEAK / name
    assert tsa_model.read_hex(folder / "config.hex") == config.words()
    assert tsa_model.read_hex(folder / "samples.hex") == sample_beat_words
    assert tsa_model.read_hex(folder / "labels.hex") == label_beat_words

    # Run the model on the committed files
    committed_config, store = tsa_model.load_case(folder)
    result, problems = make_peak_cases.case_problems(name, committed_config, store)
    assert problems == []
    assert result.words() == tsa_model.read_hex(folder / "expected.hex")
    assert result.tributary_words() == tsa_model.read_hex(folder / "expected_tributary.hex")
    assert result.peak_words() == tsa_model.read_hex(folder / "expected_peak.hex")


def test_committed_peak_sequence_changes_every_register():
    results = {}
    for name in make_peak_cases.SEQUENCE:
        values = tsa_model.read_hex(PEAK / name / "expected_peak.hex")
        results[name] = tsa_model.Result(0, 0, 0, 0, 0, peaks=tuple(values))
    assert make_peak_cases.sequence_problems(results) == []

    # See the check fail when two neighbours share a value
    results["zero"] = results["tie"]
    assert make_peak_cases.sequence_problems(results)


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_peaks_follow_the_model(name):
    config, store = tsa_model.load_case(CASES / name)
    result = tsa_model.analyze(store, config)
    assert tsa_model.read_hex(PEAK / name / "expected_peak.hex") == result.peak_words()


# Each case with one change that takes a property away, and the problem that must then be reported
FIRST_LABELS = make_peak_cases.CASES["first"].wrong_labels
BROKEN_PEAK_CASES = [
    ("first", {"wrong_labels": ()}, "not the first active symbol"),
    ("first", {"wrong_labels": FIRST_LABELS[:2]}, "in the seam"),
    ("first", {"transmitter": dataclasses.replace(make_peak_cases.CASES["first"].transmitter, tap_init=0x4000)},
     "first pass's peak"),
    ("last", {"wrong_labels": (("last+-40", 0, "far"), ("last+-40", 1, "far"))}, "not the last active symbol"),
    ("tie", {"transmitter": dataclasses.replace(make_peak_cases.CASES["tie"].transmitter, step_shift=12)},
     "not repeated"),
    ("zero", {"ref_amplitude": 511}, "nonzero error power"),
    ("saturated", {"ref_amplitude": 8000}, "does not reach 2^31"),
]


@pytest.mark.parametrize("name, changes, problem", BROKEN_PEAK_CASES)
def test_peak_properties_catch_a_broken_case(name, changes, problem):
    case = dataclasses.replace(make_peak_cases.CASES[name], **changes)
    config, sample_beat_words, label_beat_words = make_peak_cases.build(case)
    store = tsa_model.capture(sample_beat_words, label_beat_words)
    _, problems = make_peak_cases.case_problems(name, config, store)
    assert any(problem in text for text in problems), problems


def test_committed_peaks_set_every_register_bit_both_ways():
    peak_lists = {folder.name: tuple(tsa_model.read_hex(folder / "expected_peak.hex"))
                  for folder in sorted(PEAK.iterdir()) if folder.is_dir()}
    assert len(peak_lists) == len(make_peak_cases.CASES) + len(make_cases.CASES)
    assert make_peak_cases.bit_problems(list(peak_lists.values())) == []

    # See the check fail without the case that sets the high bits of PEAK_ERROR
    del peak_lists["tie"]
    assert make_peak_cases.bit_problems(list(peak_lists.values()))
