#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PATHS = 3
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))
PIN_LINE = re.compile(r"^[\^v] (\S+)")


# REPORT LINES
# Each line of a path is its numbers (fanout, cap, slew, delay, time) and a
# description, in ns.
def split_line(line):
    words = line.split()
    numbers = []
    while words and re.fullmatch(r"-?\d+(\.\d+)?", words[0]):
        numbers.append(float(words.pop(0)))
    return numbers, " ".join(words)


def read_paths(path):
    paths = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "arrival": [], "required": [], "section": "arrival"}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
            continue
        if line.startswith("Path Type:"):
            current["type"] = line.split()[2]
            continue
        numbers, description = split_line(line)
        if not numbers:
            continue
        if description == "data arrival time" and current["section"] == "arrival":
            current["section"] = "required"
        elif description == "data required time":
            current["section"] = "done"
        elif description.startswith("slack"):
            current["slack"] = numbers[-1]
        elif current["section"] in ("arrival", "required"):
            current[current["section"]].append((numbers[-1], description))
    for item in paths:
        if "slack" not in item or "type" not in item or "end" not in item:
            raise ValueError(f"{path}: unread path from {item['start']}")
    return paths


# CLOCK ARRIVALS
# Launch: the clock pin of the start register, or the reference pin from
# which an input delay counts. Capture: the clock pin of the end register,
# or the reference pin of an output delay. A bound without clock latency
# has neither.
def launch_arrival(item):
    lines = item["arrival"]
    for index, (time, description) in enumerate(lines):
        if description.endswith("input external delay"):
            return time_text(lines[index - 1][0]) if index and PIN_LINE.match(lines[index - 1][1]) else "none"
        pin = PIN_LINE.match(description)
        if pin and pin.group(1).startswith(item["start"] + "/"):
            return time_text(time)
    raise ValueError(f"no launch clock for the path from {item['start']}")


def capture_arrival(item):
    pins = [(time, description) for time, description in item["required"] if PIN_LINE.match(description)]
    bounds = [(time, description) for time, description in item["required"] if description.endswith(("max_delay", "min_delay"))]
    if bounds and not pins:
        return f"none ({bounds[0][1]} {bounds[0][0] * 1000:.1f})"
    if not pins:
        raise ValueError(f"no capture clock for the path to {item['end']}")
    return time_text(pins[-1][0])


def time_text(value):
    return f"{value * 1000:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the timing folder of a signoff run")
    arguments = parser.parse_args()
    print("| mode | corner | check | startpoint | endpoint | launch clock (ps) | capture clock (ps) | slack (ps) |")
    print("|---|---|---|---|---|---|---|---|")
    for mode in MODES:
        for corner in CORNERS:
            for check, kind in CHECKS:
                report = arguments.timing / mode / corner / f"{check}.rpt"
                paths = [item for item in read_paths(report) if item["type"] == kind]
                chosen = sorted(paths, key=lambda item: item["slack"])[:PATHS]
                if len(chosen) < PATHS:
                    raise ValueError(f"{report}: {len(chosen)} {check} paths")
                for item in chosen:
                    print(f"| {mode} | {corner} | {check} | {item['start']} | {item['end']} | "
                          f"{launch_arrival(item)} | {capture_arrival(item)} | {item['slack'] * 1000:+.1f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
