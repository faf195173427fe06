#!/usr/bin/env python3
"""Write a broken copy of a netlist, the bad input that the scan and reset checks must fail on.

chain: the middle flop of chain 0 is bypassed, so the chain is one flop short.
reset: every cell pin on rst_n is driven unknown instead, so the core never leaves reset.
"""

import argparse
import re
import sys
from pathlib import Path


def instance(text, name):
    """Start and end of an instance's port list, found by its escaped name."""
    match = re.search(r"\\" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"break_netlist: no instance {name}")
    return match.end(), text.index(");", match.end())


def connection(text, name, pin):
    start, end = instance(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"break_netlist: {name} has no pin {pin}")
    return start + match.start(1), start + match.end(1), match.group(1)


def bypass_flop(text, chains):
    order = []
    for line in Path(chains).read_text().splitlines():
        if line.startswith("chain "):
            if order:
                break
            continue
        if line.startswith("  "):
            order.append(line.strip())
    if len(order) < 3:
        sys.exit("break_netlist: chain 0 is too short to break")
    middle = len(order) // 2
    _, _, before = connection(text, order[middle - 1], "QN")
    start, end, _ = connection(text, order[middle + 1], "SI")
    print(f"break_netlist: {order[middle + 1]}/SI now on {before.strip()}, bypassing {order[middle]}")
    return text[:start] + before + text[end:]


def cut_reset(text):
    broken, count = re.subn(r"(\.\w+\()\s*rst_n\s*\)", r"\g<1>1'bx)", text)
    if not count:
        sys.exit("break_netlist: no cell pin on rst_n")
    print(f"break_netlist: {count} cell pins on rst_n now unknown")
    return broken


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=["chain", "reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()
    if arguments.fault == "chain":
        text = bypass_flop(text, arguments.chains)
    else:
        text = cut_reset(text)
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
