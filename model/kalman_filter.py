TIMING_PENDING = 5
CARRIER_PENDING = 4

RESET_VALUES = {
    "timing_scale": 0xF800,
    "carrier_scale": 0x28BE,
    "offset_gain": 9,
    "timing_q0": 0x00020000,
    "timing_q1": 0x00040000,
    "timing_r": 0x02000000,
    "timing_p0": 0x08000000,
    "timing_p1": 0x40000000,
    "carrier_q0": 0x00200000,
    "carrier_q1": 0x00008000,
    "carrier_r": 0x00002986,
    "carrier_p0": 0x00800000,
    "carrier_p1": 0x01000000,
}

# the strobe margin's average over about 2^MARGIN_SHIFT blocks, whose sign holds the timing covariance
# until it has stayed non-negative for SETTLED_BLOCKS valid blocks in a row
MARGIN_SHIFT = 3
MARGIN_AVERAGE_BITS = 20
SETTLED_BLOCKS = 32

# covariance mantissas, exponent and operand
MANTISSA_BITS = 17
MANTISSA_MAX = (1 << MANTISSA_BITS) - 1
RATE_BITS = 24
RATE_MAX = (1 << RATE_BITS) - 1
EXPONENT_MAX = 31
EXPONENT_OFFSET = 8
NORMALIZE_MAX = 7
OPERAND_SHIFT = 6

# reciprocal seed: 64 segments, each the reciprocal of its upper end, so never above 1/m
SEED = [(1 << 16) // (64 + index + 1) for index in range(64)]

REMAIN_ONE = 1 << 16

# update matrix M = F A: a with 16 fraction bits, e with 12
CROSS_FRACTION = 12
SCALE_LIMIT = (1 << 17) - 1
CROSS_LIMIT = (1 << 15) - 1
# covariance operands of the products lose their five low bits
OPERAND_DROP = 7

class Block:
    def __init__(self, weight_max, rate_shift):
        self.weight_max = weight_max
        self.rate_shift = rate_shift


TIMING = Block(16, 12)
CARRIER = Block(144, 6)


def wrap(value, bits, is_signed=True):
    value &= (1 << bits) - 1
    if is_signed and value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits, is_signed=True):
    if is_signed:
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
    else:
        high = (1 << bits) - 1
        low = 0
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def shift(value, amount):
    # left for a positive amount, arithmetic right (toward minus infinity) for a negative one
    return value << amount if amount >= 0 else value >> -amount


def signed_bits(value):
    # magnitude bits of a two's complement number, without its sign bit
    return (value if value >= 0 else ~value).bit_length()


def noise_mantissa(r):
    # R in covariance units (2^-30) with its ten leading bits, as mantissa and exponent
    scaled = r << 6
    if scaled < 1 << 10:
        return scaled, 0
    exponent = scaled.bit_length() - 10
    return scaled >> exponent, exponent


def gain(p00, p01, exponent, r, weight_max):
    """Gain per unit weight for the greatest weight: k = (kn0, kn1) * 2^-g."""
    denominator = weight_max * p00 + ((r << (6 + EXPONENT_OFFSET)) >> exponent)
    position = denominator.bit_length() - 1
    if position < 7:
        return 0, 0, 0
    inverse = SEED[(denominator >> (position - 6)) & 63]
    k0 = ((p00 >> OPERAND_SHIFT) * inverse) >> 11
    k1 = ((p01 >> OPERAND_SHIFT) * inverse) >> 11
    return k0, k1, position - 7


def remain(weight, k0, g):
    # 1 - W k0 with 16 fraction bits, at least 0 and below 1
    return clamp(REMAIN_ONE - (((weight * k0) << 16) >> g), 0, REMAIN_ONE - 1)


def start_covariance(p0, p1):
    exponent = max(0, p0.bit_length() - 9, p1.bit_length() - 16)
    return {
        "p00": (p0 << EXPONENT_OFFSET) >> exponent,
        "p01": 0,
        "p11": (p1 << EXPONENT_OFFSET) >> exponent,
        "exponent": exponent,
    }


