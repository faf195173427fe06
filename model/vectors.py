import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from model.coefficients import coefficient_words, trig_words
from model.menkent_tcr import ADDRESSES, RESET_SETTINGS, WIDTHS, MenkentTcr
from model.signal import LANES, Signal, SignalSettings, generate, pack_word, raised_cosine

ONE = 1 << 24
AMPLITUDE = 24.0

# gardner slope and carrier slope for the test signal at the slicer scale below
SLICER_SCALE = int(2 * AMPLITUDE)
GARDNER_SLOPE = 8000.0
TIMING_SCALE = -round(2 ** 25 / GARDNER_SLOPE)
CARRIER_SCALE = round(2 ** 22 / (2 * np.pi * SLICER_SCALE))

TAIL = 32
LOOP_LATENCY = 24
META_WORDS = 8
NO_DEPARTURE = 0xFFFFFFFF

# a Kalman update moves the state of one block of four valid words, so the first 4k words of a segment give
# the state after update k, and telemetry.hex holds it for every k that the segment's words complete
UPDATE_WORDS = 4

# acquisition deadline of the Kalman filter section, in blocks of four accepted words
ACQUISITION_BLOCKS = 300
BLOCK_WORDS = 4


@dataclass
class Segment:
    signal: SignalSettings
    step: float = 1.002
    settings: dict = field(default_factory=dict)
    drop: int = 0
    configured: bool = True
    acquisition: bool = False
    telemetry: bool = False
    # every lane of X and of Y holds one sample, (I, Q), in every word
    constant: tuple = None


def fixed(value, bits):
    return round(value * ONE) & ((1 << bits) - 1)


def base_settings(step):
    # reset values except the rate and the scales, which follow the signal
    settings = dict(RESET_SETTINGS)
    settings.update({
        "STEP": fixed(step, 26),
        "SLICER_SCALE": SLICER_SCALE,
        "TIMING_SCALE": TIMING_SCALE & 0xFFFF,
        "CARRIER_SCALE": CARRIER_SCALE & 0xFFFF,
    })
    return settings


def signal(**values):
    defaults = dict(amplitude=AMPLITUDE, phase_noise=0.004, snr_db=26.0)
    defaults.update(values)
    return SignalSettings(**defaults)


def ppm(samples_per_symbol, offset):
    return samples_per_symbol * (1.0 + offset * 1e-6)


def random_gaps(seed, words, valid_fraction, first=LOOP_LATENCY + 1):
    # each cycle after a word is invalid with probability 1 - valid_fraction; the words up to the loop
    # latency have no gap, so that block 0 still moves the word captured at LOOP_LATENCY
    rng = np.random.default_rng(seed)
    gaps = {}
    for word in range(first, words - 1):
        length = 0
        while rng.random() > valid_fraction:
            length += 1
        if length:
            gaps[word] = length
    return gaps


def block_gaps(seed, words, singles, threes, fours, long_gap_at, long_gap=1000):
    # gaps keyed by the word they follow, a four-cycle gap always after the first word of a block
    rng = np.random.default_rng(seed)

    # word 0 forms no gardner term, so a gap after it would leave block 0 without a timing
    # correction and move the measured departure to block 1; the first gap follows word 4 instead
    plan = {4: 4, long_gap_at: long_gap}
    choices = rng.choice(np.arange(40, words - 40), size=singles + threes + fours, replace=False)
    for index, word in enumerate(choices):
        plan.setdefault(int(word), 1 if index < singles else 3 if index < singles + threes else 4)

    gaps = {}
    cycle = 0
    moved = 0
    for word in range(words):
        length = plan.get(word, 0)
        if length == 4 or (moved and not length):
            if cycle % 4:
                moved, length = 1, 0
            else:
                moved, length = 0, 4
        if length:
            gaps[word] = length
        cycle += 1 + length
    return gaps


# updates of the telemetry segments
OBSERVATION_UPDATES = 10
OFFSET_UPDATES = 160
TIMING_UPDATES = 100


