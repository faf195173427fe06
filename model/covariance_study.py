import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.kalman_filter import KalmanFilter, RESET_VALUES  # noqa: E402
from model.slicer import observation  # noqa: E402

AMPLITUDE = 64
ROLLOFF = 0.25
SAMPLES_PER_SYMBOL = 2.004
SNR_DB = 20.0
TIMING_DELAY = 6
CARRIER_DELAY = 5
BLOCKS = 6000
SETTLED = 2000
SEEDS = (1, 2, 3, 4)
FREQUENCY = 5e-4
ACQUISITION_SEEDS = range(1, 13)
ACQUISITION_BLOCKS = 400


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLLOFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    shaping = np.cos(np.pi * ROLLOFF * t) / np.where(singular, 1.0, denominator)
    return np.where(singular, np.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLLOFF)), np.sinc(t) * shaping)


def gardner_detector():
    # slope per sample and noise per term of the Gardner term on 16QAM
    rng = np.random.default_rng(7)
    count = 6000
    symbols = (rng.integers(0, 4, count) * 2 - 3 + 1j * (rng.integers(0, 4, count) * 2 - 3)) * AMPLITUDE

    def waveform(times):
        nearest = np.floor(times).astype(int)
        total = np.zeros(len(times), dtype=complex)
        for shift in range(-24, 25):
            index = np.clip(nearest + shift, 0, count - 1)
            total += symbols[index] * raised_cosine(times - index)
        return total

    index = np.arange(50, count - 50, dtype=float)
    means = []
    spread = 0.0
    for offset in (0.0, 0.05):
        current = waveform(index + offset)
        middle = waveform(index - 0.5 + offset)
        previous = waveform(index - 1.0 + offset)
        terms = (current - previous).real * middle.real + (current - previous).imag * middle.imag
        means.append(terms.mean())
        spread = terms.std() if offset == 0.0 else spread
    slope = (means[1] - means[0]) / 0.1
    return slope, spread


class FloatFilter:
    """Floating-point two-state block filter, pair pipeline or covariance in every block."""

    def __init__(self, q0, q1, r, p0, p1, weight_max, rate_scale, pending, per_block=False,
                 subtract_pending=True, design_weight=None, offset=False):
        self.q = np.array([q0, q1])
        self.r = r
        self.rate_scale = rate_scale
        self.weight_max = weight_max
        self.per_block = per_block
        self.subtract_pending = subtract_pending
        self.design_weight = design_weight
        self.covariance = np.diag([p0, p1])
        self.gain = self._gain(self.covariance, weight_max)
        self.state = np.array([0.0, 0.0])
        self.history = [0.0] * pending
        # an offset filter starts as if an empty block had opened its first pair
        self.first = (0.0, 0) if offset else None

    def _gain(self, covariance, weight):
        denominator = weight * covariance[0, 0] + self.r
        return covariance[:, 0] / denominator

    def _predict(self, covariance, steps):
        transition = np.array([[1.0, steps / self.rate_scale], [0.0, 1.0]])
        return transition @ covariance @ transition.T + np.diag(self.q * steps)

    def update(self, innovation_sum, weight, steps):
        pending = sum(self.history) if self.subtract_pending else 0.0
        innovation = innovation_sum - weight * pending
        step = self.gain[0] * innovation
        rate = self.state[1]
        self.state = np.array([self.state[0] + rate * steps + step,
                               rate + self.gain[1] * innovation / self.rate_scale])
        self.history = [step] + self.history[:-1]

        if self.per_block:
            gain = weight * self.gain
            joseph = np.eye(2) - np.outer(gain, [1.0, 0.0])
            covariance = joseph @ self.covariance @ joseph.T + weight * self.r * np.outer(self.gain, self.gain)
            self.covariance = self._predict(covariance, steps)
            design = self.design_weight or self.weight_max
            self.gain = self._gain(self.covariance, weight if design == "last" else design)
            return step

        if self.first is None:
            self.first = (weight, steps)
            return step
        weight_a, steps_a = self.first
        self.first = None
        k0, k1 = self.gain
        remain_a = 1.0 - weight_a * k0
        remain_b = 1.0 - weight * k0
        scale = remain_a * remain_b
        cross = k1 * (weight_a + weight * remain_a)
        noise = (weight_a * remain_b ** 2 + weight) * self.r
        p = self.covariance
        p00 = scale ** 2 * p[0, 0] + noise * k0 * k0
        p01 = scale * (p[0, 1] - cross * p[0, 0]) + noise * k0 * k1
        p11 = p[1, 1] - cross * (2 * p[0, 1] - cross * p[0, 0]) + noise * k1 * k1
        design = self.design_weight or self.weight_max
        self.gain = self._gain(self.covariance, weight if design == "last" else design)
        self.covariance = self._predict(np.array([[p00, p01], [p01, p11]]), steps_a + steps)
        return step


