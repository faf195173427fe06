"""Cycle-accurate model of the Gardner timing detector.

TimingDetector.outputs holds timing_sum (signed int) and timing_count after the last
edge. edge(inputs) takes run and the lane ports of the lane steering stage as packed
integers (see model/lane_steering.py). The sum and count of a word appear five edges
after its lanes (E11 for lanes at E6).
"""

from model.interpolator import LANES, signed

LANE_BITS = 40
SUM_BITS = 24
MARGIN_BITS = 14


def lane_values(word, lane):
    return [signed(word >> (LANE_BITS * lane + 10 * field), 10) for field in range(LANES)]


class TimingDetector:
    def __init__(self):
        self.held_symbol = [0] * LANES
        self.held_midpoint = [0] * LANES
        self.have_symbol = 0
        self.midpoint_fresh = 0

        # per term (symbol lane 0, 1) and component (X I, X Q, Y I, Y Q)
        self.difference = [[0] * LANES for _ in range(2)]
        self.midpoint = [[0] * LANES for _ in range(2)]
        self.count7 = 0
        self.partial_high = [[0] * LANES for _ in range(2)]
        self.partial_low = [[0] * LANES for _ in range(2)]
        self.count8 = 0
        self.term = [[0, 0] for _ in range(2)]
        self.count9 = 0
        self.pair = [0, 0]
        self.count10 = 0
        self.timing_sum = 0
        self.timing_count = 0
        # strobe margin: sum of |symbol| - |midpoint| over the components of each term
        self.margin7 = [0, 0]
        self.margin8 = 0
        self.margin9 = 0
        self.margin10 = 0
        self.strobe_margin = 0

    @property
    def outputs(self):
        return {"timing_sum": self.timing_sum, "timing_count": self.timing_count,
                "strobe_margin": self.strobe_margin}

    def edge(self, inputs):
        run = 1 if inputs.get("run", 0) else 0

        # E11 word sum
        if run:
            self.timing_sum = signed(self.pair[0] + self.pair[1], SUM_BITS)
            self.timing_count = self.count10
            self.strobe_margin = self.margin10
        else:
            self.timing_sum = 0
            self.timing_count = 0
            self.strobe_margin = 0

        # E8 to E10 strobe margin of the word
        self.margin10 = self.margin9
        self.margin9 = self.margin8
        self.margin8 = signed(self.margin7[0] + self.margin7[1], MARGIN_BITS)

        # E10 sum over both polarizations
        self.pair = [self.term[t][0] + self.term[t][1] for t in range(2)]
        self.count10 = self.count9 if run else 0

        # E9 terms
        for t in range(2):
            for polarization in range(2):
                total = 0
                for component in range(2):
                    field = 2 * polarization + component
                    total += (self.partial_high[t][field] << 5) + self.partial_low[t][field]
                self.term[t][polarization] = total
        self.count9 = self.count8 if run else 0

        # E8 partial products, split at bit 5 of the midpoint sample
        for t in range(2):
            for field in range(LANES):
                self.partial_high[t][field] = self.difference[t][field] * (self.midpoint[t][field] >> 5)
                self.partial_low[t][field] = self.difference[t][field] * (self.midpoint[t][field] & 31)
        self.count8 = self.count7 if run else 0

        # E7 operands and detector state
        symbol_valid = inputs.get("symbol_lane_valid", 0) if run else 0
        midpoint_valid = inputs.get("midpoint_lane_valid", 0) if run else 0
        midpoint_first = inputs.get("midpoint_first", 0)
        symbols = [lane_values(inputs.get("symbol_lane_data", 0), lane) for lane in range(2)]
        midpoints = [lane_values(inputs.get("midpoint_lane_data", 0), lane) for lane in range(2)]
        s0, s1 = symbol_valid & 1, symbol_valid >> 1 & 1
        m0, m1 = midpoint_valid & 1, midpoint_valid >> 1 & 1

        if midpoint_first:
            first_mid, first_mid_valid = midpoints[0], m0
            second_mid, second_mid_valid = midpoints[1], m1
        else:
            first_mid, first_mid_valid = self.held_midpoint, self.midpoint_fresh
            second_mid, second_mid_valid = midpoints[0], m0
        terms = [
            (s0 and self.have_symbol and first_mid_valid, symbols[0], self.held_symbol, first_mid),
            (s1 and second_mid_valid, symbols[1], symbols[0], second_mid),
        ]
        for t, (valid, current, previous, middle) in enumerate(terms):
            self.difference[t] = [current[f] - previous[f] if valid else 0 for f in range(LANES)]
            self.midpoint[t] = [middle[f] if valid else 0 for f in range(LANES)]
            self.margin7[t] = sum(abs(current[f]) - abs(middle[f]) for f in range(LANES)) if valid else 0
        self.count7 = 2 * (bool(terms[0][0]) + bool(terms[1][0]))

        symbol_count = s0 + s1
        midpoint_count = m0 + m1
        if not run:
            self.have_symbol = 0
            self.midpoint_fresh = 0
            return
        if symbol_count:
            self.held_symbol = symbols[1] if s1 else symbols[0]
            self.have_symbol = 1
        if midpoint_count:
            self.held_midpoint = midpoints[1] if m1 else midpoints[0]
        if symbol_count or midpoint_count:
            if symbol_count != midpoint_count:
                self.midpoint_fresh = 1 if midpoint_count > symbol_count else 0
            else:
                self.midpoint_fresh = 0 if midpoint_first else 1