def offset_segment(turns, carrier_degrees, seed):
    # X to Y offset time constant: one level of 32 LSBs, no noise, carrier near a lock point. Every setting is
    # written with its reset value, so that the segment keeps none of the run's earlier settings.
    return Segment(signal(amplitude=32.0, samples_per_symbol=2.004, words=OFFSET_UPDATES * UPDATE_WORDS,
                          carrier_phase=float(np.radians(carrier_degrees)),
                          polarization_offset=float(2 * np.pi * turns), phase_noise=0.0, snr_db=np.inf, seed=seed),
                   settings=dict(RESET_SETTINGS), configured=False, telemetry=True)


def observation_segment(x, y):
    # the words of the first ten updates, then none, so that the telemetry holds the state of update 10
    return Segment(signal(words=OBSERVATION_UPDATES * UPDATE_WORDS), constant=(x, y), telemetry=True)


def timing_starts(count, seed):
    # timing offset within 0 to 0.4 symbols, carrier within 10 degrees of a random lock point, 26 dB
    rng = np.random.default_rng(seed)
    segments = []
    for index in range(count):
        timing = float(rng.uniform(0.0, 0.4))
        degrees = float(rng.uniform(-10.0, 10.0) + 90.0 * rng.integers(0, 4))
        segments.append(Segment(signal(samples_per_symbol=2.004, words=TIMING_UPDATES * UPDATE_WORDS,
                                       timing_offset=timing, carrier_phase=float(np.radians(degrees)),
                                       phase_noise=0.0, snr_db=26.0, seed=seed + 1 + index),
                                telemetry=True))
    return segments


