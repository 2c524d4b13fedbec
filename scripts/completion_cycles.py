#!/usr/bin/env python3
# Completion cycles by allocation and lane count
# Usage: scripts/completion_cycles.py [--work DIR] [--timeout S] [--break]

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import channel
import gen_cases
from clock_gating_check import kit_models
from ulsync_model import run_case

# One response per allocation, as name, size code, users and seed
ALLOCATIONS = (
    ("ru26", 0, 18, 201),
    ("ru52", 1, 8, 202),
    ("ru106", 2, 4, 203),
    ("ru242", 3, 2, 204),
    ("ru484", 4, 1, 205),
)
LANE_COUNTS = (2, 3)
RU_SIZES = {0: 26, 1: 52, 2: 106, 3: 242, 4: 484}
started = time.time()


def say(message):
    print(f"completion: [{time.time() - started:5.1f} s] {message}", flush=True)


def fail(message):
    say(message)
    print("COMPLETION FAIL")
    sys.exit(1)


def label(size_code, users):
    return f"{users} x {RU_SIZES[size_code]} tones"


def generate(directory, size_code, users, seed):
    # Build one response with the case generator's channels and run the model at both lane counts
    rng = np.random.default_rng(seed)
    signs = channel.ltf_signs()
    calibration = channel.random_calibration(rng)
    allocation = gen_cases.uniform_allocation(rng, size_code, users)
    allocations = [gen_cases.allocation_block(users, allocation)]
    tones = gen_cases.build_response(rng, allocation, calibration, signs)
    reference = channel.reference_words(signs, calibration)
    beats = {}
    for lanes in LANE_COUNTS:
        records, _ = run_case(allocations, reference, tones, "sequential", set(), lanes, strict=True)
        beats[lanes] = [record["beats"] for record in records]
    if beats[2] != beats[3]:
        fail(f"{directory}: the model gives other results for 2 and 3 lanes")
    if len(records) != 1 or len(records[0]["beats"]) != users:
        fail(f"{directory}: the model framed {len(records)} responses, expected one of {users} beats")

    # Write the files that the bench reads
    os.makedirs(directory, exist_ok=True)
    for name, text in gen_cases.render_case(allocations, reference, tones, records).items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
    return len(tones)