def register_float(settings):
    # register words in filter units: timing in samples, carrier in turns
    return {
        "timing": dict(q0=settings["timing_q0"] / 2 ** 40, q1=settings["timing_q1"] / 2 ** 40,
                       r=settings["timing_r"] / 2 ** 24, p0=settings["timing_p0"] / 2 ** 30,
                       p1=settings["timing_p1"] / 2 ** 30, weight_max=16, rate_scale=2 ** 12, pending=5),
        "carrier": dict(q0=settings["carrier_q0"] / 2 ** 40, q1=settings["carrier_q1"] / 2 ** 40,
                        r=settings["carrier_r"] / 2 ** 24, p0=settings["carrier_p0"] / 2 ** 30,
                        p1=settings["carrier_p1"] / 2 ** 30, weight_max=144, rate_scale=2 ** 6, pending=4,
                        offset=True),
    }


class Scenario:
    def __init__(self, seed, detector, clock_ppm=200.0, frequency=1e-3, linewidth=1e-5, timing_walk=1e-8):
        self.rng = np.random.default_rng(seed)
        self.slope, self.spread = detector
        self.drift = clock_ppm * 1e-6 * SAMPLES_PER_SYMBOL / 2
        self.frequency = frequency
        self.phase_step = np.sqrt(2 * np.pi * linewidth) / (2 * np.pi)
        self.timing_step = np.sqrt(timing_walk)
        self.noise = AMPLITUDE * np.sqrt(10 / 10 ** (SNR_DB / 10) / 2)
        self.timing = self.rng.uniform(-0.5, 0.5)
        self.phase = 0.0

    def counts(self, block):
        start = int(np.floor(block * 16 / SAMPLES_PER_SYMBOL))
        end = int(np.floor((block + 1) * 16 / SAMPLES_PER_SYMBOL))
        return end - start

    def timing_block(self, count, datapath_timing, datapath_drift):
        instants = 2 * count
        walk = self.rng.normal(0.0, self.timing_step * np.sqrt(instants))
        self.timing += (self.drift - datapath_drift) * instants + walk
        error = self.timing - datapath_timing
        weight = 2 * count
        mean = self.slope * np.sin(np.pi * -error) / np.pi
        value = weight * mean + self.rng.normal(0.0, self.spread * np.sqrt(max(weight, 1)))
        return int(round(value)), weight, error

    def carrier_block(self, count, datapath_phase, datapath_frequency):
        steps = self.frequency - datapath_frequency + self.rng.normal(0.0, self.phase_step, count)
        phases = self.phase + np.cumsum(steps)
        self.phase = phases[-1]
        errors = phases - datapath_phase
        sums = []
        weight = 0
        for polarization in range(2):
            levels = self.rng.integers(0, 4, (count, 2)) * 2 - 3
            symbols = AMPLITUDE * (levels[:, 0] + 1j * levels[:, 1])
            noise = self.noise * (self.rng.normal(size=count) + 1j * self.rng.normal(size=count))
            received = np.round(symbols * np.exp(2j * np.pi * errors) + noise)
            # X observes through its imaginary component and Y through its real one
            components = [(int(value.real), int(value.imag)) for value in received]
            terms = [observation(symbol, symbol, AMPLITUDE)[2 * polarization:2 * polarization + 2]
                     for symbol in components]
            sums.append(sum(slope * error for slope, error in terms))
            weight += sum(slope * slope for slope, _ in terms)
        return sums, weight, float(np.mean(errors))


