#!/usr/bin/env python3
"""Compare the worst setup path to each endpoint at two stages, from two trace_paths.tcl reports.

A tool for the correlation record, not a check. For each endpoint it splits the slack difference
(first report less second) into the launch clock arrival, the data path delay, the capture clock
arrival and the setup time, and names the data-path pins whose delay differs most.

Usage: compare_paths.py GRT_REPORT SIGNOFF_REPORT [--pins N]
"""
import argparse
import re
import sys

EDGE = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)*)([\^v])\s+(\S+)\s+\((\S+)\)")


def parse(path):
    paths = {}
    text = open(path).read()
    for block in text.split("#### endpoint ")[1:]:
        name, _, body = block.partition("\n")
        start = re.search(r"^Startpoint: (\S+)", body, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", body, re.M)
        arrival_split = body.split("data arrival time")
        if not (start and slack and len(arrival_split) >= 2):
            sys.exit(f"compare_paths: {path}: cannot read the path to {name}")
        launch_part, capture_part = arrival_split[0], arrival_split[1]
        startpoint = start.group(1)
        pins = []
        for line in launch_part.splitlines():
            m = EDGE.match(line)
            if m:
                numbers = [float(x) for x in m.group(1).split()]
                pins.append((m.group(3), m.group(4), numbers))
        # The launch clock ends at the startpoint's first pin; a port startpoint has no clock pin.
        launch = 0.0
        data_from = 0
        for i, (pin, cell, numbers) in enumerate(pins):
            if pin.startswith(startpoint + "/") or pin == startpoint:
                launch = numbers[-1]
                data_from = i
                break
        arrival = pins[-1][2][-1]
        capture_pins = []
        for line in capture_part.splitlines():
            m = EDGE.match(line)
            if m:
                capture_pins.append((m.group(3), [float(x) for x in m.group(1).split()]))
        capture = capture_pins[-1][1][-1] if capture_pins else 0.0
        setup = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time", capture_part, re.M)
        delays = {}
        for pin, cell, numbers in pins[data_from + 1:]:
            # columns: fanout, load, slew, delay, time; the delay is the second last
            delays[pin] = (cell, numbers[-2] if len(numbers) >= 2 else 0.0,
                           numbers[-3] if len(numbers) >= 3 else 0.0,
                           numbers[-4] if len(numbers) >= 4 else 0.0)
        paths[name] = dict(start=startpoint, slack=float(slack.group(1)), launch=launch,
                           data=arrival - launch, capture=capture,
                           setup=float(setup.group(1)) if setup else 0.0, delays=delays)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--pins", type=int, default=3)
    args = parser.parse_args()
    a, b = parse(args.first), parse(args.second)
    common = [n for n in a if n in b]
    if not common:
        sys.exit("compare_paths: no endpoint in both reports")
    print("endpoint | slack a b diff | launch diff | data diff | capture diff | setup diff | same start")
    sums = dict(launch=0.0, data=0.0, capture=0.0)
    for name in sorted(common, key=lambda n: -abs(a[n]["slack"] - b[n]["slack"])):
        p, q = a[name], b[name]
        d = {k: (p[k] - q[k]) * 1e3 for k in ("slack", "launch", "data", "capture", "setup")}
        for k in sums:
            sums[k] += abs(d[k])
        print(f"{name} | {p['slack']:.3f} {q['slack']:.3f} {d['slack']:+.0f} | {d['launch']:+.0f} | "
              f"{d['data']:+.0f} | {d['capture']:+.0f} | {d['setup']:+.0f} | {p['start'] == q['start']}")
        shared = [pin for pin in p["delays"] if pin in q["delays"]]
        worst = sorted(shared, key=lambda pin: -abs(p["delays"][pin][1] - q["delays"][pin][1]))
        for pin in worst[:args.pins]:
            (cell, da, sa, ca), (_, db, sb, cb) = p["delays"][pin], q["delays"][pin]
            print(f"    {pin} ({cell}) delay {da:.3f} {db:.3f} slew {sa:.3f} {sb:.3f} load {ca * 1e3:.1f} {cb * 1e3:.1f} fF")
    n = len(common)
    print(f"mean absolute difference over {n} endpoints: launch {sums['launch'] / n:.0f} ps, "
          f"data {sums['data'] / n:.0f} ps, capture {sums['capture'] / n:.0f} ps")


if __name__ == "__main__":
    main()
