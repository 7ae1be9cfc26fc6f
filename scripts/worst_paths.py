#!/usr/bin/env python3
"""Worst setup and hold path of each path group, from the sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}
ROW = re.compile(r"^(?P<numbers>(?:\s+-?[\d.]+)+)\s+(?P<edge>[v^])\s+(?P<pin>\S+)(?:\s+\((?P<cell>[^)]+)\))?\s*$")
INSERTED = ("hold", "place", "rebuffer", "split", "wire", "input", "output", "clone", "sram_hold")


class ReportError(Exception):
    pass


def parse_path(text):
    fields = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (\S.*?)\s*$", text, re.M)
        if not match:
            raise ReportError(f"no {key} line")
        fields[key] = match.group(1).split(" (")[0] if key != "Path Group" else match.group(1)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not slack:
        raise ReportError(f"no slack line for {fields['Endpoint']}")
    arrival_part, _, required_part = text.partition("data arrival time")
    if not required_part:
        raise ReportError(f"no data arrival line for {fields['Endpoint']}")

    # arrival side: the launch point is the start register's clock pin or the input delay
    rows = []
    for line in arrival_part.splitlines():
        match = ROW.match(line)
        if match:
            numbers = [float(n) for n in match.group("numbers").split()]
            rows.append((match.group("pin"), match.group("cell") or "", numbers[-2], numbers[-1]))
    if not rows:
        raise ReportError(f"no path rows for {fields['Endpoint']}")
    start = fields["Startpoint"]
    launch_index = None
    for index, row in enumerate(rows):
        if row[0].startswith(start + "/") or row[0] == start:
            launch_index = index
            break
    if launch_index is None:
        raise ReportError(f"startpoint {start} not in the path rows")
    if rows[launch_index][1] == "in":
        launch_time = rows[launch_index][3] - rows[launch_index][2]
    else:
        launch_time = rows[launch_index][3]
    data_rows = rows[launch_index + 1:] if rows[launch_index][1] != "in" else rows[launch_index:]
    arrival = rows[-1][3]

    # required side: the capture clock's latency at the end register
    edge = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", required_part, re.M)
    capture_rows = []
    for line in required_part.splitlines():
        match = ROW.match(line)
        if match:
            numbers = [float(n) for n in match.group("numbers").split()]
            capture_rows.append((match.group("pin"), numbers[-1]))
    end = fields["Endpoint"]
    capture = [time for pin, time in capture_rows if pin.startswith(end + "/")]
    edge_time = float(edge.group(2)) if edge else None
    capture_latency = capture[-1] - edge_time if capture and edge_time is not None else None

    stages = [(delay, pin, cell) for pin, cell, delay, _ in data_rows if cell]
    inserted = sum(delay for delay, pin, _ in stages if pin.split("/")[0].startswith(INSERTED))
    biggest = sorted(stages, reverse=True)[:3]
    return {
        "group": fields["Path Group"],
        "start": start,
        "end": end,
        "slack": float(slack.group(1)),
        "launch": launch_time,
        "data": arrival - launch_time,
        "capture": capture_latency,
        "stages": len(stages),
        "inserted": inserted,
        "biggest": biggest,
    }


def worst_by_group(report):
    text = report.read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    paths = [parse_path(block) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        raise ReportError(f"{report} holds no path")
    worst = {}
    for path in paths:
        if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
            worst[path["group"]] = path
    return worst


def describe(path):
    capture = "n/a" if path["capture"] is None else f"{path['capture']:.3f}"
    lines = [
        f"    {path['start']} -> {path['end']}",
        f"    launch clock {path['launch']:.3f} ns, data {path['data']:.3f} ns in {path['stages']} cells "
        f"({path['inserted']:.3f} ns in inserted buffers and delay cells), capture clock {capture} ns",
        "    largest stages: " + ", ".join(f"{pin} ({cell}) {delay:.3f}" for delay, pin, cell in path["biggest"]),
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the sign-off run's timing folder")
    args = parser.parse_args()
    failures = 0
    for mode in MODES:
        for corner, corner_name in CORNERS.items():
            for check, name in CHECKS.items():
                report = args.timing / mode / corner_name / name
                if not report.exists():
                    print(f"FAIL worst_paths: {report} is missing")
                    failures += 1
                    continue
                try:
                    worst = worst_by_group(report)
                except ReportError as error:
                    print(f"FAIL worst_paths: {report}: {error}")
                    failures += 1
                    continue
                for group in sorted(worst):
                    path = worst[group]
                    print(f"{mode:5s} {corner:4s} {check:5s} {group:14s} slack {path['slack']:+.3f} ns")
                    print(describe(path))
    if failures:
        print(f"FAIL worst_paths: {failures} reports missing or unreadable")
        sys.exit(1)
    print("PASS worst_paths: every report read")


if __name__ == "__main__":
    main()