class CovarianceBlock:
    def __init__(self, block):
        self.block = block
        self.p00 = 0
        self.p01 = 0
        self.p11 = 0
        self.exponent = 0
        self.k0 = 0
        self.k1 = 0
        self.g = 0
        # first block of the pair
        self.weight_a = 0
        self.count_a = 0
        self.remain_a = 0
        self.taken_a = 0
        self.square_a = 0
        self.cross_a = 0
        self.cross_b = 0
        # stage 1 results
        self.update_pending = 0
        self.scale = 0
        self.coupling = 0
        self.steps = 0
        self.u00 = 0
        self.u01 = 0
        self.u11 = 0
        self.noise_m = 0
        self.noise_shift = 0
        self.q0_step = 0
        self.q1_step = 0

    def first_block(self, weight, count):
        # W k0 and the products of the gain that the pair needs, before its second block
        nxt = {}
        taken = REMAIN_ONE - remain(weight, self.k0, self.g)
        nxt["weight_a"] = weight
        nxt["count_a"] = count
        nxt["remain_a"] = REMAIN_ONE - taken
        nxt["taken_a"] = taken
        # below 2^16 / W_max, because the gain never exceeds 1 / W_max
        nxt["square_a"] = (taken * self.k0) >> self.g
        nxt["cross_a"] = weight * self.k1
        nxt["cross_b"] = (self.k1 << 8) - ((taken * self.k1) >> 8)
        return nxt

    def edge(self, start, first, second, weight, count, r, q0, q1, p0, p1, hold=False):
        block = self.block
        rate = block.rate_shift
        nxt = {}
        fresh = gain(self.p00, self.p01, self.exponent, r, block.weight_max)

        if start:
            nxt["k0"], nxt["k1"], nxt["g"] = fresh
            nxt["update_pending"] = 0
            nxt.update(start_covariance(p0, p1))
            nxt.update(self.first_block(0, 0))
            self.__dict__.update(nxt)
            return

        if first:
            nxt.update(self.first_block(weight, count))

        # stage 1: M = F A, the noise term and Q, all without the covariance
        if second:
            k0 = self.k0
            k1 = self.k1
            g = self.g
            remain_b = remain(weight, k0, g)
            scale = ((self.remain_a >> 4) * (remain_b >> 4)) >> 8
            cross_sum = (self.cross_a << 8) + weight * self.cross_b
            steps = self.count_a + count
            drift_term = shift(steps * cross_sum, 8 - g - rate)
            nxt["scale"] = clamp(scale - drift_term, -SCALE_LIMIT, SCALE_LIMIT)
            nxt["coupling"] = clamp(shift(cross_sum, CROSS_FRACTION - 8 - g), -CROSS_LIMIT, CROSS_LIMIT)
            nxt["steps"] = steps

            # rho = Wa (1 - Wb k0)^2 + Wb, 16 fraction bits
            excess = (self.weight_a << 16) - 2 * weight * self.taken_a + weight * weight * self.square_a
            rho = (weight << 16) + max(0, excess)
            mantissa, noise_exponent = noise_mantissa(r)
            if rho:
                top = rho.bit_length() - 1
                rho_m = shift(rho, 9 - top)
                rho_e = top - 9
            else:
                rho_m = 0
                rho_e = 0
            u0 = k0 + ((steps * k1) >> rate)
            v0 = u0 >> 2
            v1 = k1 >> 2
            nxt["u00"] = (v0 * v0) >> 4
            nxt["u01"] = (v0 * v1) >> 4
            nxt["u11"] = (v1 * v1) >> 4
            nxt["noise_m"] = (rho_m * mantissa) >> 8
            # S = rho R u u' in mantissa units
            nxt["noise_shift"] = clamp(rho_e + noise_exponent - self.exponent - 2 * g + 8, -31, 0)

            q0_scaled = min((q0 << 4) >> self.exponent, (1 << 20) - 1)
            q1_scaled = min((q1 << 4) >> self.exponent, (1 << 20) - 1)
            nxt["q0_step"] = (steps * (q0_scaled >> 4)) >> 2
            nxt["q1_step"] = (steps * (q1_scaled >> 4)) >> 2

            nxt["k0"], nxt["k1"], nxt["g"] = fresh
        nxt["update_pending"] = int(second)

        # stage 2: P = M P M' + S + Q
        if self.update_pending:
            a = self.scale
            e = self.coupling
            m = self.steps
            p00 = self.p00
            p01 = self.p01
            p11 = self.p11
            drop = OPERAND_DROP
            x00 = saturate(((a * (p00 >> drop)) >> (16 - drop)) + (((m * (p01 >> drop)) << drop) >> rate), 19)
            x01 = ((a * (p01 >> drop)) >> (16 - drop)) + (((m * (p11 >> drop)) << drop) >> rate)
            x10 = saturate(p01 - ((e * (p00 >> drop)) >> (CROSS_FRACTION - drop)), 19)
            x11 = p11 - ((e * (p01 >> drop)) >> (CROSS_FRACTION - drop))
            s00 = shift(self.noise_m * self.u00, self.noise_shift)
            s01 = shift(self.noise_m * self.u01, self.noise_shift)
            s11 = shift(self.noise_m * self.u11, self.noise_shift)
            n00 = max(0, ((a * (x00 >> drop)) >> (16 - drop)) + (((m * (x01 >> drop)) << drop) >> rate) + s00
                      + self.q0_step)
            n01 = x01 - ((e * (x00 >> drop)) >> (CROSS_FRACTION - drop)) + s01
            n11 = max(0, x11 - ((e * (x10 >> drop)) >> (CROSS_FRACTION - drop)) + s11 + self.q1_step)

            # normalization: P00 and P01 carry the gain, P11 only needs room
            exponent = self.exponent
            largest = max(n00.bit_length(), signed_bits(n01))
            if (largest > MANTISSA_BITS or n11 > RATE_MAX) and exponent < EXPONENT_MAX:
                n00 >>= 1
                n01 >>= 1
                n11 >>= 1
                exponent += 1
            else:
                up = min(MANTISSA_BITS - largest, RATE_BITS - 1 - n11.bit_length(),
                         NORMALIZE_MAX, exponent)
                if up > 0:
                    n00 <<= up
                    n01 <<= up
                    n11 <<= up
                    exponent -= up
            nxt["p00"] = min(n00, MANTISSA_MAX)
            nxt["p01"] = clamp(n01, -MANTISSA_MAX, MANTISSA_MAX)
            nxt["p11"] = min(n11, RATE_MAX)
            nxt["exponent"] = exponent

            # acquisition: the pair's update is replaced by the start covariance
            if hold:
                nxt.update(start_covariance(p0, p1))

        self.__dict__.update(nxt)


