#!/usr/bin/env python3
"""Hold the timing model's boundary figures against the flat block's, port by port."""
import argparse
import sys

INPUTS = ("sample", "apb_in")
OUTPUTS = ("symbol", "phase", "apb_out")

# Windows on model minus flat, in ps, for every port bit. Their derivation is in the
# integration notes, under the timing model check.
WINDOWS = {
    "SS": {
        ("input", "setup_slack"): (-3.0, 50.0),
        ("input", "hold_slack"): (-10.0, 40.0),
        ("output", "late"): (-3.0, 3.0),
        ("output", "setup_slack"): (-3.0, 3.0),
        ("output", "early"): (-3.0, 30.0),
        ("output", "hold_slack"): (-3.0, 30.0),
    },
    "FF": {
        ("input", "setup_slack"): (-3.0, 30.0),
        ("input", "hold_slack"): (-6.0, 27.0),
        ("output", "late"): (-3.0, 3.0),
        ("output", "setup_slack"): (-3.0, 3.0),
        ("output", "early"): (-3.0, 18.0),
        ("output", "hold_slack"): (-3.0, 18.0),
    },
}


def read_figures(path):
    figures = {}
    try:
        stream = open(path)
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 4:
                return None, f"{path} line {number} is not a figure"
            group, bit, figure, value = fields
            if value == "none":
                figures[(group, figure, bit)] = None
                continue
            try:
                figures[(group, figure, bit)] = float(value)
            except ValueError:
                return None, f"{path} line {number} has no number"
    if not figures:
        return None, f"{path} holds no figure"
    return figures, None


def worst(figure, values):
    return max(values) if figure == "late" else min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="folder of model_CORNER.txt")
    parser.add_argument("--flat", required=True, help="folder of flat_CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--table", help="write the table here as well")
    arguments = parser.parse_args()

    rows = []
    misses = []
    problems = []
    for corner in arguments.corners:
        if corner not in WINDOWS:
            problems.append(f"no windows for corner {corner}")
            continue
        model, error = read_figures(f"{arguments.model}/model_{corner}.txt")
        if error:
            problems.append(error)
        flat, error = read_figures(f"{arguments.flat}/flat_{corner}.txt")
        if error:
            problems.append(error)
        if model is None or flat is None:
            continue
        for key in sorted(set(model) ^ set(flat)):
            problems.append(f"{corner} {' '.join(key)} is on one side only")

        groups = {}
        for key in sorted(set(model) & set(flat)):
            groups.setdefault(key[:2], []).append(key[2])
        for (group, figure), bits in groups.items():
            role = "input" if group in INPUTS else "output" if group in OUTPUTS else None
            window = WINDOWS[corner].get((role, figure))
            if window is None:
                problems.append(f"{corner} {group} {figure} has no window")
                continue
            pairs = []
            for bit in bits:
                model_value = model[(group, figure, bit)]
                flat_value = flat[(group, figure, bit)]
                if model_value is None and flat_value is None:
                    continue
                if model_value is None or flat_value is None:
                    problems.append(f"{corner} {group} {figure} {bit} cannot be read on the "
                                    f"{'model' if model_value is None else 'flat'} side")
                    continue
                difference = model_value - flat_value
                pairs.append((bit, model_value, flat_value, difference))
                if not window[0] <= difference <= window[1]:
                    misses.append(f"{corner} {bit} {figure} {model_value:.1f} model, {flat_value:.1f} flat, "
                                  f"difference {difference:+.1f} outside {window[0]:+.0f} to {window[1]:+.0f}")
            if not pairs:
                problems.append(f"{corner} {group} {figure} has no figure on either side")
                continue
            model_worst = worst(figure, [pair[1] for pair in pairs])
            flat_worst = worst(figure, [pair[2] for pair in pairs])
            differences = [pair[3] for pair in pairs]
            outside = sum(1 for value in differences if not window[0] <= value <= window[1])
            rows.append((corner, group, figure, len(pairs), model_worst, flat_worst, model_worst - flat_worst,
                         min(differences), max(differences), window, outside))

    lines = ["| Corner | Ports | Figure | Bits | Model | Flat | Difference | Per bit | Window | Outside |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    for corner, group, figure, count, model_worst, flat_worst, difference, low, high, window, outside in rows:
        lines.append(f"| {corner} | {group} | {figure} | {count} | {model_worst:.1f} | {flat_worst:.1f} | "
                     f"{difference:+.1f} | {low:+.1f} to {high:+.1f} | {window[0]:+.0f} to {window[1]:+.0f} | {outside} |")
    table = "\n".join(lines)
    print(table)
    if arguments.table:
        with open(arguments.table, "w") as output:
            output.write(table + "\n")

    for problem in problems:
        print(f"model_compare: {problem}")
    for miss in misses:
        print(f"model_compare: {miss}")
    if problems:
        print(f"model_compare: FAIL, {len(problems)} cannot be compared, {problems[0]}")
        return 1
    if misses:
        print(f"model_compare: FAIL, {len(misses)} outside their window, {misses[0]}")
        return 1
    print(f"model_compare: PASS, {sum(row[3] for row in rows)} figures at {' '.join(arguments.corners)} within their windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
