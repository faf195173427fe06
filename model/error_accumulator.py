"""Cycle model of the error accumulator: block sums for the Kalman filter.

Inputs and outputs are ints named as the RTL ports. The signed sums
(``carrier_sum_x``, ``carrier_sum_y``, ``timing_error_sum`` and the block sums made of
them) are signed ints, the rest unsigned.

``edge(inputs)`` applies one clk_core edge with the input values of the cycle before it.
``inputs["divider_phase"]`` is the divider value in that cycle, one less than the value
the edge makes.
"""

SUMS = (
    ("carrier_sum_x", "block_carrier_sum_x", 18, True),
    ("carrier_sum_y", "block_carrier_sum_y", 18, True),
    ("carrier_weight", "block_carrier_weight", 8, False),
    ("symbol_count", "block_symbol_count", 4, False),
    ("timing_error_sum", "block_timing_sum", 26, True),
    ("timing_error_count", "block_timing_weight", 5, False),
    ("strobe_margin", "block_strobe_margin", 16, True),
)

INPUT_BITS = {
    "carrier_sum_x": 13,
    "carrier_sum_y": 13,
    "carrier_weight": 6,
    "symbol_count": 2,
    "timing_error_sum": 24,
    "timing_error_count": 3,
    "strobe_margin": 14,
}

BLOCKS_BEFORE_FIRST = 3


def wrap(value, bits, is_signed):
    value &= (1 << bits) - 1
    if is_signed and value >> (bits - 1):
        value -= 1 << bits
    return value


class ErrorAccumulator:
    def __init__(self):
        self.partial = {name: 0 for name, _, _, _ in SUMS}
        self.blocks_seen = 0
        self.outputs = {"block_valid": 0}
        for _, result, _, _ in SUMS:
            self.outputs[result] = 0

    def edge(self, inputs):
        run = inputs["run"] & 1
        divider = inputs["divider_phase"] & 3
        terms = {}
        for name, _, bits, is_signed in SUMS:
            terms[name] = wrap(inputs[name], INPUT_BITS[name], is_signed)

        outputs = dict(self.outputs)
        if divider == 2:
            for name, result, bits, is_signed in SUMS:
                outputs[result] = wrap(self.partial[name] + terms[name], bits, is_signed)
            outputs["block_valid"] = int(run and self.blocks_seen == BLOCKS_BEFORE_FIRST)
        if not run:
            outputs["block_valid"] = 0

        if divider == 3:
            self.partial = dict(terms)
        else:
            for name, _, bits, is_signed in SUMS:
                self.partial[name] = wrap(self.partial[name] + terms[name], bits, is_signed)

        if not run:
            self.blocks_seen = 0
        elif divider == 2 and self.blocks_seen < BLOCKS_BEFORE_FIRST:
            self.blocks_seen += 1

        self.outputs = outputs
