import os
import sys

# the repository, not model/, whose signal.py would hide the standard module
sys.path[0] = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

import argparse  # noqa: E402
from multiprocessing import Pool  # noqa: E402

import numpy as np  # noqa: E402

from model.vectors import Segment, measure, ppm, signal, simulate  # noqa: E402

STARTS = 200
WORDS = 6000
# the half-symbol study: starts within 0.02 symbols of the Gardner detector's unstable zero at one
# clock and one frequency offset, half of them with TAPS = 3 and half with TAPS = 4
HALF_STARTS = 1200
HALF_WORDS = 3200
HALF_CLOCK = 29.0
HALF_FREQUENCY = 1.3e-4
SNR_DB = 26.0
VALID = 0.8
BLOCK_WORDS = 4


def random_gaps(rng, words):
    # a valid word in VALID of the cycles, at random
    gaps = {}
    for word in range(words):
        length = 0
        while rng.random() > VALID:
            length += 1
        if length:
            gaps[word] = length
    return gaps


def start(index):
    # every other start puts the timing within 0.03 symbols of the Gardner detector's unstable zero
    rng = np.random.default_rng(4000 + index)
    timing = 0.5 + rng.uniform(-0.03, 0.03) if index % 2 == 0 else rng.uniform(-0.5, 0.5)
    clock = rng.uniform(-200.0, 200.0)
    frequency = rng.uniform(-5e-4, 5e-4)
    phase = rng.uniform(0.0, 2.0 * np.pi)
    segment = Segment(signal(samples_per_symbol=ppm(2.004, clock), words=WORDS, timing_offset=timing,
                             frequency_offset=frequency, carrier_phase=phase, snr_db=SNR_DB, phase_noise=0.0,
                             seed=5000 + index, gaps=random_gaps(rng, WORDS)))
    _, stream, closed, _ = simulate(segment)
    report = measure(segment, stream, closed)
    valid_before = sum(stream.valid[:report["error_free_from_edge"]])
    return index, timing, clock, frequency, np.degrees(phase), report["error_free_from_edge"], valid_before


def half_start(index):
    rng = np.random.default_rng(7000 + index)
    taps = 3 if index % 2 == 0 else 4
    timing = 0.5 + rng.uniform(-0.02, 0.02)
    phase = rng.uniform(0.0, 2.0 * np.pi)
    segment = Segment(signal(samples_per_symbol=ppm(2.004, HALF_CLOCK), words=HALF_WORDS, timing_offset=timing,
                             frequency_offset=HALF_FREQUENCY, carrier_phase=phase, snr_db=SNR_DB, phase_noise=0.0,
                             seed=8000 + index, gaps=random_gaps(rng, HALF_WORDS)))
    _, stream, closed, _ = simulate(segment, taps)
    report = measure(segment, stream, closed)
    valid_before = sum(stream.valid[:report["error_free_from_edge"]])
    return index, taps, timing, np.degrees(phase), valid_before / BLOCK_WORDS, sum(stream.valid) / BLOCK_WORDS


def half(jobs):
    with Pool(jobs) as pool:
        results = pool.map(half_start, range(HALF_STARTS))
    print("acquisition from half a symbol: %d starts, %d cycles each, 2.004 samples per symbol %+.0f ppm, "
          "frequency offset %.1e turns per symbol, %.0f dB SNR, valid words in %.0f%% of the cycles at random, "
          "INIT_DRIFT = INIT_FREQUENCY = 0, settings of the traffic tests"
          % (HALF_STARTS, HALF_WORDS, HALF_CLOCK, HALF_FREQUENCY, SNR_DB, 100 * VALID))
    print("timing offset within 0.02 symbols of half a symbol, carrier phase uniform, TAPS = 3 and 4 in turn")
    for taps in (3, 4):
        blocks = np.array([block for _, t, _, _, block, _ in results if t == taps])
        print("TAPS = %d, %d starts: error-free from block median %.0f, 90th percentile %.0f, largest %.0f, "
              "starts beyond 300 blocks %d"
              % (taps, len(blocks), np.median(blocks), np.percentile(blocks, 90), blocks.max(), np.sum(blocks > 300)))
    print("slowest starts (TAPS, timing offset in symbols, phase in degrees, block, valid blocks in the run):")
    for index, taps, timing, phase, block, length in sorted(results, key=lambda item: -item[4])[:12]:
        print("  start %4d: %d %+.3f %5.0f %6.0f %6.0f" % (index, taps, timing, phase, block, length))
    return 1 if any(item[4] > 300 for item in results) else 0


def main():
    parser = argparse.ArgumentParser(description="acquisition studies on the model")
    parser.add_argument("--half", action="store_true", help="the half-symbol study in place of the random starts")
    arguments = parser.parse_args()
    jobs = int(os.environ.get("JOBS", "8"))
    if arguments.half:
        return half(jobs)
    with Pool(jobs) as pool:
        results = pool.map(start, range(STARTS))
    blocks = np.array([valid / BLOCK_WORDS for *_, valid in results])
    print("acquisition from random starts: %d starts, %d cycles each, 2.004 samples per symbol, %.0f dB SNR, "
          "valid words in %.0f%% of the cycles at random, INIT_DRIFT = INIT_FREQUENCY = 0, settings of the traffic tests"
          % (STARTS, WORDS, SNR_DB, 100 * VALID))
    print("timing offset within 0.03 symbols of half a symbol in every other start, otherwise uniform; clock "
          "offset uniform within 200 ppm, frequency offset within 5e-4 turns per symbol, carrier phase uniform")
    print("error-free from = the block after which every decision of both polarizations is right, up to a "
          "quarter turn per polarization")
    print("error-free from block: median %.0f, 90th percentile %.0f, largest %.0f, starts beyond 300 blocks %d"
          % (np.median(blocks), np.percentile(blocks, 90), blocks.max(), np.sum(blocks > 300)))
    print("slowest starts (timing offset in symbols, clock ppm, frequency, phase in degrees, block):")
    for index, timing, clock, frequency, phase, _, valid in sorted(results, key=lambda item: -item[6])[:5]:
        print("  start %3d: %+.3f %+6.0f %+.2e %5.0f %6.0f" % (index, timing, clock, frequency, phase,
                                                            valid / BLOCK_WORDS))
    return 1 if np.any(blocks > 300) else 0


if __name__ == "__main__":
    sys.exit(main())
