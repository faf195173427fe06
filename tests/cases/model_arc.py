#!/usr/bin/env python3
"""Copy a timing model with the clock-to-output of one pin moved by a fixed delay."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True, help="output bit, as symbol_data[77]")
    parser.add_argument("--offset", type=float, required=True, help="ps added to every delay of its arc")
    arguments = parser.parse_args()

    lines = open(arguments.model).read().split("\n")
    start = next((index for index, line in enumerate(lines)
                  if line.strip() == f'pin("{arguments.pin}") {{'), None)
    if start is None:
        sys.exit(f"model_arc: FAIL, {arguments.model} has no pin {arguments.pin}")

    # the pin's block ends where its braces close
    depth = 0
    table = None
    changed = 0
    for index in range(start, len(lines)):
        line = lines[index]
        match = re.match(r"\s*(cell_rise|cell_fall)\(", line)
        if match:
            table = match.group(1)
        if table and line.strip().startswith("values("):
            numbers = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", line.split("(", 1)[1])
            shifted = ",".join(f"{float(number) + arguments.offset:.5f}" for number in numbers)
            lines[index] = re.sub(r'values\(".*"\)', f'values("{shifted}")', line)
            table = None
            changed += 1
        depth += line.count("{") - line.count("}")
        if depth == 0:
            break
    if changed != 2:
        sys.exit(f"model_arc: FAIL, pin {arguments.pin} has {changed} delay tables, not a rise and a fall")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"model_arc: clock-to-output of {arguments.pin} moved by {arguments.offset:+.1f} ps in {arguments.output}")


if __name__ == "__main__":
    main()
