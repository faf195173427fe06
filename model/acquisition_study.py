import os
import sys

# the repository, not model/, whose signal.py would hide the standard module
sys.path[0] = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

from multiprocessing import Pool  # noqa: E402

import numpy as np  # noqa: E402

from model.vectors import Segment, measure, ppm, signal, simulate  # noqa: E402

STARTS = 200
WORDS = 6000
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


def main():
    with Pool(int(os.environ.get("JOBS", "8"))) as pool:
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