def to_turns(error):
    return (error + 0.125) % 0.25 - 0.125


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def run_closed_loop(seed, detector, settings, kind, blocks=BLOCKS, frequency=FREQUENCY, quiet=False,
                    light_first=False, timing_start=None, phase_start=0.0, **variant):
    """Run one scenario; kind is 'model' (bit-exact), 'pair' or 'block' (floating point)."""
    scenario = Scenario(seed, detector, frequency=frequency)
    if quiet:
        scenario.spread = 0.0
        scenario.noise = 0.0
        scenario.phase_step = 0.0
        scenario.timing_step = 0.0
        scenario.drift = 0.0
        scenario.frequency = 0.0
    if timing_start is not None:
        scenario.timing = timing_start
    if phase_start is not None:
        scenario.phase = phase_start
    timing_scale = signed16(settings["timing_scale"]) / 2 ** 25
    carrier_scale = signed16(settings["carrier_scale"]) / 2 ** 22

    model = None
    if kind == "model":
        model = KalmanFilter()
        inputs = dict(settings, init_drift=0, init_frequency=0, run=0, block_valid=0, block_timing_sum=0,
                      block_timing_weight=0, block_carrier_sum_x=0, block_carrier_sum_y=0,
                      block_carrier_weight=0, block_symbol_count=0)
        for _ in range(3):
            model.edge(inputs)
    else:
        parameters = register_float(settings)
        timing_filter = FloatFilter(**parameters["timing"], per_block=(kind == "block"), **variant)
        carrier_filter = FloatFilter(**parameters["carrier"], per_block=(kind == "block"), **variant)

    # positions count applied corrections; the scenario keeps the truth relative to the applied rates
    updates = []
    timing_position = 0.0
    carrier_position = 0.0
    timing_errors = []
    carrier_errors = []
    for block in range(blocks + 1):
        count = 1 if light_first and block < 2 else scenario.counts(block)
        timing_step, drift = updates[block - TIMING_DELAY][0] if block >= TIMING_DELAY else (0.0, 0.0)
        carrier_step, frequency = updates[block - CARRIER_DELAY][1] if block >= CARRIER_DELAY else (0.0, 0.0)
        timing_position += timing_step
        carrier_position += carrier_step
        timing_sum, timing_weight, timing_error = scenario.timing_block(count, timing_position, drift)
        carrier_sums, carrier_weight, carrier_error = scenario.carrier_block(count, carrier_position, frequency)
        timing_errors.append(timing_error)
        carrier_errors.append(to_turns(carrier_error))

        if model is not None:
            inputs.update(run=1, block_valid=1, block_timing_sum=timing_sum, block_timing_weight=timing_weight,
                          block_carrier_sum_x=carrier_sums[0], block_carrier_sum_y=carrier_sums[1],
                          block_carrier_weight=carrier_weight, block_symbol_count=count)
            model.edge(inputs)
            if block >= 1:
                out = model.outputs
                updates.append(((out["timing_correction"] / 2 ** 24, out["drift"] / 2 ** 24),
                                (out["phase_correction"] / 2 ** 24, out["frequency"] / 2 ** 24)))
        else:
            timing_step = timing_filter.update(timing_sum * timing_scale, timing_weight, 2 * count)
            carrier_step = carrier_filter.update((carrier_sums[0] + carrier_sums[1]) * carrier_scale,
                                                 carrier_weight, count)
            updates.append(((timing_step, timing_filter.state[1]), (carrier_step, carrier_filter.state[1])))
    return np.array(timing_errors[:blocks]), np.array(carrier_errors[:blocks])


def settle_block(errors, limit):
    outside = np.nonzero(np.abs(errors) > limit)[0]
    return int(outside[-1] + 1) if len(outside) else 0


def overshoot(errors):
    start = errors[0]
    return float(max(0.0, np.max(-np.sign(start) * errors)) / abs(start))


