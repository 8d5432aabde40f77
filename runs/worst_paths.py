#!/usr/bin/env python3
"""Five worst paths of each sign-off timing report, with the clock and data parts of each."""

import argparse
import pathlib
import re
import sys


def parse_paths(path):
    text = path.read_text()
    blocks = text.split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].strip()
        end_line = next(line for line in lines if line.startswith("Endpoint: "))
        end = end_line.split("Endpoint: ", 1)[1].strip()
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
        slack_line = next((line for line in lines if line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        if slack_line is None:
            sys.exit(f"worst_paths: {path}: a path from {start} has no slack line")
        slack = float(slack_line.split()[0])
        times = []
        for line in lines:
            match = re.match(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)", line)
            if match:
                times.append((float(match.group(2)), match.group(4)))
        arrival = next(float(line.split()[0]) for line in lines if line.strip().endswith("data arrival time"))
        split = [index for index, line in enumerate(lines) if "data arrival time" in line][0]
        launch = next((time for time, pin in times if pin.startswith(start + "/")), None)
        if launch is None:
            launch = next((float(line.split()[1]) for line in lines if "input external delay" in line), 0.0)
        capture = None
        for line in lines[split + 1:]:
            match = re.match(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)", line)
            if match and match.group(4).startswith(end + "/"):
                capture = float(match.group(2))
        library = 0.0
        for line in lines:
            if re.search(r"library (setup|hold|recovery|removal) time", line):
                numbers = re.findall(r"-?\d+\.\d+", line.split("library")[0])
                library = float(numbers[0]) if numbers else 0.0
        paths.append({"start": start, "end": end, "group": group, "slack": slack, "launch": launch,
                      "arrival": arrival, "capture": capture, "library": library})
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the sign-off run's timing folder")
    args = parser.parse_args()
    root = pathlib.Path(args.timing)
    reports = sorted(root.glob("*/*/setup.rpt")) + sorted(root.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"worst_paths: no setup.rpt or hold.rpt under {root}")
    for report in reports:
        mode, corner = report.parent.parent.name, report.parent.name
        side = report.stem
        paths = sorted(parse_paths(report), key=lambda item: item["slack"])[:5]
        print(f"{mode} {corner} {side}")
        for item in paths:
            capture = "port" if item["capture"] is None else f"{item['capture']:.3f}"
            print(f"  {item['slack']:+.3f}  {item['start']} -> {item['end']} [{item['group']}]"
                  f"  launch clock {item['launch']:.3f}, data {item['arrival'] - item['launch']:.3f},"
                  f" capture clock {capture}, library {item['library']:.3f}")


if __name__ == "__main__":
    main()
