#!/usr/bin/env python3
"""Endpoints of a full_clock_expanded report from scripts/grade_trial.tcl, grouped by units and
path class, with each path's miss split into its clock part and its logic part.

usage: scripts/grade_trial.py REPORT [--table TSV] [--classes TXT] [--plan CLASSES_REPORT]

The clock part is the launch clock latency less the capture clock latency and the
reconvergence credit: what a path would gain if both registers were clocked together.
"""
import argparse
import re
import sys
from collections import defaultdict

CLOCKED_BY = re.compile(r"\((?:rising|falling) edge-triggered flip-flop clocked by (\S+)\)|\((?:input|output) port clocked by (\S+)\)")
ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)")
VALUE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(.+?)\s*$")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)")
UNIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\.")
LOOP = re.compile(r"\.accumulator\.(tau|target|next_symbol)(\[\d+\])?\$")
TABLE = re.compile(r"(coef|trig)_(address|read)")


def fail(message):
    print(f"grade_trial: FAIL, {message}")
    sys.exit(1)


def register(name):
    return re.sub(r"(\[\d+\])?\$.*$", "", name)


def unit_of(name, is_port):
    if is_port:
        return "port"
    match = UNIT.match(name)
    return match.group(1) if match else "top"


def parse_path(text):
    lines = text.splitlines()
    start = lines[0].split()[0]
    end_line = next((line for line in lines if line.startswith("Endpoint:")), None)
    if end_line is None:
        fail(f"a path from {start} has no endpoint")
    end = end_line.split()[1]
    clocks = CLOCKED_BY.findall(text)
    if len(clocks) < 2:
        fail(f"the path from {start} to {end} does not name both clocks")
    launch = clocks[0][0] or clocks[0][1]
    capture = clocks[1][0] or clocks[1][1]
    start_port = "input port" in lines[0] or "input port" in lines[1]
    end_port = "output port" in text.split("Path Group:")[0]

    # launch clock path, data path, capture clock path, then the check
    section = "launch"
    edges = []
    launch_latency = capture_latency = None
    launch_gates = capture_gates = 0
    arrival = required = slack = None
    crpr = 0.0
    for line in lines:
        if re.search(r"clock \S+ \((rise|fall) edge\)", line):
            value = VALUE.match(line)
            edges.append(float(value.group(2)))
            section = "launch" if len(edges) == 1 else "capture"
            continue
        if "data arrival time" in line and arrival is None:
            arrival = float(line.split()[0])
            section = "check"
            continue
        if "clock reconvergence pessimism" in line:
            crpr = float(VALUE.match(line).group(1))
            continue
        if "data required time" in line and required is None:
            required = float(line.split()[0])
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            continue
        row = ROW.match(line)
        if not row:
            continue
        time, pin = float(row.group(5)), row.group(7)
        if section == "launch":
            if "ICG" in line and "clocks.div" not in pin:
                launch_gates += 1
            if pin.startswith(start + "/"):
                launch_latency = time - edges[0]
                section = "data"
        elif section == "capture":
            if "ICG" in line and "clocks.div" not in pin:
                capture_gates += 1
            if pin.startswith(end + "/"):
                capture_latency = time - edges[1]
    if slack is None or arrival is None:
        fail(f"the path from {start} to {end} has no slack or arrival")
    if start_port or launch_latency is None:
        launch_latency = 0.0
    if end_port or capture_latency is None:
        capture_latency = 0.0
    clock_part = launch_latency - capture_latency - crpr
    return {
        "slack": slack,
        "start": register(start),
        "end": register(end),
        "start_unit": unit_of(start, start_port),
        "end_unit": unit_of(end, end_port),
        "launch": launch,
        "capture": capture,
        "launch_latency": launch_latency,
        "capture_latency": capture_latency,
        "crpr": crpr,
        "clock_part": clock_part,
        "logic": arrival - edges[0] - launch_latency,
        "launch_gates": launch_gates,
        "capture_gates": capture_gates,
    }


