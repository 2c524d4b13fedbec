#!/usr/bin/env python3
# Lane clock gating check
# Usage: scripts/clock_gating_check.py [--work DIR] [--timeout S] [--break]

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
MONITOR = os.path.join(ROOT, "tb", "lane_clock_monitor.sv")
started = time.time()


def say(message):
    print(f"clock gating: [{time.time() - started:5.1f} s] {message}", flush=True)


def fail(message):
    say(message)
    print("CLOCK GATING FAIL")
    sys.exit(1)


def break_enable(copy_dir, files):
    # Copy the RTL and tie the lane clock gate's enable to 1
    copies = []
    for path in files:
        destination = os.path.join(copy_dir, os.path.basename(path))
        shutil.copyfile(os.path.join(ROOT, path), destination)
        copies.append(destination)
    path = os.path.join(copy_dir, "fit_lane.sv")
    if not os.path.isfile(path):
        fail("no RTL file fit_lane.sv")
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"(clock_gate\s+lane_gate\s*\(.*?\.enable\s*\()(.*?)(\)\s*,)", re.S)
    matches = pattern.findall(text)
    if len(matches) != 1:
        fail(f"found {len(matches)} lane clock gate enables in fit_lane.sv, expected one")
    text = pattern.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text)
    with open(path, "w") as handle:
        handle.write(text)
    say(f"copy of the RTL in {copy_dir} with the lane clock gate enable tied to 1")
    return copies


def kit_models(work):
    # Take the clock gate cell and the SRAM models from the kit
    kit = os.environ.get("PDK_ROOT", "")
    cell_dir = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sram_dir = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    srams = [os.path.join(sram_dir, name) for name in (
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    cells = os.path.join(cell_dir, "sg13g2_stdcell.v")
    primitives = os.path.join(cell_dir, "sg13g2_udp.v")
    for path in srams + [cells, primitives]:
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing (is PDK_ROOT set?)")
    with open(cells) as handle:
        gate = re.search(r"^module sg13g2_slgcp_1\b.*?^endmodule", handle.read(), re.S | re.M)
    with open(primitives) as handle:
        latch = re.search(r"^primitive ihp_latch\b.*?^endprimitive", handle.read(), re.S | re.M)
    if gate is None or latch is None:
        fail("sg13g2_slgcp_1 or its latch primitive is missing from the kit's models")
    # Drop the cell's timing checks, which alone drive its delayed inputs, and use the inputs directly
    text = gate.group(0)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    path = os.path.join(work, "clock_gate_cell.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + latch.group(0) + "\n" + text + "\n")
    return [path] + srams


def lane_count():
    # Read the default lane count of the top
    with open(os.path.join(ROOT, "rtl", "ulsync.sv")) as handle:
        match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
    if match is None:
        fail("no LANES parameter in rtl/ulsync.sv")
    return int(match.group(1))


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


def main():
    parser = argparse.ArgumentParser(description="Lane clock activity of ULSYNC over the bench runs")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "clock_gating"))
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="check a copy of the RTL with the lane clock gate enable tied to 1")
    args = parser.parse_args()

    # Find the tools and the inputs
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    if not os.path.isfile(MONITOR):
        fail(f"{MONITOR} is missing")
    os.makedirs(args.work, exist_ok=True)
    models = kit_models(args.work)
    lanes = lane_count()

    # Take the RTL and the bench from the design description
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if args.broken:
        copy_dir = os.path.join(args.work, "rtl")
        shutil.rmtree(copy_dir, ignore_errors=True)
        os.makedirs(copy_dir)
        sources = break_enable(copy_dir, design["files"])
    else:
        sources = [os.path.join(ROOT, path) for path in design["files"]]
    bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
    period = design["clocks"][0]["period_ns"]

    # Build the bench with the monitor bound into every lane
    binary = os.path.join(args.work, "obj", "bench")
    if os.path.exists(binary):
        os.remove(binary)
    # Split the C++ and compile it without optimization, which builds in about 2 min instead of 6
    # while the ten runs still take under a minute together.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-j", "2", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--top-module", bench["top"],
               "--Mdir", os.path.join(args.work, "obj"), "-o", "bench"] + models + sources + [MONITOR] + bench_files
    say(f"building the bench with {len(sources)} RTL files and the lane clock monitor")
    build_log = os.path.join(args.work, "build.log")
    code, lines = run(command, build_log, args.timeout, "the Verilator build")
    if code != 0 or not os.path.isfile(binary):
        print("\n".join(lines[-40:]))
        fail(f"the Verilator build failed, see {build_log}")

    # Run every bench run and read the monitors' totals
    summary = re.compile(r"clock gating: (\S+): (\d+) edges in (\d+) cycles, (\d+) cycles with work, "
                         r"(\d+) edges without work")
    failures = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = os.path.join(args.work, f"run.{name}.log")
        code, lines = run([binary] + f"{plusargs} +period_ns={period}".split(), log_path, args.timeout,
                          f"run {name}", cwd=ROOT)
        totals = [summary.match(line) for line in lines]
        totals = [match for match in totals if match]
        if code != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            say(f"{name}: the bench did not pass, see {log_path}")
            failures += 1
            continue
        if len(totals) != lanes:
            say(f"{name}: {len(totals)} lane totals for {lanes} lanes, see {log_path}")
            failures += 1
            continue
        for match in totals:
            instance, edges, cycles, work, idle = match.group(1), *map(int, match.groups()[1:])
            lane = re.search(r"lanes\[(\d+)\]", instance)
            label = f"lane {lane.group(1)}" if lane else instance
            if edges == 0:
                say(f"{name}: {label} FAIL: its clock never ran")
                failures += 1
            elif idle > 0:
                say(f"{name}: {label} FAIL: {idle} edges after cycles without work "
                    f"({edges} edges in {cycles} cycles, {work} with work)")
                first = next((line for line in lines if instance in line and "without work" in line
                              and not summary.match(line)), None)
                if first:
                    say(f"{name}: first: {first.split(': ', 2)[-1]}")
                failures += 1
            else:
                say(f"{name}: {label} PASS: {edges} edges in {cycles} cycles, none without work")

    if failures:
        fail(f"{failures} failures over {len(bench['plusargs'])} runs")
    say(f"every lane clock ran only in cycles with work, over {len(bench['plusargs'])} runs")
    print("CLOCK GATING PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        fail("stopped on an internal error")