TESTS = {
    "workload": [
        Segment(signal(samples_per_symbol=ppm(2.004, 40), words=5000, timing_offset=0.3,
                       frequency_offset=2e-4, clock_drift=4e-6, seed=101)),
    ],
    "gaps": [
        Segment(signal(samples_per_symbol=ppm(2.004, -60), words=2800, timing_offset=-0.3,
                       frequency_offset=-1e-4, seed=102,
                       gaps=block_gaps(7, 2800, 24, 24, 8, 1400))),
    ],
    "acq_2001": [
        Segment(signal(samples_per_symbol=ppm(2.001, 100), words=2000, timing_offset=0.35,
                       frequency_offset=1e-4, seed=103), step=1.0005),
        Segment(signal(samples_per_symbol=ppm(2.001, 100), words=2000, timing_offset=-0.35,
                       frequency_offset=1e-4, seed=104), step=1.0005),
    ],
    "acq_2004": [
        Segment(signal(samples_per_symbol=ppm(2.004, -150), words=2000, timing_offset=0.35,
                       frequency_offset=-2e-4, seed=105)),
        # other noise settings, so the filter's reciprocals and normalizations see other ranges
        Segment(signal(samples_per_symbol=ppm(2.004, -150), words=2000, timing_offset=-0.35,
                       frequency_offset=-2e-4, seed=106),
                settings={"TIMING_R": 0x00800000, "TIMING_P1": 0x10000000, "TIMING_Q1": 0x00010000,
                          "CARRIER_R": 0x00040000, "CARRIER_P0": 0x00200000, "CARRIER_Q0": 0x00080000}),
        # no drift state, the drift held at the clock offset, and Q0 and R so small that the timing covariance
        # settles at the smallest exponent with the leading one of the reciprocal's denominator at bit 18 or below
        Segment(signal(samples_per_symbol=ppm(2.004, -150), words=1000, timing_offset=0.2,
                       frequency_offset=-2e-4, seed=117),
                settings={"TIMING_R": 0x10, "TIMING_Q0": 0x80, "TIMING_Q1": 0, "TIMING_P1": 0,
                          "INIT_DRIFT": fixed(ppm(2.004, -150) / 2 - 1.002, 20)}),
        # carrier 28 degrees off from the first sample, 2.7 LSB of noise per component
        Segment(signal(samples_per_symbol=2.004, words=3000, timing_offset=0.3,
                       carrier_phase=float(np.radians(28.0)), phase_noise=0.0, snr_db=26.0, seed=121),
                acquisition=True),
        # timing half a symbol off at the start, 2 LSB of noise per component, 80% valid words
        Segment(signal(samples_per_symbol=ppm(2.004, 29), words=3000, timing_offset=0.519,
                       frequency_offset=1.3e-4, phase_noise=0.0, snr_db=10 * np.log10(5 * AMPLITUDE ** 2 / 2 ** 2),
                       seed=122, gaps=random_gaps(123, 3000, 0.8)),
                acquisition=True),
        # the largest frequency covariance at the start; the carrier covariance overshoots and X00 turns negative,
        # which depends on the weights of this seed and length
        Segment(signal(samples_per_symbol=ppm(2.004, -77), words=2000, timing_offset=0.19,
                       frequency_offset=-2.5e-4, seed=467),
                settings={"CARRIER_P1": 0xFFFFFFFF}, acquisition=True),
        # ten timing acquisitions from a fresh start
        *timing_starts(10, 140),
        # a start 0.514 symbols off at +29 ppm and 1.3e-4 turns per symbol with 80% valid words, whose strobe
        # margin average stays negative up to update 111
        Segment(signal(samples_per_symbol=ppm(2.004, 29), words=3200, timing_offset=0.514, frequency_offset=1.3e-4,
                       carrier_phase=float(np.radians(344.0)), phase_noise=0.0, snr_db=26.0, seed=4208,
                       gaps=random_gaps(4209, 3200, 0.8)),
                acquisition=True),
        # tracking with the carrier near 45 degrees, where the strobe margin average dips below zero at updates
        # 96, 228, 318, 320 and 500, long after the settled count has reached 32
        Segment(signal(samples_per_symbol=2.004, words=2000, timing_offset=0.162,
                       carrier_phase=float(np.radians(44.1)), phase_noise=0.0, snr_db=26.0, seed=6052,
                       gaps=random_gaps(6552, 2000, 0.8))),
        # the average negative after update 51, when the settled count is 31
        Segment(signal(samples_per_symbol=2.004, words=1000, timing_offset=0.401,
                       carrier_phase=float(np.radians(46.2)), phase_noise=0.0, snr_db=26.0, seed=10181,
                       gaps=random_gaps(10681, 1000, 0.8))),
        # the average negative after update 36, when the settled count has just reached 32
        Segment(signal(samples_per_symbol=2.004, words=1000, timing_offset=0.266,
                       carrier_phase=float(np.radians(47.5)), phase_noise=0.0, snr_db=26.0, seed=11876,
                       gaps=random_gaps(12376, 1000, 0.8))),
    ],
    "rate_2100": [
        Segment(signal(samples_per_symbol=ppm(2.1, 150), words=2500, timing_offset=0.25,
                       frequency_offset=1e-4, seed=107), step=1.05),
    ],
    "rate_1995": [
        Segment(signal(samples_per_symbol=1.995, words=1500, timing_offset=0.2, seed=108),
                step=0.9975, drop=1),
    ],
    "resets": [
        Segment(signal(samples_per_symbol=2.004, words=300, timing_offset=0.3, seed=109)),
    ],
    "reset_alone": [
        Segment(signal(samples_per_symbol=2.004, words=800, timing_offset=0.25, seed=110)),
        Segment(signal(samples_per_symbol=2.004, words=800, timing_offset=-0.3, seed=116)),
    ],
    "run_restart": [
        Segment(signal(samples_per_symbol=ppm(2.004, 30), words=1000, timing_offset=-0.3, seed=112)),
        Segment(signal(samples_per_symbol=ppm(2.004, 30), words=1000, timing_offset=0.3, seed=113)),
    ],
    "xy_offset": [
        Segment(signal(samples_per_symbol=ppm(2.004, -20), words=3500, timing_offset=0.2,
                       frequency_offset=5e-4, polarization_offset=0.3, seed=114)),
        # carrier observation: one component of X, then of Y, moved off the inner ring's diagonal
        observation_segment((25, 24), (24, 24)),
        observation_segment((28, 24), (24, 24)),
        observation_segment((24, 25), (24, 24)),
        observation_segment((24, 28), (24, 24)),
        observation_segment((24, 24), (25, 24)),
        observation_segment((24, 24), (28, 24)),
        observation_segment((24, 24), (24, 25)),
        observation_segment((24, 24), (24, 28)),
        # offset time constant, Y turned against X
        offset_segment(0.03, 3.0, 151),
        offset_segment(-0.03, 92.0, 152),
        offset_segment(0.02, 178.5, 153),
        offset_segment(-0.02, -3.5, 155),
    ],
    "apb_map": [],
    # The reset TIMING_SCALE and TIMING_R are derived for this signal: one level of 32 input LSBs, which is the
    # reset SLICER_SCALE of 64, the reset STEP, and the offsets, SNR and linewidth of the tracking run of
    # covariance_study.py. No register is written before RUN.
    "reset_defaults": [
        Segment(signal(amplitude=32.0, samples_per_symbol=ppm(2.004, 200), words=4000, timing_offset=0.2,
                       frequency_offset=5e-4, phase_noise=float(np.sqrt(2 * np.pi * 1e-5)), snr_db=20.0,
                       seed=118),
                configured=False),
    ],
}


