#!/usr/bin/env python3
"""Write a copy of a hand-off SDC with one input delay moved, the bad input that the
hand-off timing check must fail on.

By default the -max delay of sample_valid moves 560 ps later, to 935 ps of the 941.176 ps
clk_core period. Every path from the port then misses setup, whatever the slack of the
database, so the worst setup slack of the mode falls below zero. A move of a few ps on one
port changed no worst figure on some databases (scan_in[7], 10 ps earlier, in the run of
6f19646).
"""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("output")
parser.add_argument("--port", default="sample_valid")
parser.add_argument("--side", choices=["min", "max"], default="max")
parser.add_argument("--shift", type=float, default=560.0, help="ps")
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
