"""Cycle model of the slicer: 16QAM decisions, decision errors, observation sums.

``derotated_x`` and ``derotated_y`` are packed ints with lane s in bits [20s+19:20s],
I in the low ten bits and Q in the high ten bits, as the RTL ports. ``derotated_valid``
has bit s for lane s. The outputs ``carrier_sum_x`` and ``carrier_sum_y`` are signed
ints, ``carrier_weight`` and ``symbol_count`` unsigned.

``edge(inputs)`` applies one clk_core edge with the input values of the cycle before it.
"""

LANES = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def lane(bus, index):
    word = (bus >> (20 * index)) & 0xFFFFF
    return signed(word, 10), signed(word >> 10, 10)


def decide(component, scale):
    if component >= 2 * scale:
        return 3
    if component >= 0:
        return 1
    if component >= -2 * scale:
        return -1
    return -3


def observe(component_real, component_imaginary, scale):
    """Ring slope of one symbol and its decisions."""
    magnitude_real = abs(component_real)
    magnitude_imaginary = abs(component_imaginary)
    radius = max(magnitude_real, magnitude_imaginary) + (min(magnitude_real, magnitude_imaginary) >> 1)
    decision = (decide(component_real, scale), decide(component_imaginary, scale))
    levels = (abs(decision[0]), abs(decision[1]))

    # a diagonal decision on the ring that the radius gives
    if radius < 2 * scale and levels == (1, 1):
        slope = 1
    elif radius >= 4 * scale and levels == (3, 3):
        slope = 3
    else:
        slope = 0
    return slope, decision


def observation(symbol_x, symbol_y, scale):
    """Slope and error of the carrier phase for X and Y.

    X observes its imaginary component, h = Re(d), e = Im(z) - A Im(d); Y its real component,
    h = -Im(d), e = Re(z) - A Re(d). The error kept is e turned by the sign of h, so that
    h e = slope * error; it is wrapped to ten bits as the RTL register holds it, which only
    changes symbols of slope 0.
    """
    slope_x, decision_x = observe(*symbol_x, scale)
    slope_y, decision_y = observe(*symbol_y, scale)
    error_x = symbol_x[1] - scale * decision_x[1]
    if decision_x[0] < 0:
        error_x = -error_x
    error_y = symbol_y[0] - scale * decision_y[0]
    if decision_y[1] > 0:
        error_y = -error_y
    if slope_x:
        assert -512 <= error_x <= 511
    if slope_y:
        assert -512 <= error_y <= 511
    return slope_x, signed(error_x, 10), slope_y, signed(error_y, 10)


class Slicer:
    def __init__(self):
        self.stage10_valid = 0
        self.stage10_terms = [(1, 0, 1, 0)] * LANES
        # SLICER_SCALE as the slicer's own register holds it, one edge after the register file
        self.scale = 0
        self.outputs = {
            "carrier_sum_x": 0,
            "carrier_sum_y": 0,
            "carrier_weight": 0,
            "symbol_count": 0,
        }

    def edge(self, inputs):
        run = inputs["run"] & 1
        scale = self.scale
        valid = inputs["derotated_valid"] & 3

        # E11 word sums
        sum_x = 0
        sum_y = 0
        weight = 0
        count = 0
        for index in range(LANES):
            if (self.stage10_valid >> index) & 1:
                slope_x, error_x, slope_y, error_y = self.stage10_terms[index]
                sum_x += slope_x * error_x
                sum_y += slope_y * error_y
                weight += slope_x * slope_x + slope_y * slope_y
                count += 1
        self.outputs = {
            "carrier_sum_x": sum_x,
            "carrier_sum_y": sum_y,
            "carrier_weight": weight,
            "symbol_count": count,
        }

        # E10 decisions and errors
        terms = list(self.stage10_terms)
        for index in range(LANES):
            if (valid >> index) & 1:
                terms[index] = observation(
                    lane(inputs["derotated_x"], index), lane(inputs["derotated_y"], index), scale
                )
        self.stage10_terms = terms
        self.stage10_valid = valid if run else 0
        self.scale = inputs["slicer_scale"] & 0x1FF