def corrupt_beat(directory):
    # Flip the lowest RAMP bit of the first expected beat
    path = os.path.join(directory, "expect.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines[2] = f"{int(lines[2], 16) ^ 1:016x}"
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def default_lanes():
    # Read the default lane count of the top
    with open(os.path.join(ROOT, "rtl", "ulsync.sv")) as handle:
        match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
    if match is None:
        fail("no LANES parameter in rtl/ulsync.sv")
    return int(match.group(1))


def bench_copy(work, bench_file, lanes):
    # Set the lane count on the bench's instance in a copy of the bench
    with open(bench_file) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)ulsync\s+dut\s*\(", re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"{bench_file} does not instantiate ulsync dut exactly once")
    text = pattern.sub(lambda match: f"{match.group(1)}ulsync #(.LANES({lanes})) dut (", text)
    path = os.path.join(work, f"ulsync_tb_lanes{lanes}.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(command, log_path, timeout, what, cwd=None):
    # Run a command in its own process group, so that a time-out also stops the compilers under it
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{what} timed out after {timeout} s, see {log_path}")
    with open(log_path) as log:
        return process.returncode, log.read().splitlines()


def build(work, lanes, models, sources, bench_file, top, timeout):
    # Compile without optimization, as the clock gating check does, on at most three threads
    directory = os.path.join(work, f"lanes{lanes}")
    binary = os.path.join(directory, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-j", "3", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--top-module", top,
               "--Mdir", directory, "-o", "bench"] + models + sources + [bench_file]
    say(f"building the bench for {lanes} lanes from {os.path.relpath(bench_file, ROOT)}")
    log_path = os.path.join(work, f"build.lanes{lanes}.log")
    code, lines = run(command, log_path, timeout, f"the build for {lanes} lanes")
    if code != 0 or not os.path.isfile(binary):
        print("\n".join(lines[-40:]))
        fail(f"the build for {lanes} lanes failed, see {log_path}")
    return binary


def bench_passed(code, lines):
    return code == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Completion cycles of ULSYNC by allocation and lane count")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "completion"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="flip a bit of the first expected beat of the 18-user case")
    args = parser.parse_args()

    # Find the tools and the inputs
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    if len(bench["files"]) != 1:
        fail(f"expected one bench file, design.json lists {len(bench['files'])}")
    bench_file = os.path.join(ROOT, bench["files"][0])
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    for folder in ("cases", "run"):
        shutil.rmtree(os.path.join(args.work, folder), ignore_errors=True)
    os.makedirs(args.work, exist_ok=True)
    try:
        models = kit_models(args.work)
    except SystemExit:
        fail("the kit's clock gate or SRAM models are missing")

    # Generate the cases
    for name, size_code, users, seed in ALLOCATIONS:
        directory = os.path.join(args.work, "cases", name)
        count = generate(directory, size_code, users, seed)
        say(f"{name}: {label(size_code, users)}, {count} tones, seed {seed}, written to {directory}")
    if args.broken:
        corrupt_beat(os.path.join(args.work, "cases", ALLOCATIONS[0][0]))
        say(f"{ALLOCATIONS[0][0]}: first expected beat corrupted")

    # Build the bench for each lane count
    binaries = {}
    for lanes in LANE_COUNTS:
        source = bench_file if lanes == default_lanes() else bench_copy(args.work, bench_file, lanes)
        binaries[lanes] = build(args.work, lanes, models, sources, source, bench["top"], args.timeout)

    # Run each case as the bench's mixed run, which paces responses one after another with res_ready high
    pattern = re.compile(r"^mixed: response (\d+): (\d+) beats checked, last beat (\d+) cycles after the last tone$")
    figures = {}
    failures = 0
    for name, size_code, users, _ in ALLOCATIONS:
        for lanes in LANE_COUNTS:
            what = f"{label(size_code, users)}, {lanes} lanes"
            run_dir = os.path.join(args.work, "run", f"{name}.lanes{lanes}")
            os.makedirs(os.path.join(run_dir, "tests", "cases"))
            os.symlink(os.path.join(args.work, "cases", name), os.path.join(run_dir, "tests", "cases", "mixed"))
            log_path = os.path.join(run_dir, "bench.log")
            code, lines = run([binaries[lanes], "+test=mixed", f"+period_ns={period}"], log_path, args.timeout,
                              what, cwd=run_dir)
            matches = [pattern.match(line) for line in lines if "beats checked" in line]
            if not bench_passed(code, lines):
                say(f"{what}: FAIL: the bench did not pass, see {log_path}")
                failures += 1
            elif len(matches) != 1 or matches[0] is None:
                say(f"{what}: FAIL: {len(matches)} response lines, or one that cannot be read, see {log_path}")
                failures += 1
            elif int(matches[0].group(2)) != users:
                say(f"{what}: FAIL: {matches[0].group(2)} beats checked for {users} users, see {log_path}")
                failures += 1
            else:
                figures[(name, lanes)] = int(matches[0].group(3))
                say(f"{what}: {figures[(name, lanes)]} cycles from the last tone to the last beat")

    # Run the workload for its own figure
    log_path = os.path.join(args.work, "workload.log")
    code, lines = run([binaries[2], "+test=workload", f"+period_ns={period}"], log_path, args.timeout,
                      "the workload run", cwd=ROOT)
    workload = [line.split()[-1] for line in lines if line.startswith("FIGURE completion_cycles ")]
    if not bench_passed(code, lines) or len(workload) != 1 or not workload[0].isdigit():
        say(f"workload, 2 lanes: FAIL: no pass or no figure, see {log_path}")
        failures += 1
    else:
        say(f"workload, 2 lanes: FIGURE completion_cycles {workload[0]}, alternate pacing")

        # Compare the paced 18-user response with the workload
        single = figures.get((ALLOCATIONS[0][0], 2))
        if single is not None:
            difference = single - int(workload[0])
            say(f"{label(*ALLOCATIONS[0][1:3])}, 2 lanes: " +
                ("same figure as the workload run" if difference == 0 else
                 f"{difference:+d} cycles against the workload run"))

    # Summarize
    print(f"{'allocation':<20}" + "".join(f"{f'{lanes} lanes':>12}" for lanes in LANE_COUNTS))
    for name, size_code, users, _ in ALLOCATIONS:
        cells = [str(figures.get((name, lanes), "missing")) for lanes in LANE_COUNTS]
        print(f"{label(size_code, users):<20}" + "".join(f"{cell:>12}" for cell in cells))
    if failures:
        fail(f"{failures} of {len(ALLOCATIONS) * len(LANE_COUNTS) + 1} runs failed")
    print("COMPLETION PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        fail("stopped on an internal error")