SETTINGS = {
    "timing_scale": (16, True),
    "carrier_scale": (16, True),
    "init_drift": (20, True),
    "init_frequency": (24, True),
    "timing_q0": (32, False),
    "timing_q1": (32, False),
    "timing_r": (32, False),
    "timing_p0": (32, False),
    "timing_p1": (32, False),
    "carrier_q0": (32, False),
    "carrier_q1": (32, False),
    "carrier_r": (32, False),
    "carrier_p0": (32, False),
    "carrier_p1": (32, False),
}


class KalmanFilter:
    def __init__(self):
        self.timing = CovarianceBlock(TIMING)
        self.carrier = CovarianceBlock(CARRIER)
        self.captured = {
            "valid": 0,
            "timing_sum": 0,
            "timing_weight": 0,
            "sum_x": 0,
            "sum_y": 0,
            "carrier_weight": 0,
            "symbol_count": 0,
            "strobe_margin": 0,
        }
        # settings and run as the clk_div4 capture registers hold them
        self.captured_run = 0
        self.settings = {name: 0 for name in SETTINGS}
        self.theta = 0
        self.drift_fine = 0
        self.phase = 0
        self.frequency_fine = 0
        self.timing_history = [0] * TIMING_PENDING
        self.carrier_history = [0] * CARRIER_PENDING
        self.timing_pending = 0
        self.carrier_pending = 0
        self.update_count = 0
        self.margin_average = 0
        self.settled_count = 0
        self.pair_open = 0
        self.outputs = {}
        self._publish()

    def _publish(self):
        self.outputs = {
            "timing_correction": self.timing_history[0],
            "drift": self.drift_fine >> 8,
            "phase_correction": self.carrier_history[0],
            "frequency": wrap(self.frequency_fine >> 8, 24),
            "theta": self.theta,
            "phase": self.phase,
            "update_count": self.update_count,
        }

    def edge(self, inputs):
        # the state registers start from run itself, the covariance path from its captured copy
        run = inputs["run"] & 1
        start = not self.captured_run
        registers = self.settings
        timing_scale = registers["timing_scale"]
        carrier_scale = registers["carrier_scale"]
        init_drift = registers["init_drift"]
        init_frequency = registers["init_frequency"]

        block = self.captured
        valid = block["valid"]
        second = valid and self.pair_open
        count = block["symbol_count"]
        timing_gain = (self.timing.k0, self.timing.k1, self.timing.g)
        carrier_gain = (self.carrier.k0, self.carrier.k1, self.carrier.g)

        # the carrier pairs lag the timing pairs by one block, the start counting as an empty carrier block
        self.timing.edge(start, valid and not second, second, block["timing_weight"], 2 * count,
                         registers["timing_r"], registers["timing_q0"], registers["timing_q1"],
                         registers["timing_p0"], registers["timing_p1"],
                         hold=self.settled_count < SETTLED_BLOCKS and self.margin_average < 0)
        self.carrier.edge(start, second, valid and not second, block["carrier_weight"], count,
                          registers["carrier_r"], registers["carrier_q0"], registers["carrier_q1"],
                          registers["carrier_p0"], registers["carrier_p1"])

        if not run:
            self.theta = 0
            self.drift_fine = init_drift << 8
            self.phase = 0
            self.frequency_fine = init_frequency << 8
            self.timing_history = [0] * TIMING_PENDING
            self.carrier_history = [0] * CARRIER_PENDING
            self.timing_pending = 0
            self.carrier_pending = 0
            self.update_count = 0
            self.margin_average = 0
            self.settled_count = 0
            self.pair_open = 0
        else:
            timing_step = 0
            carrier_step = 0
            if valid:
                # innovations, 12 bits: timing LSB 2^-6 samples, carrier 2^-8 turns, times the weight
                timing_product = (block["timing_sum"] >> 6) * timing_scale
                timing_removed = block["timing_weight"] * (self.timing_pending >> 12)
                timing_innovation = saturate(((timing_product >> 7) - timing_removed + 32) >> 6, 12)
                carrier_product = (block["sum_x"] + block["sum_y"]) * carrier_scale
                carrier_removed = block["carrier_weight"] * (self.carrier_pending >> 12)
                carrier_innovation = saturate(((carrier_product >> 10) - carrier_removed + 8) >> 4, 12)

                k0, k1, g = timing_gain
                timing_step = wrap(((k0 * timing_innovation) << 18) >> g, 28)
                drift_step = ((k1 * timing_innovation) << 14) >> g
                k0, k1, g = carrier_gain
                carrier_step = wrap(((k0 * carrier_innovation) << 16) >> g, 24)
                frequency_step = ((k1 * carrier_innovation) << 18) >> g

                drift = self.drift_fine >> 8
                frequency = wrap(self.frequency_fine >> 8, 24)
                self.theta = wrap(self.theta + 2 * count * drift + timing_step, 32)
                self.phase = wrap(self.phase + count * frequency + carrier_step, 24, False)
                self.drift_fine = saturate(self.drift_fine + drift_step, 28)
                self.frequency_fine = wrap(self.frequency_fine + frequency_step, 32)
                self.update_count = (self.update_count + 1) & 0xFFFF
                if self.settled_count < SETTLED_BLOCKS:
                    self.settled_count = 0 if self.margin_average < 0 else self.settled_count + 1
                self.margin_average = wrap(self.margin_average + block["strobe_margin"]
                                           - (self.margin_average >> MARGIN_SHIFT), MARGIN_AVERAGE_BITS)
                self.pair_open ^= 1

            self.timing_pending += timing_step - self.timing_history[-1]
            self.carrier_pending += carrier_step - self.carrier_history[-1]
            self.timing_history = [timing_step] + self.timing_history[:-1]
            self.carrier_history = [carrier_step] + self.carrier_history[:-1]

        self.captured = {
            "valid": inputs["block_valid"] & run,
            "timing_sum": wrap(inputs["block_timing_sum"], 26),
            "timing_weight": inputs["block_timing_weight"] & 0x1F,
            "sum_x": wrap(inputs["block_carrier_sum_x"], 18),
            "sum_y": wrap(inputs["block_carrier_sum_y"], 18),
            "carrier_weight": inputs["block_carrier_weight"] & 0xFF,
            "symbol_count": inputs["block_symbol_count"] & 0xF,
            "strobe_margin": wrap(inputs.get("block_strobe_margin", 0), 16),
        }
        self.captured_run = run
        self.settings = {name: wrap(inputs[name], bits, is_signed) for name, (bits, is_signed) in SETTINGS.items()}
        self._publish()
