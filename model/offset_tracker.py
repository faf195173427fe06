def wrap(value, bits, is_signed=True):
    value &= (1 << bits) - 1
    if is_signed and value >> (bits - 1):
        value -= 1 << bits
    return value


class OffsetTracker:
    def __init__(self):
        self.valid = 0
        self.sum_x = 0
        self.sum_y = 0
        self.gain = 0
        self.offset = 0
        self.outputs = {"polarization_offset": 0}

    def edge(self, inputs):
        run = inputs["run"] & 1

        if not run:
            self.offset = 0
        elif self.valid:
            step = ((self.sum_y - self.sum_x) << 13) >> self.gain
            self.offset = wrap(self.offset + step, 24, False)

        self.valid = inputs["block_valid"] & run
        self.sum_x = wrap(inputs["block_carrier_sum_x"], 18)
        self.sum_y = wrap(inputs["block_carrier_sum_y"], 18)
        self.gain = inputs["offset_gain"] & 0x1F
        self.outputs = {"polarization_offset": self.offset}