def command(test):
    return f"python3 -m model.vectors --test {test}"


def write_hex(path, digits, values, test):
    with open(path, "w") as handle:
        handle.write(f"// generated by {command(test)}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def config_lines(settings):
    lines = []
    for name, value in settings.items():
        lines.append(ADDRESSES[name] << 32 | (value & ((1 << WIDTHS[name]) - 1)))
    return lines


def first_departure(expect, openloop):
    for index, (closed, opened) in enumerate(zip(expect, openloop)):
        if closed != opened:
            return index
    if len(expect) != len(openloop):
        return min(len(expect), len(openloop))
    return None


def segment_settings(segment):
    settings = base_settings(segment.step) if segment.configured else dict(RESET_SETTINGS)
    settings.update(segment.settings)
    return settings


def written_settings(segment, settings):
    if segment.configured:
        return settings
    return {name: settings[name] for name in segment.settings}


def constant_stream(segment):
    (x_real, x_imaginary), (y_real, y_imaginary) = segment.constant
    word = pack_word([complex(x_real, x_imaginary)] * LANES, [complex(y_real, y_imaginary)] * LANES)
    words = segment.signal.words
    return Signal(segment.signal, np.zeros((2, 0), dtype=complex), np.zeros(0), np.zeros((2, 0), dtype=complex),
                  [word] * words, [1] * words)


def segment_stream(segment):
    return constant_stream(segment) if segment.constant else generate(segment.signal)


def simulate(segment, taps=3):
    settings = segment_settings(segment)
    stream = segment_stream(segment)
    coefficients = coefficient_words(taps)
    trig = trig_words()
    closed = MenkentTcr(settings, coefficients, trig, taps).process(stream.valid, stream.words, TAIL)
    opened = MenkentTcr(settings, coefficients, trig, taps, open_loop=True).process(
        stream.valid, stream.words, TAIL)
    return settings, stream, closed, opened


def write_segment(folder, test, segment, taps=3):
    settings, stream, closed, opened = simulate(segment, taps)
    os.makedirs(folder, exist_ok=True)
    departure = first_departure(closed.symbols, opened.symbols)

    write_hex(os.path.join(folder, "config.hex"), 11, config_lines(written_settings(segment, settings)), test)
    write_hex(os.path.join(folder, "coef.hex"), 7, coefficient_words(taps), test)
    write_hex(os.path.join(folder, "trig.hex"), 8, trig_words(), test)
    stimulus = [valid << 128 | word for valid, word in zip(stream.valid, stream.words)]
    write_hex(os.path.join(folder, "stim.hex"), 33, stimulus, test)
    write_hex(os.path.join(folder, "expect.hex"), 8, closed.symbols, test)
    write_hex(os.path.join(folder, "openloop.hex"), 8, opened.symbols, test)
    meta = [len(stimulus), len(closed.symbols), len(opened.symbols),
            NO_DEPARTURE if departure is None else departure, closed.drop]
    if segment.acquisition:
        truth = transmitted_words(stream.symbols)
        write_hex(os.path.join(folder, "truth.hex"), 8, truth, test)
        meta += [ACQUISITION_BLOCKS, len(truth)]
    if segment.telemetry:
        states = telemetry(closed, sum(stream.valid) // UPDATE_WORDS)
        write_hex(os.path.join(folder, "telemetry.hex"), 20, states, test)
        meta += [0] * (7 - len(meta)) + [len(states)]
        if segment.signal.polarization_offset:
            turn = round(segment.signal.polarization_offset / (2 * np.pi) * (1 << 24))
            meta.append(turn & 0xFFFFFFFF)
    write_hex(os.path.join(folder, "meta.hex"), 8, meta + [0] * (META_WORDS - len(meta)), test)
    return settings, stream, closed, opened


def update_states(closed):
    # theta, phase and X to Y offset after each update, by update count
    states = {}
    for _, kalman, offset in closed.updates:
        states.setdefault(kalman["update_count"], (kalman["theta"], kalman["phase"], offset))
    return states


def telemetry(closed, updates):
    # {TELEMETRY_THETA, TELEMETRY_PHASE, TELEMETRY_OFFSET} after updates 1 to updates, one line each
    states = update_states(closed)
    lines = []
    for count in range(1, updates + 1):
        theta, phase, offset = states[count]
        lines.append((theta & 0xFFFFFFFF) << 48 | (phase & 0xFFFFFF) << 24 | (offset & 0xFFFFFF))
    return lines


def transmitted_words(symbols):
    # transmitted symbols in the output slot format, levels -3 to 3 as signed bytes
    words = []
    for x, y in zip(symbols[0], symbols[1]):
        parts = [int(x.real), int(x.imag), int(y.real), int(y.imag)]
        words.append(sum((part & 0xFF) << (8 * index) for index, part in enumerate(parts)))
    return words


def write_apb_map(folder, test, taps=3):
    # every field and memory word distinct and away from its reset value
    rng = np.random.default_rng(115)
    os.makedirs(folder, exist_ok=True)
    settings = {"CONTROL": 0x8}
    for name in base_settings(1.002):
        settings[name] = int(rng.integers(1, 1 << WIDTHS[name]))

    # a run with these settings stays in the supported rate range
    settings["STEP"] = fixed(1.0 + rng.uniform(0.001, 0.05), 26)
    write_hex(os.path.join(folder, "config.hex"), 11, config_lines(settings), test)
    write_hex(os.path.join(folder, "coef.hex"), 7, [int(v) for v in rng.integers(0, 1 << (7 * taps), 64)], test)
    write_hex(os.path.join(folder, "trig.hex"), 8, [int(v) for v in rng.integers(0, 1 << 32, 256)], test)


def write_test(root, test, taps=3):
    folder = os.path.join(root, test)
    segments = TESTS[test]
    if not segments:
        write_apb_map(folder, test, taps)
        return []
    results = []
    for index, segment in enumerate(segments):
        path = os.path.join(folder, f"seg{index}") if len(segments) > 1 else folder
        results.append((segment,) + write_segment(path, test, segment, taps))
    return results


# measurement against the transmitted symbols

def slot_symbols(words):
    words = np.asarray(words, dtype=np.int64)
    values = []
    for shift in (0, 16):
        slot = (words >> shift) & 0xFFFF
        real = (slot & 0xFF).astype(np.int64)
        imaginary = (slot >> 8).astype(np.int64)
        real = np.where(real >= 128, real - 256, real)
        imaginary = np.where(imaginary >= 128, imaginary - 256, imaginary)
        values.append(real + 1j * imaginary)
    return np.array(values)


def decide(values, amplitude):
    def component(part):
        return np.clip(2 * np.floor(part / (2 * amplitude)) + 1, -3, 3)
    return component(values.real) + 1j * component(values.imag)


def align(decisions, symbols, span=8):
    # symbol offset and quarter-turn rotation that best explain the last half of the decisions
    best = (-1, 0, 0)
    count = len(decisions)
    start = count // 2
    for offset in range(-span, span + 1):
        index = np.arange(start, count) + offset
        if index[0] < 0 or index[-1] >= len(symbols):
            continue
        for rotation in range(4):
            matches = np.sum(decisions[start:] == symbols[index] * 1j ** rotation)
            if matches > best[0]:
                best = (matches, offset, rotation)
    return best[1], best[2]


def window_estimates(values, truth, rolloff, window=128):
    # least squares of each window on the symbol and its two neighbours
    pulse_slope = raised_cosine(1e-4 + 1.0, rolloff) / 1e-4
    timing = []
    phase = []
    for start in range(1, len(values) - window - 1, window // 2):
        index = np.arange(start, start + window)
        basis = np.stack([truth[index], truth[index - 1], truth[index + 1]], axis=1)
        coefficients = np.linalg.lstsq(basis, values[index], rcond=None)[0]
        centre, before, after = coefficients
        timing.append(np.real((after - before) / centre) / (-2 * pulse_slope))
        phase.append(np.degrees(np.angle(centre)))
    return np.array(timing), np.array(phase)


def measure(segment, stream, closed, timing_limit=0.05, phase_limit=5.0):
    values = slot_symbols(closed.symbols)
    amplitude = segment.signal.amplitude
    report = {"symbols": len(closed.symbols), "drop": closed.drop}
    valid_cycles = sum(stream.valid)
    report["symbols_per_cycle"] = len(closed.symbols) / len(stream.valid)
    report["symbols_per_valid_cycle"] = len(closed.symbols) / valid_cycles

    # symbols of the words captured from 64 cycles after t0 to 16 cycles before the last word
    first, last = 64, len(stream.valid) - 16
    counted = sum(1 for word in closed.symbol_words if first <= word < last)
    report["symbols_per_cycle_window"] = counted / (last - first)

    errors = []
    timing_windows = []
    phase_windows = []
    truths = []
    for polarization in range(2):
        decisions = decide(values[polarization], amplitude)
        offset, rotation = align(decisions, stream.symbols[polarization])
        index = np.arange(len(decisions)) + offset
        inside = (index >= 0) & (index < stream.symbols.shape[1])
        truth = np.zeros(len(decisions), dtype=complex)
        truth[inside] = stream.symbols[polarization][index[inside]] * 1j ** rotation
        truths.append(truth)
        errors.append(decisions != truth)
        timing, phase = window_estimates(values[polarization] / amplitude, truth, segment.signal.rolloff)
        timing_windows.append(timing)
        phase_windows.append(phase)

    # lock: the first window from which every later window is within the limits
    window = 64
    timing = np.max(np.abs(timing_windows), axis=0)
    phase = np.max(np.abs(phase_windows), axis=0)
    good = (timing < timing_limit) & (phase < phase_limit)
    locked_from = None
    for position in range(len(good)):
        if good[position:].all():
            locked_from = position
            break
    error_any = errors[0] | errors[1]
    report["errors_total"] = int(np.sum(error_any))
    if locked_from is None:
        report["locked"] = False
        report["lock_symbol"] = None
        report["lock_edge"] = None
        report["errors_after_lock"] = None
    else:
        # lock is placed at the end of the first window of the settled run
        lock_symbol = min(1 + locked_from * window + 2 * window, len(closed.symbol_words) - 1)
        report["locked"] = True
        report["lock_symbol"] = lock_symbol
        report["lock_edge"] = closed.symbol_words[lock_symbol]
        report["errors_after_lock"] = int(np.sum(error_any[lock_symbol:]))
    last_error = np.nonzero(error_any)[0]
    report["error_free_from_symbol"] = int(last_error[-1] + 1) if len(last_error) else 0
    report["error_free_from_edge"] = closed.symbol_words[min(report["error_free_from_symbol"],
                                                              len(closed.symbol_words) - 1)]
    tail = slice(len(good) // 2, None)
    report["timing_error_rms"] = float(np.sqrt(np.mean(np.square(timing_windows)[:, tail])))
    report["phase_error_rms"] = float(np.sqrt(np.mean(np.square(phase_windows)[:, tail])))
    settled = slice(len(values[0]) // 2, None)
    evm = [np.mean(np.abs(values[p][settled] / amplitude - truths[p][settled]) ** 2) / 10.0 for p in range(2)]
    report["evm_db"] = float(10 * np.log10(np.mean(evm)))
    return report


def acquisition(segment, stream, closed, span=8):
    # the bench's rule: from the deadline block on, every decision equals the transmitted symbol
    # at one symbol offset and one quarter-turn per polarization
    values = slot_symbols(closed.symbols)
    accepted = np.cumsum([0] + list(stream.valid))
    blocks = accepted[np.array(closed.symbol_words)] // BLOCK_WORDS
    start = int(np.searchsorted(blocks, ACQUISITION_BLOCKS))
    report = {"deadline_symbol": start, "judged": len(values[0]) - start}
    for polarization, name in enumerate("XY"):
        decisions = decide(values[polarization], segment.signal.amplitude)
        symbols = stream.symbols[polarization]
        best = None
        for offset in range(-span, span + 1):
            index = np.arange(len(decisions)) + offset
            if index[start] < 0 or index[-1] >= len(symbols):
                continue
            for rotation in range(4):
                wrong = decisions != symbols[np.clip(index, 0, len(symbols) - 1)] * 1j ** rotation
                wrong[index < 0] = True
                errors = int(np.sum(wrong[start:]))
                if best is None or errors < best[0]:
                    best = (errors, offset, rotation, wrong)
        errors, offset, rotation, wrong = best

        # block of the word holding the first symbol after the last wrong decision
        last = np.nonzero(wrong)[0]
        if not len(last):
            right_from = 0
        elif last[-1] + 1 < len(blocks):
            right_from = int(blocks[last[-1] + 1])
        else:
            right_from = None
        report[name] = {"errors": errors, "offset": offset, "rotation": rotation, "right_from_block": right_from}
    return report


def format_acquisition(report):
    parts = []
    for name in "XY":
        item = report[name]
        parts.append(f"{name} {item['errors']} wrong, quarter-turns {item['rotation']}, offset {item['offset']}, "
                     f"every decision right from block "
                     f"{'-' if item['right_from_block'] is None else item['right_from_block']}")
    return (f"   from block {ACQUISITION_BLOCKS} (symbol {report['deadline_symbol']}, {report['judged']} judged): "
            + "; ".join(parts))


# the bench's rules on the telemetry of each update
SETTLED_BAND = 0.1
SETTLED_FROM = TIMING_UPDATES // 2 + 1


def telemetry_figure(segment, closed):
    states = update_states(closed)
    if segment.constant:
        # phase after update 10
        return states[OBSERVATION_UPDATES][1] & 0xFFFFFF
    if segment.signal.polarization_offset:
        # first update at which the offset has gone 1 - 1/e of the way to Y's turn
        turn = segment.signal.polarization_offset / (2 * np.pi)
        for count in range(1, OFFSET_UPDATES + 1):
            offset = ((states[count][2] + (1 << 23)) % (1 << 24) - (1 << 23)) / (1 << 24)
            if offset / turn >= 1.0 - np.exp(-1.0):
                return count
        return None

    # first update from which theta stays within 0.1 samples of its mean over the second half of the segment
    theta = np.array([((states[count][0] + (1 << 31)) % (1 << 32) - (1 << 31)) / ONE
                      for count in range(1, TIMING_UPDATES + 1)])
    settled = np.mean(theta[SETTLED_FROM - 1:])
    outside = np.nonzero(np.abs(theta - settled) > SETTLED_BAND)[0]
    return int(outside[-1]) + 2 if len(outside) else 1


def format_telemetry(segment, figure):
    if segment.constant:
        return f"   TELEMETRY_PHASE after update {OBSERVATION_UPDATES}: 0x{figure:06X}"
    if segment.signal.polarization_offset:
        reached = "-" if figure is None else figure
        return f"   TELEMETRY_OFFSET at 1 - 1/e of the offset from update {reached}"
    return f"   TELEMETRY_THETA within {SETTLED_BAND} samples of its settled value from update {figure}"


def loop_latency(closed, opened):
    departure = first_departure(closed.symbols, opened.symbols)
    if departure is None:
        return None
    return closed.symbol_words[departure]


def format_report(report):
    def number(value, digits):
        return "-" if value is None else f"{value:.{digits}f}"
    return (f"   symbols per cycle {report['symbols_per_cycle_window']:.4f}, "
            f"locked from edge {number(report['lock_edge'], 0)}, "
            f"error-free from edge {report['error_free_from_edge']}, "
            f"errors after lock {number(report['errors_after_lock'], 0)}, "
            f"timing error {report['timing_error_rms']:.4f} symbols rms, "
            f"phase error {report['phase_error_rms']:.2f} degrees rms, "
            f"EVM {report['evm_db']:.1f} dB")


def gardner_slope(offset=0.05):
    # mean gardner term per sample of timing error, with the timing loop open and the drift held
    slopes = []
    for sign in (-1, 1):
        segment = Segment(signal(samples_per_symbol=2.004, words=1500, timing_offset=sign * offset,
                                 snr_db=40.0, phase_noise=0.0, seed=120))
        settings = base_settings(segment.step)
        settings.update(TIMING_P1=0, TIMING_Q1=0)
        stream = generate(segment.signal)
        result = MenkentTcr(settings, coefficient_words(3), trig_words(), open_loop=True).process(
            stream.valid, stream.words, TAIL)
        blocks = result.blocks[16:]
        total = sum(block["block_timing_sum"] for block in blocks)
        weight = sum(block["block_timing_weight"] for block in blocks)
        slopes.append(total / weight)
    return (slopes[1] - slopes[0]) / (2 * offset * 2.004)


def main(argv=None):
    parser = argparse.ArgumentParser(description="test vectors of the reference model")
    parser.add_argument("--test", action="append", choices=sorted(TESTS), help="test to write (default all)")
    parser.add_argument("--out", default="tb/vectors", help="vector folder")
    parser.add_argument("--taps", type=int, default=3, choices=(3, 4))
    parser.add_argument("--measure", action="store_true", help="print throughput, lock and latency figures")
    parser.add_argument("--slope", action="store_true", help="print the gardner slope of the test signal and stop")
    arguments = parser.parse_args(argv)

    if arguments.slope:
        print(f"gardner slope {gardner_slope():.0f} per sample, TIMING_SCALE {TIMING_SCALE} "
              f"(0x{TIMING_SCALE & 0xFFFF:04X}), CARRIER_SCALE {CARRIER_SCALE} (0x{CARRIER_SCALE:04X})")
        return 0

    failed = False
    for test in arguments.test or list(TESTS):
        results = write_test(arguments.out, test, arguments.taps)
        for index, (segment, settings, stream, closed, opened) in enumerate(results):
            name = test if len(results) == 1 else f"{test}/seg{index}"
            latency = loop_latency(closed, opened)
            line = f"{name}: {len(stream.valid)} cycles, {len(closed.symbols)} symbols, drop {closed.drop}, " \
                   f"loop latency {latency}"
            if closed.drop != segment.drop:
                failed = True
                line += " (DROP not as expected)"

            # The bench maps the first departure to block 0, so block 0 must move the outputs of word 24. A constant
            # input whose carrier error is zero never departs, and the rule is not applied to it.
            if latency != LOOP_LATENCY and not segment.constant:
                failed = True
                line += f" (departure not at the word captured at {LOOP_LATENCY})"
            print(line)
            if arguments.measure and segment.telemetry:
                print(format_telemetry(segment, telemetry_figure(segment, closed)))
            elif arguments.measure:
                report = measure(segment, stream, closed)
                print(format_report(report))
                if segment.acquisition:
                    print(format_acquisition(acquisition(segment, stream, closed)))
        settled = [telemetry_figure(segment, closed) for segment, _, _, closed, _ in results
                   if segment.telemetry and not segment.constant and not segment.signal.polarization_offset]
        if arguments.measure and settled:
            print(f"   median over {len(settled)} starts: theta settled from update {np.median(settled):.1f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
