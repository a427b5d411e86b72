"""Failing setup paths sorted by cause, from report_checks -format full_clock_expanded"""

import re
import sys
from collections import Counter

POINT = re.compile(r"^\s+(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
PERIOD = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \(rise edge\)")


def paths(text):
    for block in text.split("\nStartpoint: ")[1:]:
        if "Path Type: max" in block and "slack (VIOLATED)" in block:
            yield block


def analyse(block):
    lines = block.splitlines()
    endpoint = re.search(r"Endpoint: (\S+)", "Startpoint: " + block).group(1)
    slack = float(re.search(r"(-?[\d.]+)\s+slack \(VIOLATED\)", block).group(1))
    crpr = re.search(r"(-?[\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism", block)
    crpr = float(crpr.group(1)) if crpr else 0.0

    # Launch clock, data path and capture clock, split at the clock edges
    edges = [index for index, line in enumerate(lines) if PERIOD.match(line)]
    if len(edges) < 2:
        raise ValueError(f"no capture clock edge in the path to {endpoint}")
    launch_lines = lines[edges[0]:edges[1]]
    capture_lines = lines[edges[1]:]
    period = float(PERIOD.match(lines[edges[1]]).group(2))

    launch = []
    for line in launch_lines:
        match = POINT.match(line)
        if match:
            launch.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
    capture = []
    for line in capture_lines:
        match = POINT.match(line)
        if match:
            capture.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
        if "library setup time" in line:
            break

    # The launch register's clock pin ends the launch clock; its output starts the data
    starts = [i for i, point in enumerate(launch) if re.search(r"/(CLK|clk|rclk|wclk)$", point[2])]
    if not starts:
        raise ValueError(f"no launch clock pin in the path to {endpoint}")
    start = starts[0]
    launch_latency = launch[start][1]
    data = launch[start + 1:]
    data_delay = data[-1][1] - launch_latency if data else 0.0
    capture_latency = capture[-1][1] - period if capture else 0.0
    logic_cells = sum(1 for point in data if not point[2].startswith(("place", "rebuffer", "split", "hold")))
    buffers = sum(1 for point in data if point[2].startswith(("place", "rebuffer", "split")))
    launch_chain = sum(point[0] for point in launch if "clkdelay" in point[2])
    capture_chain = sum(point[0] for point in capture if "clkdelay" in point[2])
    skew = launch_latency - capture_latency - crpr
    return {
        "endpoint": endpoint, "period": period, "slack": slack, "skew": skew, "launch": launch_latency,
        "capture": capture_latency, "crpr": crpr, "data": data_delay, "cells": logic_cells,
        "buffers": buffers, "launch_chain": launch_chain, "capture_chain": capture_chain,
    }


def cause(path):
    # The worst single term decides: skew that alone takes more than the miss, a data path
    # longer than the period less setup and uncertainty, or else the two together
    if path["skew"] > -path["slack"]:
        return "clock skew"
    if path["data"] > 0.9 * path["period"]:
        return "logic depth"
    return "skew and depth together"


def main():
    report = sys.argv[1]
    text = open(report).read()
    found = [analyse(block) for block in paths(text)]
    if not found:
        if "No paths found" not in text:
            sys.exit(f"neither a failing setup path nor 'No paths found' in {report}")
        print("0 failing endpoints")
        return
    found.sort(key=lambda path: path["slack"])
    causes = Counter(cause(path) for path in found)
    print(f"{len(found)} failing endpoints, worst {found[0]['slack']:.1f} ps")
    for name, count in causes.most_common():
        print(f"  {name:26s} {count}")
    print()
    print(f"{'slack':>7} {'launch':>7} {'capture':>7} {'crpr':>5} {'skew':>6} {'data':>7} {'cells':>5} "
          f"{'bufs':>4} {'chainL':>6} {'chainC':>6}  endpoint, cause")
    for path in found:
        print(f"{path['slack']:7.1f} {path['launch']:7.1f} {path['capture']:7.1f} {path['crpr']:5.1f} "
              f"{path['skew']:6.1f} {path['data']:7.1f} {path['cells']:5d} {path['buffers']:4d} "
              f"{path['launch_chain']:6.1f} {path['capture_chain']:6.1f}  {path['endpoint']}, "
              f"{cause(path)}")


if __name__ == "__main__":
    main()
