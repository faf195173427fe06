#!/usr/bin/env python3
"""Hold the placed patch's D pins against release 1.0's worst paths, mode by mode and corner by corner."""
import argparse
import re
import sys

WORST = re.compile(r"^eco_timing: (\w+) (\w+) setup (-?[\d.]+) ps hold (-?[\d.]+) ps$")
PIN = re.compile(r"^eco_timing: (\w+) (\w+) (\S+) setup (-?[\d.]+) ps hold (-?[\d.]+) ps$")


def read(path):
    worst = None
    pins = {}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("eco_timing:"):
                continue
            found = WORST.match(line)
            if found:
                worst = (float(found[3]), float(found[4]))
                continue
            found = PIN.match(line)
            if found:
                pins[found[3]] = (float(found[4]), float(found[5]))
                continue
            raise SystemExit(f"eco_timing_check: FAIL, unparsed line in {path}: {line}")
    if worst is None:
        raise SystemExit(f"eco_timing_check: FAIL, {path} has no worst slack line")
    return worst, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="timing_SIDE_MODE_CORNER.log files")
    arguments = parser.parse_args()

    runs = {}
    for path in arguments.logs:
        found = re.search(r"timing_(base|patch)_(\w+)_(SS|TT|FF)\.log$", path)
        if not found:
            raise SystemExit(f"eco_timing_check: FAIL, {path} is not a timing_SIDE_MODE_CORNER.log")
        runs[(found[1], found[2], found[3])] = read(path)

    failures = []
    print(f"{'mode':6} {'corner':6} {'setup 1.0':>10} {'setup 1.1':>10} {'hold 1.0':>9} {'hold 1.1':>9}"
          f" {'pin setup':>10} {'pin hold':>9}")
    for (side, mode, corner) in sorted(runs):
        if side != "base":
            continue
        if ("patch", mode, corner) not in runs:
            failures.append(f"{mode} {corner} has no patched session")
            continue
        (base_setup, base_hold), base_pins = runs[(side, mode, corner)]
        (patch_setup, patch_hold), patch_pins = runs[("patch", mode, corner)]
        if not patch_pins or set(patch_pins) != set(base_pins):
            failures.append(f"{mode} {corner}: the sessions report different pins")
            continue
        pin_setup = min(slack[0] for slack in patch_pins.values())
        pin_hold = min(slack[1] for slack in patch_pins.values())
        print(f"{mode:6} {corner:6} {base_setup:10.3f} {patch_setup:10.3f} {base_hold:9.3f} {patch_hold:9.3f}"
              f" {pin_setup:10.3f} {pin_hold:9.3f}")
        for pin, (setup, hold) in sorted(patch_pins.items()):
            if hold < base_hold:
                failures.append(f"{mode} {corner}: {pin} holds {hold:.3f} ps, under release 1.0's worst"
                                f" {base_hold:.3f} ps, and needs a delay cell")
            if setup < base_setup:
                failures.append(f"{mode} {corner}: {pin} has {setup:.3f} ps of setup, under release 1.0's"
                                f" worst {base_setup:.3f} ps")
    if not any(side == "base" for side, _, _ in runs):
        failures.append("no release 1.0 session")

    for failure in failures:
        print(f"eco_timing_check: FAIL, {failure}")
    if failures:
        return 1
    print("eco_timing_check: PASS, every patched D pin has more setup and hold slack than release 1.0's"
          " worst path at each mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
