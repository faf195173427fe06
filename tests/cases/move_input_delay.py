#!/usr/bin/env python3
"""Write a copy of a hand-off SDC with one input delay moved, the bad input that the
hand-off timing check must fail on.

By default the -min delay of scan_in[7] moves 10 ps earlier. At SS in the functional mode
its hold path to kalman_filter.captured_timing_p0[19] has about 12 ps of slack, so the
worst hold slack of the mode falls by about 6 ps.
"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--port", default="scan_in[7]")
parser.add_argument("--side", choices=["min", "max"], default="min")
parser.add_argument("--shift", type=float, default=-10.0, help="ps")
arguments = parser.parse_args()

pattern = re.compile(
    r"^set_input_delay (-?[0-9.]+) (.*-" + arguments.side + r" .*\[get_ports \{"
    + re.escape(arguments.port) + r"\}\])$",
    re.MULTILINE,
)
text = Path(arguments.sdc).read_text()
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"move_input_delay: {len(found)} -{arguments.side} input delays on {arguments.port} in {arguments.sdc}, not one")

value = float(found[0][0])
moved = f"{value + arguments.shift:.6f}"
text = pattern.sub(lambda match: f"set_input_delay {moved} {match.group(2)}", text)
Path(arguments.output).write_text(text)
print(f"move_input_delay: -{arguments.side} delay of {arguments.port} from {value:.6f} to {moved} ps")
