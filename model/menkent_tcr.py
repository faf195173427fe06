from dataclasses import dataclass, field

from model.derotator import Derotator
from model.error_accumulator import ErrorAccumulator
from model.interpolator import Interpolator
from model.kalman_filter import RESET_VALUES, KalmanFilter
from model.lane_steering import LaneSteering
from model.offset_tracker import OffsetTracker
from model.slicer import Slicer
from model.symbol_packer import SymbolPacker
from model.timing_detector import TimingDetector

# register map: name, byte address, field width, unit input port
REGISTERS = [
    ("CONTROL", 0x000, 4, None),
    ("STATUS", 0x004, 2, None),
    ("STEP", 0x008, 26, "step"),
    ("SLICER_SCALE", 0x00C, 9, "slicer_scale"),
    ("TIMING_SCALE", 0x010, 16, "timing_scale"),
    ("CARRIER_SCALE", 0x014, 16, "carrier_scale"),
    ("OFFSET_GAIN", 0x018, 5, "offset_gain"),
    ("INIT_FREQUENCY", 0x01C, 24, "init_frequency"),
    ("INIT_DRIFT", 0x020, 20, "init_drift"),
    ("TIMING_Q0", 0x024, 32, "timing_q0"),
    ("TIMING_Q1", 0x028, 32, "timing_q1"),
    ("TIMING_R", 0x02C, 32, "timing_r"),
    ("TIMING_P0", 0x030, 32, "timing_p0"),
    ("TIMING_P1", 0x034, 32, "timing_p1"),
    ("CARRIER_Q0", 0x038, 32, "carrier_q0"),
    ("CARRIER_Q1", 0x03C, 32, "carrier_q1"),
    ("CARRIER_R", 0x040, 32, "carrier_r"),
    ("CARRIER_P0", 0x044, 32, "carrier_p0"),
    ("CARRIER_P1", 0x048, 32, "carrier_p1"),
]
ADDRESSES = {name: address for name, address, _, _ in REGISTERS}
WIDTHS = {name: width for name, _, width, _ in REGISTERS}
PORTS = {name: port for name, _, _, port in REGISTERS if port}

RESET_SETTINGS = {
    "STEP": 0x1008312,
    "SLICER_SCALE": 0x040,
    "INIT_FREQUENCY": 0,
    "INIT_DRIFT": 0,
}
RESET_SETTINGS.update({name: RESET_VALUES[port] for name, port in PORTS.items() if port in RESET_VALUES})

# a stopped datapath reaches its start state within this many edges (IDLE follows run by 32)
START_EDGES = 64


def lane_bus(symbol_lane_data, polarization):
    # lane steering packs X I, X Q, Y I, Y Q per 40-bit lane, the carrier path one 20-bit lane per polarization
    bus = 0
    for index in range(2):
        field = (symbol_lane_data >> (40 * index + 20 * polarization)) & 0xFFFFF
        bus |= field << (20 * index)
    return bus


@dataclass
class Output:
    edge: int
    symbol_valid: int
    symbol_data: int


@dataclass
class Result:
    outputs: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    symbol_edges: list = field(default_factory=list)
    symbol_words: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    updates: list = field(default_factory=list)
    drop: int = 0