def path_class(path):
    if path["start_unit"] == "port" or path["end_unit"] == "port":
        return "port"
    if path["launch"] != path["capture"]:
        return "clk_core and divided clocks"
    if path["launch"] == "clk_div4" and path["start_unit"] == "kalman_filter" and path["end_unit"] == "kalman_filter":
        return "Kalman update, clk_div4"
    if LOOP.search(path["end"] + "$"):
        if path["launch_gates"] > path["capture_gates"]:
            return "gated launch into an ungated loop"
        return "one-cycle loop"
    if path["start_unit"] == "kalman_filter":
        return "Kalman state fan-out"
    if TABLE.search(path["end"]) or TABLE.search(path["start"]):
        return "coefficient and table addresses"
    if path["start_unit"] != path["end_unit"]:
        return "between units"
    return "within a unit"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--table")
    parser.add_argument("--classes")
    parser.add_argument("--plan")
    arguments = parser.parse_args()

    text = open(arguments.report).read()
    if "worst slack" not in text:
        fail(f"{arguments.report} has no worst slack line, so it is incomplete")
    blocks = text.split("Startpoint: ")[1:]
    paths = [parse_path(block) for block in blocks]
    paths = [path for path in paths if path["slack"] < 0]

    rows = []
    for path in paths:
        path["class"] = path_class(path)
        rows.append(path)
    rows.sort(key=lambda path: path["slack"])

    if arguments.table:
        with open(arguments.table, "w") as table:
            keys = ["slack", "class", "start_unit", "end_unit", "launch", "capture", "launch_latency",
                    "capture_latency", "crpr", "clock_part", "logic", "launch_gates", "capture_gates", "start", "end"]
            table.write("\t".join(keys) + "\n")
            for row in rows:
                table.write("\t".join(f"{row[key]:.1f}" if isinstance(row[key], float) else str(row[key]) for key in keys) + "\n")

    by_class = defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    by_units = defaultdict(list)
    for row in rows:
        by_units[(row["start_unit"], row["end_unit"])].append(row)

    out = [f"{len(rows)} endpoints with negative slack in {arguments.report}", ""]
    out.append(f"{'class':36} {'ends':>5} {'worst':>7} {'total':>8} {'clock':>6} {'logic':>6}  worst path")
    for name, members in sorted(by_class.items(), key=lambda item: item[1][0]["slack"]):
        worst = members[0]
        out.append(f"{name:36} {len(members):5d} {worst['slack']:7.1f} {sum(m['slack'] for m in members):8.1f} "
                   f"{worst['clock_part']:6.1f} {worst['logic']:6.1f}  {worst['start']} to {worst['end']}")
    out.append("")
    out.append(f"{'start unit':20} {'end unit':20} {'ends':>5} {'worst':>7}")
    for (start, end), members in sorted(by_units.items(), key=lambda item: item[1][0]["slack"]):
        out.append(f"{start:20} {end:20} {len(members):5d} {members[0]['slack']:7.1f}")
    if arguments.plan:
        out.append("")
        out.append(f"{'class of the plan':34} {'worst':>7} {'clock':>6} {'logic':>6}  path")
        sections = open(arguments.plan).read().split("Class: ")[1:]
        if not sections:
            fail(f"{arguments.plan} names no class")
        for section in sections:
            name, _, body = section.partition("\n")
            blocks = body.split("Startpoint: ")[1:]
            if not blocks:
                out.append(f"{name:34} {'no path':>7}")
                continue
            path = parse_path(blocks[0])
            out.append(f"{name:34} {path['slack']:7.1f} {path['clock_part']:6.1f} {path['logic']:6.1f}  "
                       f"{path['start']} to {path['end']}")
    result = "\n".join(out)
    print(result)
    if arguments.classes:
        open(arguments.classes, "w").write(result + "\n")


if __name__ == "__main__":
    main()
