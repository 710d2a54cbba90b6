#!/usr/bin/env python3
# Hessian-TSA reference model

import argparse
import dataclasses
import math
import pathlib
import sys
import time

SAMPLE_BANKS = 16
LABEL_BANKS = 2
BANK_ROWS = 256
LABEL_BEATS_PER_WORD = 8
TAPS = 15
CENTRE_TAP = 7
PILOT_SPACING = 64
SEAM_MARGIN = 4
RESULT_BITS = 48
RESULT_MASK = (1 << RESULT_BITS) - 1
CONFIG_FIELDS = (
    "pattern_blocks",
    "label_offset",
    "pilot_offset",
    "pass_count",
    "pass_length",
    "step_shift",
    "ref_amplitude",
    "noise_power",
    "tap_init",
)
TRIBUTARY_NAMES = (
    "SIGNAL_XI",
    "ERROR_XI",
    "SIGNAL_XQ",
    "ERROR_XQ",
    "SIGNAL_YI",
    "ERROR_YI",
    "SIGNAL_YQ",
    "ERROR_YQ",
)
PEAK_NAMES = ("PEAK_ERROR_X", "PEAK_SYMBOL_X", "PEAK_ERROR_Y", "PEAK_SYMBOL_Y")

# Build the sine and tangent tables
QUARTER_SINE = [math.floor(16384 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(65)]
TANGENT = [math.floor(32768 * math.tan((2 * n + 1) * math.pi / 256) + 0.5) for n in range(32)]


def sine(index):
    if index <= 64:
        return QUARTER_SINE[index]
    if index <= 128:
        return QUARTER_SINE[128 - index]
    if index <= 192:
        return -QUARTER_SINE[index - 128]
    return -QUARTER_SINE[256 - index]


def cosine(index):
    return sine((index + 64) % 256)


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def angle(real, imag):
    x = abs(real)
    y = abs(imag)
    swapped = y > x
    if swapped:
        x, y = y, x

    # Count the sector boundaries below the angle
    count = 0
    for boundary in TANGENT:
        if y * 32768 >= x * boundary:
            count += 1
    step = 64 - count if swapped else count

    # Place the step in its quadrant
    if real >= 0 and imag >= 0:
        return step
    if real < 0 and imag >= 0:
        return 128 - step
    if real < 0:
        return 128 + step
    return (256 - step) % 256


def label_levels(label):
    return 2 * (label & 3) - 3, 2 * ((label >> 2) & 3) - 3


def beat_position(beat, pattern_blocks):
    return 128 * (beat % pattern_blocks) + 2 * (beat // pattern_blocks)


def pair_beat(pair, pattern_blocks):
    return pattern_blocks * (pair % 64) + pair // 64


@dataclasses.dataclass(frozen=True)
class Config:
    pattern_blocks: int = 64
    label_offset: int = 0
    pilot_offset: int = 0
    pass_count: int = 1
    pass_length: int = 8192
    step_shift: int = 12
    ref_amplitude: int = 512
    noise_power: int = 0
    tap_init: int = 0x4000

    @property
    def length(self):
        return 128 * self.pattern_blocks

    def words(self):
        return [getattr(self, name) for name in CONFIG_FIELDS]

    def check(self):
        problems = []
        if not 1 <= self.pattern_blocks <= 64:
            problems.append("PATTERN_BLOCKS must be 1 to 64")
        if not 0 <= self.label_offset < self.length:
            problems.append("LABEL_OFFSET must be below N")
        if not 0 <= self.pilot_offset < PILOT_SPACING:
            problems.append("PILOT_OFFSET must be below 64")
        if not 1 <= self.pass_count <= 16:
            problems.append("PASS_COUNT must be 1 to 16")
        if not 1024 <= self.pass_length <= 8192:
            problems.append("PASS_LENGTH must be 1,024 to 8,192")
        if not 0 <= self.step_shift < 32:
            problems.append("STEP_SHIFT must fit 5 bits")
        if not 0 <= self.ref_amplitude < 1 << 14:
            problems.append("REF_AMPLITUDE must fit 14 bits")
        if not 0 <= self.noise_power < 1 << 24:
            problems.append("NOISE_POWER must fit 24 bits")
        if not 0 <= self.tap_init < 1 << 16:
            problems.append("TAP_INIT must fit 16 bits")
        if problems:
            raise ValueError(", ".join(problems))


@dataclasses.dataclass(frozen=True)
class Result:
    signal_x: int
    error_x: int
    signal_y: int
    error_y: int
    symbols_counted: int
    tributaries: tuple = (0,) * 8
    peaks: tuple = (0,) * 4

    def words(self):
        return [self.signal_x, self.error_x, self.signal_y, self.error_y, self.symbols_counted]

    def tributary_words(self):
        return list(self.tributaries)

    def peak_words(self):
        return list(self.peaks)

    def snr_db(self, polarization):
        signal = signed(getattr(self, "signal_" + polarization), RESULT_BITS)
        error = signed(getattr(self, "error_" + polarization), RESULT_BITS)
        if signal <= 0 or error <= 0:
            return math.nan
        return 10 * math.log10(signal / error)


def pack_slot(sample):
    word = 0
    for lane, value in enumerate(sample):
        word |= (value & 0xFF) << (8 * lane)
    return word


def sample_beats(sample_at, pattern_blocks):
    beats = []
    for beat in range(64 * pattern_blocks):
        first = 2 * beat_position(beat, pattern_blocks)
        word = 0
        for slot in range(4):
            word |= pack_slot(sample_at(beat, first + slot)) << (32 * slot)
        beats.append(word)
    return beats


def label_beats(labels, pattern_blocks):
    beats = []
    for beat in range(64 * pattern_blocks):
        position = beat_position(beat, pattern_blocks)
        word = 0
        for symbol in range(2):
            label_x, label_y = labels[position + symbol]
            word |= (label_x & 0xF) << (8 * symbol)
            word |= (label_y & 0xF) << (8 * symbol + 4)
        beats.append(word)
    return beats


class Store:
    def __init__(self):
        self.sample_banks = [[0] * BANK_ROWS for _ in range(SAMPLE_BANKS)]
        self.label_banks = [[0] * BANK_ROWS for _ in range(LABEL_BANKS)]

    def write_samples(self, beats):
        for beat, word in enumerate(beats):
            self.sample_banks[beat // BANK_ROWS][beat % BANK_ROWS] = word

    def write_labels(self, beats):
        for first in range(0, len(beats), LABEL_BEATS_PER_WORD):
            word = 0
            for index in range(LABEL_BEATS_PER_WORD):
                word |= beats[first + index] << (16 * index)
            address = first // LABEL_BEATS_PER_WORD
            self.label_banks[address // BANK_ROWS][address % BANK_ROWS] = word

    def sample_word(self, beat):
        return self.sample_banks[beat // BANK_ROWS][beat % BANK_ROWS]

    def label_beat(self, beat):
        address = beat // LABEL_BEATS_PER_WORD
        word = self.label_banks[address // BANK_ROWS][address % BANK_ROWS]
        return (word >> (16 * (beat % LABEL_BEATS_PER_WORD))) & 0xFFFF

    def sample(self, index, pattern_blocks):
        beat = pair_beat(index // 4, pattern_blocks)
        slot = (self.sample_word(beat) >> (32 * (index % 4))) & 0xFFFFFFFF
        return tuple(signed(slot >> (8 * lane), 8) for lane in range(4))

    def label(self, position, pattern_blocks):
        beat = pair_beat(position // 2, pattern_blocks)
        pair = self.label_beat(beat) >> (8 * (position % 2))
        return pair & 0xF, (pair >> 4) & 0xF


def capture(sample_beat_words, label_beat_words):
    store = Store()
    store.write_samples(sample_beat_words)
    store.write_labels(label_beat_words)
    return store


def analyze(store, config, symbol_errors=None):
    config.check()
    length = config.length
    blocks = config.pattern_blocks
    step_shift = config.step_shift
    rounding = (1 << step_shift) >> 1
    reference = config.ref_amplitude
    noise_power = config.noise_power
    noise_quadrature = noise_power >> 1
    noise_in_phase = noise_power - noise_quadrature

    # Read the store through the beat mapping
    sample_real = [[0] * (2 * length) for _ in range(2)]
    sample_imag = [[0] * (2 * length) for _ in range(2)]
    for index in range(2 * length):
        x_real, x_imag, y_real, y_imag = store.sample(index, blocks)
        sample_real[0][index] = x_real
        sample_imag[0][index] = x_imag
        sample_real[1][index] = y_real
        sample_imag[1][index] = y_imag
    levels = []
    pilots = []
    for position in range(length):
        label_position = (position + config.label_offset) % length
        label_x, label_y = store.label(label_position, blocks)
        levels.append((label_levels(label_x), label_levels(label_y)))
        pilots.append(label_position % PILOT_SPACING == config.pilot_offset)

    # Load the initial taps
    taps_real = [[[0] * TAPS for _ in range(2)] for _ in range(2)]
    taps_imag = [[[0] * TAPS for _ in range(2)] for _ in range(2)]
    centre = signed(config.tap_init, 16)
    taps_real[0][0][CENTRE_TAP] = centre
    taps_real[1][1][CENTRE_TAP] = centre

    update_one_back = None
    update_two_back = None
    power = [0, 0, 0, 0]
    counted = 0

    # Sum each tributary apart for the final RTL drop
    # The order is that of its registers, SIGNAL_XI, ERROR_XI, SIGNAL_XQ and ERROR_XQ, then the same for Y.
    tributary = [0] * 8
    locked = False
    average = [[0, 0], [0, 0]]
    phase = [0, 0]

    # Keep the first largest error power of each polarization for the peak revision
    # A peak of -1 stands for no active symbol yet, so that an error power of 0 still takes the symbol.
    peak_error = [-1, -1]
    peak_symbol = [0, 0]

    for pass_index in range(config.pass_count):
        last_pass = pass_index == config.pass_count - 1
        for symbol in range(config.pass_length):
            position = symbol % length

            # Restart phase recovery at a segment start
            if symbol == 0 or position == 0:
                locked = False
                average = [[0, 0], [0, 0]]
                phase = [0, 0]

            # Drain both pending updates at a pass start
            if symbol == 0 and pass_index > 0:
                pending = [update_two_back, update_one_back]
                update_two_back = None
                update_one_back = None
            else:
                pending = [update_two_back]

            # Apply the update from two symbols back
            for pending_update in pending:
                if pending_update is None:
                    continue
                for output in range(2):
                    for source in range(2):
                        row_real = taps_real[output][source]
                        row_imag = taps_imag[output][source]
                        delta_real, delta_imag = pending_update[output][source]
                        for tap in range(TAPS):
                            row_real[tap] = sat16(row_real[tap] + delta_real[tap])
                            row_imag[tap] = sat16(row_imag[tap] + delta_imag[tap])

            # Gather the sample window
            window_real = [[0] * TAPS for _ in range(2)]
            window_imag = [[0] * TAPS for _ in range(2)]
            for source in range(2):
                for tap in range(TAPS):
                    index = (2 * position + CENTRE_TAP - tap) % (2 * length)
                    window_real[source][tap] = sample_real[source][index]
                    window_imag[source][tap] = sample_imag[source][index]

            # Filter both outputs
            output_real = [0, 0]
            output_imag = [0, 0]
            for output in range(2):
                accumulator_real = 0
                accumulator_imag = 0
                for source in range(2):
                    row_real = taps_real[output][source]
                    row_imag = taps_imag[output][source]
                    column_real = window_real[source]
                    column_imag = window_imag[source]
                    for tap in range(TAPS):
                        accumulator_real += row_real[tap] * column_real[tap] - row_imag[tap] * column_imag[tap]
                        accumulator_imag += row_real[tap] * column_imag[tap] + row_imag[tap] * column_real[tap]
                output_real[output] = sat16(accumulator_real >> 10)
                output_imag[output] = sat16(accumulator_imag >> 10)

            clear = SEAM_MARGIN <= position <= length - SEAM_MARGIN
            active = clear and locked

            # Rotate, compare with the label and turn the error back
            rotated = []
            error = []
            back = []
            for output in range(2):
                cos_value = cosine(phase[output])
                sin_value = sine(phase[output])
                y_real = output_real[output]
                y_imag = output_imag[output]
                z_real = sat16((y_real * cos_value + y_imag * sin_value) >> 14)
                z_imag = sat16((y_imag * cos_value - y_real * sin_value) >> 14)
                level_real, level_imag = levels[position][output]
                e_real = sat16(level_real * reference - z_real)
                e_imag = sat16(level_imag * reference - z_imag)
                v_real = sat16((e_real * cos_value - e_imag * sin_value) >> 14)
                v_imag = sat16((e_imag * cos_value + e_real * sin_value) >> 14)
                rotated.append((z_real, z_imag))
                error.append((e_real, e_imag))
                back.append((v_real, v_imag))

            # Estimate the phase at a pilot
            if pilots[position] and clear:
                for output in range(2):
                    level_real, level_imag = levels[position][output]
                    y_real = output_real[output]
                    y_imag = output_imag[output]
                    w_real = y_real * level_real + y_imag * level_imag
                    w_imag = y_imag * level_real - y_real * level_imag
                    if locked:
                        average[output][0] += (w_real - average[output][0]) >> 2
                        average[output][1] += (w_imag - average[output][1]) >> 2
                    else:
                        average[output] = [w_real, w_imag]
                    phase[output] = angle(average[output][0], average[output][1])
                locked = True

            # Form the tap update of an active symbol
            update = None
            if active:
                update = [[None, None], [None, None]]
                for output in range(2):
                    v_real, v_imag = back[output]
                    for source in range(2):
                        delta_real = [0] * TAPS
                        delta_imag = [0] * TAPS
                        column_real = window_real[source]
                        column_imag = window_imag[source]
                        for tap in range(TAPS):
                            x_real = column_real[tap]
                            x_imag = column_imag[tap]
                            delta_real[tap] = (v_real * x_real + v_imag * x_imag + rounding) >> step_shift
                            delta_imag[tap] = (v_imag * x_real - v_real * x_imag + rounding) >> step_shift
                        update[output][source] = (delta_real, delta_imag)
            update_two_back = update_one_back
            update_one_back = update

            # Accumulate power on the last pass
            if last_pass and active:
                for output in range(2):
                    z_real, z_imag = rotated[output]
                    e_real, e_imag = error[output]
                    power[2 * output] += z_real * z_real + z_imag * z_imag - noise_power
                    power[2 * output + 1] += e_real * e_real + e_imag * e_imag - noise_power
                    tributary[4 * output] += z_real * z_real - noise_in_phase
                    tributary[4 * output + 1] += e_real * e_real - noise_in_phase
                    tributary[4 * output + 2] += z_imag * z_imag - noise_quadrature
                    tributary[4 * output + 3] += e_imag * e_imag - noise_quadrature
                counted += 1

            # Track the peak error power of the active symbols
            # Every symbol of the last pass is recorded with its activity, so that callers can compare the
            # peaks with what the inactive symbols would have given.
            if last_pass:
                powers = [e_real * e_real + e_imag * e_imag for e_real, e_imag in error]
                if symbol_errors is not None:
                    symbol_errors.append((symbol, powers[0], powers[1], active))
                for output in range(2):
                    if active and powers[output] > peak_error[output]:
                        peak_error[output] = powers[output]
                        peak_symbol[output] = symbol

    return Result(
        signal_x=power[0] & RESULT_MASK,
        error_x=power[1] & RESULT_MASK,
        signal_y=power[2] & RESULT_MASK,
        error_y=power[3] & RESULT_MASK,
        symbols_counted=counted,
        tributaries=tuple(value & RESULT_MASK for value in tributary),
        peaks=(max(peak_error[0], 0), peak_symbol[0], max(peak_error[1], 0), peak_symbol[1]),
    )


@dataclasses.dataclass(frozen=True)
class Flags:
    done: bool = False
    aborted: bool = False
    enable_done: bool = False
    enable_abort: bool = False
    irq_done: bool = False

    @property
    def irq_enable(self):
        return int(self.enable_done) | int(self.enable_abort) << 1

    @property
    def status(self):
        return int(self.done) << 1 | int(self.aborted) << 2


# Events at one fabric_clk edge
# enable_write is the hwdata of a write to IRQ_ENABLE that the slave takes at this edge, or None, and
# status_write that of a write to STATUS. An operation either ends normally or is aborted at the edge that
# clears BUSY. fabric_reset is set at every edge at which the fabric logic is held in reset.
@dataclasses.dataclass(frozen=True)
class Edge:
    enable_write: int = None
    status_write: int = None
    operation_end: bool = False
    abort: bool = False
    fabric_reset: bool = False


def step_flags(flags, edge, abort_interrupt=True):
    if edge.fabric_reset:
        return Flags()

    # Set wins over a clear in the same cycle
    done = flags.done
    aborted = flags.aborted
    if edge.operation_end:
        done = True
    elif edge.status_write is not None and edge.status_write & 0x2:
        done = False
    if edge.abort:
        aborted = True
    elif edge.status_write is not None and edge.status_write & 0x4:
        aborted = False

    # Take a written enable at once
    enable_done = flags.enable_done
    enable_abort = flags.enable_abort
    if edge.enable_write is not None:
        enable_done = bool(edge.enable_write & 0x1)
        enable_abort = bool(edge.enable_write & 0x2)
    if not abort_interrupt:
        enable_abort = False

    irq_done = (done and enable_done) or (aborted and enable_abort)
    return Flags(done, aborted, enable_done, enable_abort, irq_done)


# Pack the step into a table for the bench
# The index holds the flags before the edge in bits 3:0 (DONE, ABORTED, IRQ_ENABLE bits 0 and 1), a write to
# IRQ_ENABLE in bit 4 with its hwdata[1:0] in bits 6:5, hwdata[1] and hwdata[2] of a write to STATUS in bits 7
# and 8, the operation's normal end in bit 9, an abort in bit 10, the fabric reset in bit 11 and the revision with
# the abort interrupt in bit 12. The entry holds the flags after the edge in the same order, and irq_done in bit 4.
FLAG_TABLE_BITS = 13


def flag_table_entry(index):
    flags = Flags(bool(index & 0x1), bool(index & 0x2), bool(index & 0x4), bool(index & 0x8))
    status_bits = (index >> 7 & 0x3) << 1
    edge = Edge(
        enable_write=(index >> 5 & 0x3) if index & 0x10 else None,
        status_write=status_bits if status_bits else None,
        operation_end=bool(index & 0x200),
        abort=bool(index & 0x400),
        fabric_reset=bool(index & 0x800),
    )
    after = step_flags(flags, edge, abort_interrupt=bool(index & 0x1000))
    return (int(after.done) | int(after.aborted) << 1 | int(after.enable_done) << 2 | int(after.enable_abort) << 3
            | int(after.irq_done) << 4)


def flag_table():
    return [flag_table_entry(index) for index in range(1 << FLAG_TABLE_BITS)]


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.extend(int(token, 16) for token in text.split())
    return values


def load_case(folder):
    folder = pathlib.Path(folder)
    config = Config(*read_hex(folder / "config.hex"))
    store = capture(read_hex(folder / "samples.hex"), read_hex(folder / "labels.hex"))
    return config, store


def report(name, result, seconds):
    print(
        f"{name}: SNR X {result.snr_db('x'):.2f} dB, SNR Y {result.snr_db('y'):.2f} dB, "
        f"{result.symbols_counted} symbols counted, {seconds:.1f} s",
        flush=True,
    )


def main():
    parser = argparse.ArgumentParser(description="Run the Hessian-TSA analysis on a case folder.")
    parser.add_argument("case", help="folder with config.hex, samples.hex and labels.hex")
    for name in CONFIG_FIELDS:
        parser.add_argument("--" + name.replace("_", "-"), type=lambda text: int(text, 0),
                            help="override the register")
    parser.add_argument("--check", action="store_true", help="compare the results with expected.hex")
    parser.add_argument("--peak", type=pathlib.Path,
                        help="folder whose expected_peak.hex --check also compares, by default the case's own")
    arguments = parser.parse_args()

    # Load the case and apply overrides
    config, store = load_case(arguments.case)
    overrides = {name: getattr(arguments, name) for name in CONFIG_FIELDS if getattr(arguments, name) is not None}
    if overrides and arguments.check:
        parser.error("--check compares the case as generated, so it takes no override")
    config = dataclasses.replace(config, **overrides)
    settings = " ".join(f"{name}={value}" for name, value in zip(CONFIG_FIELDS, config.words()))
    print("config " + settings, flush=True)

    # Run the analysis
    started = time.perf_counter()
    result = analyze(store, config)
    report(pathlib.Path(arguments.case).name, result, time.perf_counter() - started)
    for name, value in zip(("SIGNAL_X", "ERROR_X", "SIGNAL_Y", "ERROR_Y"), result.words()):
        print(f"{name} {value:012x} ({signed(value, RESULT_BITS)})")
    print(f"SYMBOLS_COUNTED {result.symbols_counted}")
    for name, value in zip(TRIBUTARY_NAMES, result.tributary_words()):
        print(f"{name} {value:012x} ({signed(value, RESULT_BITS)})")
    for name, value in zip(PEAK_NAMES, result.peak_words()):
        print(f"{name} {value:08x} ({value})")

    # Compare with the expected figures
    if arguments.check:
        expected = read_hex(pathlib.Path(arguments.case) / "expected.hex")
        if expected != result.words():
            print("MISMATCH with expected.hex: " + " ".join(f"{value:x}" for value in expected))
            return 1
        print("results equal expected.hex")
        expected = read_hex(pathlib.Path(arguments.case) / "expected_tributary.hex")
        if expected != result.tributary_words():
            print("MISMATCH with expected_tributary.hex: " + " ".join(f"{value:x}" for value in expected))
            return 1
        print("results equal expected_tributary.hex")

        # Compare the peaks where a file holds them
        peak_file = (arguments.peak or pathlib.Path(arguments.case)) / "expected_peak.hex"
        if not peak_file.exists():
            if arguments.peak:
                print(f"MISSING {peak_file}")
                return 1
            print(f"no {peak_file}, peaks not compared")
            return 0
        expected = read_hex(peak_file)
        if expected != result.peak_words():
            print(f"MISMATCH with {peak_file}: " + " ".join(f"{value:x}" for value in expected))
            return 1
        print(f"results equal {peak_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
