#!/usr/bin/env python3
# Four-state reset check
# Usage: scripts/xprop_check.py [--work DIR] [--timeout S] [--drop-reset [MODULE:REGISTER]]

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
started = time.time()


def say(message):
    print(f"xprop: [{time.time() - started:5.1f} s] {message}", flush=True)


def fail(message):
    say(message)
    print("XPROP FAIL")
    sys.exit(1)


def drop_reset(source_dir, copy_dir, files, target):
    # Copy the RTL and empty one register's assignment in its reset branch
    module, register = target.split(":")
    copies = []
    for path in files:
        destination = os.path.join(copy_dir, os.path.basename(path))
        shutil.copyfile(os.path.join(source_dir, path), destination)
        copies.append(destination)
    path = os.path.join(copy_dir, module + ".sv")
    if not os.path.isfile(path):
        fail(f"no RTL file for module {module}")
    with open(path) as handle:
        lines = handle.readlines()
    removed = []
    depth = 0
    single = False
    for number, line in enumerate(lines):
        if depth == 0 and not single:
            if re.search(r"\bif\s*\(\s*!\s*rst\w*\s*\)", line):
                depth = len(re.findall(r"\bbegin\b", line))
                single = depth == 0
            continue
        if re.match(r"\s*" + re.escape(register) + r"\s*(\[.*\])?\s*<=", line):
            removed.append(number)
        if single:
            single = False
            continue
        for word in re.findall(r"\b(begin|end)\b", line):
            depth += 1 if word == "begin" else -1
            if depth == 0:
                break
    if len(removed) != 1:
        fail(f"found {len(removed)} reset assignments of {register} in {module}, expected one")
    say(f"copy of the RTL in {copy_dir} without the reset of {module}.{register} "
        f"(line {removed[0] + 1}: {lines[removed[0]].strip()})")
    # Leave an empty statement, so that a reset branch without begin and end still parses
    indent = re.match(r"\s*", lines[removed[0]]).group(0)
    lines[removed[0]] = indent + ";\n"
    with open(path, "w") as handle:
        handle.writelines(lines)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of ULSYNC after reset")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "xprop"))
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--drop-reset", nargs="?", const="result_port:res_valid", metavar="MODULE:REGISTER",
                        help="check a copy of the RTL without this register's reset (default result_port:res_valid)")
    args = parser.parse_args()

    # Find the tools and the kit models
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    kit = os.environ.get("PDK_ROOT", "")
    cell_dir = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sram_dir = os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(cell_dir, "sg13g2_udp.v")] + [os.path.join(sram_dir, name) for name in (
        "RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    for path in models + [os.path.join(cell_dir, "sg13g2_stdcell.v")]:
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing (is PDK_ROOT set?)")
    os.makedirs(args.work, exist_ok=True)

    # Take the RTL files from the design description
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    if args.drop_reset:
        copy_dir = os.path.join(args.work, "rtl")
        shutil.rmtree(copy_dir, ignore_errors=True)
        os.makedirs(copy_dir)
        sources = drop_reset(ROOT, copy_dir, files, args.drop_reset)
    else:
        sources = [os.path.join(ROOT, path) for path in files]

    # Compile the kit's clock gate without its specify block, which Icarus cannot parse
    with open(os.path.join(cell_dir, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    cells_path = os.path.join(args.work, "sg13g2_stdcell_nospecify.v")
    with open(cells_path, "w") as handle:
        handle.write(text)

    # Compile
    simulation = os.path.join(args.work, "xprop.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "ulsync_xprop_tb", "-o", simulation,
               os.path.join(ROOT, "tb", "ulsync_xprop_tb.sv")] + sources + [cells_path] + models
    say(f"compiling {len(sources)} RTL files with Icarus")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"Icarus compile timed out after {args.timeout} s")
    with open(os.path.join(args.work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(simulation):
        print(result.stderr[-3000:])
        fail("Icarus compile failed")

    # Simulate from unknown state
    say("simulating")
    verdict = None
    log_path = os.path.join(args.work, "simulation.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", simulation], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("xprop:"):
                say(line[6:].strip())
            elif line.strip() in ("XPROP PASS", "XPROP FAIL"):
                verdict = line.strip()
        process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out and verdict is None:
        fail(f"simulation timed out after {args.timeout} s")
    if process.returncode != 0 or verdict is None:
        fail(f"simulation stopped without a verdict (exit {process.returncode}), see {log_path}")
    if verdict != "XPROP PASS":
        fail("a control output or handshake signal was unknown")
    say("no control output or handshake signal unknown in reset, after release or in idle traffic")
    print("XPROP PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        fail("stopped on an internal error")
