#!/usr/bin/env python3
import argparse
import re
import sys


def read_abstract(path):
    with open(path) as lef:
        lines = lef.read().splitlines()
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
            layer = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            if layer is None or len(words) != 5:
                sys.exit(f"pin_table: {path}:{number}: cannot read '{line.strip()}'")
            pins[pin]["shapes"].append((layer, *map(float, words[1:])))
    if size is None or not pins:
        sys.exit(f"pin_table: {path} has no macro size or no pins")
    for name, pin in pins.items():
        if not pin["shapes"]:
            sys.exit(f"pin_table: pin {name} has no shape")
    return size, pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < 1e-6:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) < 1e-6:
        return "north", (x0 + x1) / 2
    return "over the block", (x0 + x1) / 2


def port_rows(size, pins):
    width, height = size
    ports = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        port = match.group(1) if match else name
        entry = ports.setdefault(port, {"bits": 0, "direction": pin["direction"], "shapes": []})
        entry["bits"] += 1
        entry["shapes"] += pin["shapes"]

    rows = []
    for port, entry in ports.items():
        layers = sorted({shape[0] for shape in entry["shapes"]})
        places = [edge_of(shape, width, height) for shape in entry["shapes"]]
        edges = sorted({edge for edge, _ in places})
        positions = sorted(position for _, position in places)
        axis = "x" if edges[0] in ("south", "north", "over the block") else "y"
        if len(positions) == 1:
            position = f"{axis} {positions[0]:.3f}"
        else:
            position = f"{axis} {positions[0]:.3f} to {positions[-1]:.3f}"
        if edges == ["over the block"]:
            steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
            strap = entry["shapes"][0]
            position += f", {len(positions)} straps {strap[3] - strap[1]:.2f} um wide"
            if len(steps) == 1:
                position += f" at a pitch of {steps.pop():.2f}"
        rank = {"west": 0, "east": 1, "north": 2, "south": 3}.get(edges[0], 4)
        rows.append((rank, -positions[-1], port, entry["bits"], entry["direction"], ", ".join(layers),
                     ", ".join(edges), position))
    rows.sort()
    return [row[2:] for row in rows]


def main():
    parser = argparse.ArgumentParser(description="pin table of an abstract LEF, as reStructuredText")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    size, pins = read_abstract(arguments.lef)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Port")
    print("     - Bits")
    print("     - Direction")
    print("     - Layer")
    print("     - Edge")
    print("     - Position (um)")
    for port, bits, direction, layers, edges, position in port_rows(size, pins):
        print(f"   * - ``{port}``")
        print(f"     - {bits}")
        print(f"     - {direction}")
        print(f"     - {layers}")
        print(f"     - {edges}")
        print(f"     - {position}")


if __name__ == "__main__":
    main()