def main():
    detector = gardner_detector()
    settings = dict(RESET_VALUES)
    print("Gardner term on 16QAM, raised cosine %.2f, A = %d: slope %.0f per sample (%.2f A^2), "
          "noise %.0f per term (%.2f A^2)" % (ROLLOFF, AMPLITUDE, detector[0], detector[0] / AMPLITUDE ** 2,
                                              detector[1], detector[1] / AMPLITUDE ** 2))
    print()
    print("tracking: 200 ppm clock offset, %.1e turns per symbol, linewidth times symbol period 1e-5, "
          "symbol SNR %.0f dB, reset values, %d blocks, figures over blocks %d to %d, seeds %s"
          % (FREQUENCY, SNR_DB, BLOCKS, SETTLED, BLOCKS, ", ".join(str(seed) for seed in SEEDS)))
    print("%-30s %11s %11s %11s %11s %9s %9s" % ("filter", "timing rms", "timing peak", "carrier rms",
                                                 "carrier peak", "t settle", "c settle"))
    for kind, label in (("model", "pair path, bit-exact model"), ("pair", "pair path, floating point"),
                        ("block", "every block, floating point")):
        timing_all = []
        carrier_all = []
        settles = []
        for seed in SEEDS:
            timing, carrier = run_closed_loop(seed, detector, settings, kind)
            timing_all.append(timing[SETTLED:])
            carrier_all.append(carrier[SETTLED:])
            settles.append((settle_block(timing, 0.1), settle_block(carrier, 0.05)))
        timing_all = np.concatenate(timing_all)
        carrier_all = np.concatenate(carrier_all)
        print("%-30s %11.4f %11.4f %11.5f %11.5f %9d %9d" % (
            label, np.sqrt(np.mean(timing_all ** 2)), np.max(np.abs(timing_all)),
            np.sqrt(np.mean(carrier_all ** 2)), np.max(np.abs(carrier_all)),
            max(s[0] for s in settles), max(s[1] for s in settles)))
    print("timing in samples, carrier in turns modulo a quarter turn; settle = last block of the worst seed "
          "with an error above 0.1 samples or 0.05 turns")
    print()

    print("carrier acquisition from INIT_FREQUENCY = 0 and zero phase, %d seeds, locked = rms below 0.03 turns "
          "over blocks %d to %d:" % (len(ACQUISITION_SEEDS), ACQUISITION_BLOCKS // 2, ACQUISITION_BLOCKS))
    print("%-30s %11s %11s %11s" % ("filter", "2.5e-4", "5e-4", "1e-3"))
    for kind, label in (("model", "pair path, bit-exact model"), ("block", "every block, floating point")):
        locked = []
        for frequency in (2.5e-4, 5e-4, 1e-3):
            count = 0
            for seed in ACQUISITION_SEEDS:
                for sign in (1, -1):
                    _, carrier = run_closed_loop(seed, detector, settings, kind, blocks=ACQUISITION_BLOCKS,
                                                 frequency=sign * frequency)
                    count += np.sqrt(np.mean(carrier[ACQUISITION_BLOCKS // 2:] ** 2)) < 0.03
            locked.append("%d/%d" % (count, 2 * len(ACQUISITION_SEEDS)))
        print("%-30s %11s %11s %11s" % (label, *locked))
    print()

    print("step from the start, no noise, first pair of blocks with one symbol per polarization each:")
    print("%-46s %18s %18s" % ("filter", "timing overshoot", "carrier overshoot"))
    cases = (("model", {}, "gain for the greatest weight, pending removed"),
             ("pair", {"design_weight": "last"}, "gain for the weight of the last block"),
             ("pair", {"subtract_pending": False}, "pending corrections not removed"))
    for kind, variant, label in cases:
        timing, carrier = run_closed_loop(1, detector, settings, kind, blocks=400, quiet=True, light_first=True,
                                          timing_start=0.4, phase_start=0.06, **variant)
        print("%-46s %17.1f%% %17.1f%%" % (label, 100 * overshoot(timing), 100 * overshoot(carrier)))
    print("overshoot = largest error of opposite sign after the start, relative to the initial error "
          "(0.4 samples, 0.06 turns)")


if __name__ == "__main__":
    main()
