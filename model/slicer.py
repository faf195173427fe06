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
    """Ring weight and quadrant phase error of one symbol."""
    magnitude_real = abs(component_real)
    magnitude_imaginary = abs(component_imaginary)
    radius = max(magnitude_real, magnitude_imaginary) + (min(magnitude_real, magnitude_imaginary) >> 1)
    levels = (abs(decide(component_real, scale)), abs(decide(component_imaginary, scale)))

    # a diagonal decision on the ring that the radius gives
    if radius < 2 * scale and levels == (1, 1):
        slope = 1
    elif radius >= 4 * scale and levels == (3, 3):
        slope = 3
    else:
        slope = 0
    difference = magnitude_imaginary - magnitude_real
    if (component_real < 0) != (component_imaginary < 0):
        difference = -difference
    return slope, difference >> 1


def observation(symbol_x, symbol_y, scale):
    """Slope and error of the carrier phase for X and Y."""
    slope_x, error_x = observe(*symbol_x, scale)
    slope_y, error_y = observe(*symbol_y, scale)
    assert -512 <= error_x <= 511 and -512 <= error_y <= 511
    return slope_x, error_x, slope_y, error_y


class Slicer:
    def __init__(self):
        self.stage10_valid = 0
        self.stage10_terms = [(1, 0, 1, 0)] * LANES
        self.outputs = {
            "carrier_sum_x": 0,
            "carrier_sum_y": 0,
            "carrier_weight": 0,
            "symbol_count": 0,
        }

    def edge(self, inputs):
        run = inputs["run"] & 1
        scale = inputs["slicer_scale"] & 0x1FF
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
