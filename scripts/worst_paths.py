#!/usr/bin/env python3
"""Summarize the worst paths of each mode from the timer's full reports."""
import re
import sys

# Delay, time, edge, pin and cell; a fanout column marks a driver's output.
POINT = re.compile(r"^\s*(\d+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def points(lines):
    for line in lines:
        match = POINT.match(line)
        if match:
            yield bool(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(5)


def summary(block, count):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
    if not slack or "data arrival time" not in block:
        raise ValueError(f"path to {end} not understood")
    launch, capture = block.split("data arrival time", 1)
    launch_points = list(points(launch.splitlines()))
    first = None
    for index, (_, _, _, pin) in enumerate(launch_points):
        if pin == start or pin.startswith(start + "/"):
            first = index
            break
    if first is None:
        raise ValueError(f"startpoint {start} not found in its path")
    latency = launch_points[first][2]
    data = launch_points[first + 1:]
    cell = sum(delay for driver, delay, _, _ in data if driver)
    wire = sum(delay for driver, delay, _, _ in data if not driver)
    stages = sum(1 for driver, _, _, _ in data if driver)
    capture_points = [point for point in points(capture.splitlines()) if point[3].startswith(end + "/")]
    capture_latency = capture_points[0][2] - float(re.search(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)",
                                                              capture, re.M).group(2)) if capture_points else None
    total = cell + wire
    return {
        "start": start, "end": end, "slack": float(slack.group(1)), "stages": stages, "data": total,
        "wire": 100.0 * wire / total if total else 0.0, "launch": latency,
        "capture": capture_latency,
    }


def main():
    count = 5
    failed = False
    for name in sys.argv[1:]:
        text = open(name).read()
        blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
        if not blocks:
            print(f"FAIL: no paths in {name}")
            failed = True
            continue
        rows = []
        for block in blocks:
            try:
                rows.append(summary(block, count))
            except (AttributeError, ValueError) as error:
                print(f"FAIL: {name}: {error}")
                failed = True
        rows.sort(key=lambda row: row["slack"])
        print(f"== {name}")
        print(f"{'slack':>7} {'stages':>6} {'data':>6} {'wire%':>5} {'launch':>6} {'capture':>7}  startpoint -> endpoint (ps)")
        for row in rows[:count]:
            capture = f"{row['capture']:7.1f}" if row["capture"] is not None else "      -"
            print(f"{row['slack']:7.1f} {row['stages']:6d} {row['data']:6.1f} {row['wire']:5.1f} {row['launch']:6.1f} {capture}"
                  f"  {row['start']} -> {row['end']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