class MenkentTcr:
    def __init__(self, settings=None, coefficients=None, trig=None, taps=3, open_loop=False):
        self.settings = dict(RESET_SETTINGS)
        self.settings.update(settings or {})
        self.open_loop = open_loop

        self.interpolator = Interpolator(taps)
        self.lane_steering = LaneSteering()
        self.timing_detector = TimingDetector()
        self.derotator = Derotator()
        self.slicer = Slicer()
        self.error_accumulator = ErrorAccumulator()
        self.kalman_filter = KalmanFilter()
        self.offset_tracker = OffsetTracker()
        self.symbol_packer = SymbolPacker()
        if coefficients is not None:
            self.interpolator.load_coefficients(coefficients)
        if trig is not None:
            self.derotator.load_tables(trig)

        self.registers = {}
        for name, port in PORTS.items():
            self.registers[port] = self.settings[name] & ((1 << WIDTHS[name]) - 1)

        # edges are counted from t0, the first accepted edge, at which d = 0
        self.edge_index = -START_EDGES
        self.run = 0
        self.drop = 0
        for _ in range(START_EDGES):
            self.edge(0, 0)
        self.run = 1

    def divider(self, edge_index):
        return edge_index % 4

    def wires(self, sample_valid, sample_data):
        interpolator = dict(self.interpolator.outputs)
        lanes = dict(self.lane_steering.outputs)
        timing = dict(self.timing_detector.outputs)
        derotator = dict(self.derotator.outputs)
        slicer = dict(self.slicer.outputs)
        blocks = dict(self.error_accumulator.outputs)
        kalman = dict(self.kalman_filter.outputs)
        offset = dict(self.offset_tracker.outputs)

        # register values of the cycle before the edge
        common = dict(self.registers)
        common["run"] = self.run
        common["divider_phase"] = self.divider(self.edge_index - 1)

        wires = {}
        wires["interpolator"] = dict(
            common,
            sample_valid=sample_valid,
            sample_data=sample_data,
            timing_correction=0 if self.open_loop else kalman["timing_correction"],
            drift=kalman["drift"],
        )
        wires["lane_steering"] = dict(common, **interpolator)
        wires["timing_detector"] = dict(common, **lanes)
        wires["derotator"] = dict(
            common,
            position_valid=interpolator["position_valid"],
            position_symbol=interpolator["position_symbol"],
            symbol_lane_valid=lanes["symbol_lane_valid"],
            symbol_lane_x=lane_bus(lanes["symbol_lane_data"], 0),
            symbol_lane_y=lane_bus(lanes["symbol_lane_data"], 1),
            phase_correction=kalman["phase_correction"],
            frequency=kalman["frequency"],
            polarization_offset=offset["polarization_offset"],
        )
        wires["slicer"] = dict(common, **derotator)
        wires["error_accumulator"] = dict(
            common,
            timing_error_sum=timing["timing_sum"],
            timing_error_count=timing["timing_count"],
            strobe_margin=timing["strobe_margin"],
            **slicer,
        )
        wires["kalman_filter"] = dict(common, **blocks)
        wires["offset_tracker"] = dict(common, **blocks)
        wires["symbol_packer"] = dict(common, divider_odd=common["divider_phase"] & 1, **derotator)
        return wires

    def edge(self, sample_valid, sample_data):
        wires = self.wires(sample_valid, sample_data)
        divider = self.divider(self.edge_index)

        self.interpolator.edge(wires["interpolator"])
        self.lane_steering.edge(wires["lane_steering"])
        self.timing_detector.edge(wires["timing_detector"])
        self.derotator.edge(wires["derotator"])
        self.slicer.edge(wires["slicer"])
        self.error_accumulator.edge(wires["error_accumulator"])
        self.symbol_packer.edge(wires["symbol_packer"])

        # clk_div4 rises at the edges that make d = 0
        if divider == 0:
            self.kalman_filter.edge(wires["kalman_filter"])
            self.offset_tracker.edge(wires["offset_tracker"])

        if self.interpolator.outputs["drop_event"]:
            self.drop = 1
        self.edge_index += 1

    def process(self, valid, words, tail=32):
        result = Result()
        stream = list(zip(valid, words)) + [(0, 0)] * tail
        for sample_valid, sample_data in stream:
            edge_index = self.edge_index
            self.edge(sample_valid, sample_data)

            if self.divider(edge_index) == 3 and self.error_accumulator.outputs["block_valid"]:
                result.blocks.append(dict(self.error_accumulator.outputs))
            if self.divider(edge_index) == 0:
                kalman = self.kalman_filter.outputs
                result.updates.append((edge_index, dict(kalman), self.offset_tracker.outputs["polarization_offset"]))

            # clk_div2 rises at the edges that make d even
            if self.divider(edge_index) % 2:
                continue
            packer = self.symbol_packer.outputs
            result.outputs.append(Output(edge_index, packer["symbol_valid"], packer["symbol_data"]))
            for slot in range(4):
                if not (packer["symbol_valid"] >> slot) & 1:
                    continue
                x_slot = (packer["symbol_data"] >> (16 * slot)) & 0xFFFF
                y_slot = (packer["symbol_data"] >> (16 * (slot + 4))) & 0xFFFF
                result.symbols.append(y_slot << 16 | x_slot)
                result.symbol_edges.append(edge_index)
                result.symbol_words.append(edge_index - (11 if slot < 2 else 10))
        result.drop = self.drop
        return result
