#!/usr/bin/env python3
"""Estimator accuracy over test channels"""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import math
import multiprocessing
import sys
import time

import numpy as np

import channel
from ulsync_model import MAX_USERS, RU_LOW, RU_TONES, run_case, signed16

SIZE_CODES = {26: 0, 52: 1, 106: 2, 242: 3, 484: 4}


def study_cell(cell):
    """Errors of every user of one channel class, RU size and SNR"""
    profile, size, snr_db, users, seed = cell
    rng = np.random.default_rng(seed)
    size_code = SIZE_CODES[size]
    allocation = channel.full_allocation(size_code)
    count = len(allocation)
    errors = {"coarse": [], "first": [], "second": [], "cfo_first": [], "cfo_second": []}

    responses = -(-users // count)
    for _ in range(responses):
        # Draw channels and calibration
        user_channels = [channel.random_user_channel(rng, profile, snr_db) for _ in range(count)]
        calibration = channel.random_calibration(rng)
        reference = channel.reference_words(channel.ltf_signs(), calibration)
        stream = channel.response_stream(user_channels, allocation, calibration, rng)

        # Run the bit-exact model
        _, model = run_case([(1 | (count << 8), allocation + [0] * (MAX_USERS - count))],
                            reference, stream, "sequential")
        for entry, user_channel in zip(model.fit_log, user_channels):
            errors["coarse"].append(channel.estimate_errors(entry["coarse_ramp"], 0, user_channel)[0])
            timing, cfo = channel.estimate_errors(entry["first"].ramp, entry["first"].cfo, user_channel)
            errors["first"].append(timing)
            errors["cfo_first"].append(cfo)
            timing, cfo = channel.estimate_errors(entry["second"].ramp, entry["second"].cfo, user_channel)
            errors["second"].append(timing)
            errors["cfo_second"].append(cfo)

    rms = {name: math.sqrt(float(np.mean(np.square(values)))) for name, values in errors.items()}

    # Compare the passes user by user
    for name, first, second in (("timing", "first", "second"), ("cfo", "cfo_first", "cfo_second")):
        change = np.square(errors[second]) - np.square(errors[first])
        rms[name + "_change"] = float(np.mean(change))
        rms[name + "_change_error"] = float(np.std(change) / math.sqrt(len(change)))
    return profile, size, snr_db, responses * count, rms


def cells(users, seed):
    result = []
    for profile in ("flat", "spread", "pair106"):
        sizes = (484,) if profile == "pair106" else (26, 52, 106, 242, 484)
        for size in sizes:
            for snr_db in (0, 10, 20):
                cell_seed = seed * 1000 + len(result)
                result.append((profile, size, snr_db, users, cell_seed))
    return result


def main():
    parser = argparse.ArgumentParser(description="Estimator accuracy over test channels")
    parser.add_argument("--users", type=int, default=96, help="users per channel class, RU size and SNR")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    command = "python3 model/channel_study.py " + " ".join(sys.argv[1:])
    print(f"channel_study: {command.strip()}", flush=True)
    work = cells(arguments.users, arguments.seed)
    print(f"channel_study: {len(work)} cells, at least {arguments.users} users each, "
          f"{arguments.jobs} processes", flush=True)

    # Run the cells
    start = time.time()
    rows = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for number, row in enumerate(pool.imap(study_cell, work), start=1):
            profile, size, snr_db, users, rms = row
            print(f"channel_study: cell {number}/{len(work)} {profile} {size} {snr_db} dB: "
                  f"timing pass 2 {rms['second']:.2f} ns, CFO pass 2 {rms['cfo_second']:.4f} rad",
                  flush=True)
            rows.append(row)
    print(f"channel_study: done in {time.time() - start:.0f} s", flush=True)

    # Print the table
    names = {"flat": "flat", "spread": "two paths, <= 200 ns", "pair106": "two equal, 106 ns"}
    header = ["Channel", "RU", "SNR (dB)", "Users", "Coarse (ns)", "Pass 1 (ns)", "Pass 2 (ns)",
              "Pass 1 (rad)", "Pass 2 (rad)"]
    lines = []
    for profile, size, snr_db, users, rms in rows:
        lines.append([names[profile], str(size), str(snr_db), str(users),
                      f"{rms['coarse']:.2f}", f"{rms['first']:.2f}", f"{rms['second']:.2f}",
                      f"{rms['cfo_first']:.4f}", f"{rms['cfo_second']:.4f}"])
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print()
    print(rule)
    print(" ".join(header[i].ljust(widths[i]) for i in range(len(header))))
    print(rule)
    for line in lines:
        print(" ".join(line[i].ljust(widths[i]) for i in range(len(line))))
    print(rule)
    print()

    # Judge pass 2 against pass 1 on the same users
    # A change counts only beyond two standard errors of the paired difference of squared errors.
    for name, label in (("timing", "timing"), ("cfo", "CFO")):
        verdict = {"better": [], "worse": [], "same": []}
        for profile, size, snr_db, _, rms in rows:
            change = rms[name + "_change"]
            margin = 2.0 * rms[name + "_change_error"]
            key = "better" if change < -margin else "worse" if change > margin else "same"
            verdict[key].append(f"{profile} {size} {snr_db} dB")
        print(f"channel_study: {label} pass 2 against pass 1: better in {len(verdict['better'])}, "
              f"worse in {len(verdict['worse'])}, no significant change in {len(verdict['same'])} cells")
        for key in ("better", "worse"):
            if verdict[key]:
                print(f"channel_study:   {label} {key}: " + ", ".join(verdict[key]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
