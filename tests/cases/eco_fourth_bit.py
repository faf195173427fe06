#!/usr/bin/env python3
"""Write a copy of a netlist in which one more settings register loads a different next state.

The gate that drives the register's D pin is given the dual function on the same pins, so the
register comparison of an ECO must name that register beside the ones the ECO changes. With
--change complement the gate gives the inverse of its function instead, so the flop loads the
complement of its reset value and the reset check must fail on it.
"""

import argparse
import re
import sys
from pathlib import Path

DUALS = {
    "AOI21x1": "OAI21x1", "OAI21x1": "AOI21x1",
    "AO21x1": "OA21x2", "OA21x2": "AO21x1",
    "AOI22x1": "OAI22x1", "OAI22x1": "AOI22x1",
    "AO22x1": "OA22x2", "OA22x2": "AO22x1",
    "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
    "AND2x2": "OR2x2", "OR2x2": "AND2x2",
    "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "INVx1": "BUFx2", "BUFx2": "INVx1",
}
COMPLEMENTS = {
    "AO21x1": "AOI21x1", "AOI21x1": "AO21x1",
    "OA21x2": "OAI21x1", "OAI21x1": "OA21x2",
    "AO22x1": "AOI22x1", "AOI22x1": "AO22x1",
    "OA22x2": "OAI22x1", "OAI22x1": "OA22x2",
    "AND2x2": "NAND2x1", "NAND2x1": "AND2x2",
    "OR2x2": "NOR2x1", "NOR2x1": "OR2x2",
    "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
    "INVx1": "BUFx2", "BUFx2": "INVx1",
}
INSTANCE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="control.registers.timing_scale[10]")
    parser.add_argument("--change", choices=("dual", "complement"), default="dual")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    flop = re.search(r"\\" + re.escape(arguments.register) + r"\$_\w+\s*\((.*?)\);", text, re.S)
    if not flop:
        sys.exit(f"eco_fourth_bit: no flop {arguments.register}")
    data = re.search(r"\.D\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", flop.group(1))
    net = data.group(1).strip()

    driver = next((match for match in INSTANCE.finditer(text)
                   if re.search(r"\.Y\(\s*" + re.escape(net) + r"\s*\)", match.group(7))), None)
    if not driver:
        sys.exit(f"eco_fourth_bit: no gate drives {net}")
    base, flavor = driver.group(2), driver.group(3)
    table = DUALS if arguments.change == "dual" else COMPLEMENTS
    if base not in table:
        sys.exit(f"eco_fourth_bit: {base} on {net} has no {arguments.change} in the table")
    start = driver.start(2)
    end = driver.end(3)
    text = text[:start] + f"{table[base]}_ASAP7_75t_{flavor}" + text[end:]
    Path(arguments.output).write_text(text)
    print(f"eco_fourth_bit: {driver.group(5)} driving D of {arguments.register} "
          f"changed from {base} to {table[base]}, written to {arguments.output}")


if __name__ == "__main__":
    main()
