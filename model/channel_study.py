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
from ulsync_model import (MAX_USERS, SEGMENT_TONES, PassResult, run_case, second_pass_two_lag,
                          segment_count, signed16)

SIZE_CODES = {26: 0, 52: 1, 106: 2, 242: 3, 484: 4}


def exact_pass(samples, tones, ramp, cfo):
    """One pass without rounding or the sine table, ramp in rad per tone and CFO in rad"""
    used = segment_count(len(tones)) * SEGMENT_TONES
    values = samples[..., 0] + 1j * samples[..., 1]
    sums = np.zeros((used // SEGMENT_TONES, 2, 2), dtype=complex)
    for n in range(2):
        rotation = np.exp(-1j * (ramp * np.asarray(tones[:used]) + (cfo if n else 0.0)))
        for a in range(2):
            sums[:, a, n] = (values[a, n, :used] * rotation).reshape(-1, SEGMENT_TONES).sum(axis=1)
    cfo_sum = np.sum(sums[:, :, 1] * np.conj(sums[:, :, 0]))
    timing_sum = np.sum(sums[1:] * np.conj(sums[:-1]))
    return ramp + np.angle(timing_sum) / SEGMENT_TONES, cfo + np.angle(cfo_sum)


def exact_errors(ramp, cfo, user_channel):
    """Timing error (ns) and CFO error (rad) of an unrounded ramp and CFO"""
    ramp_error = ramp * 65536.0 / (2 * math.pi) - channel.true_ramp(user_channel)
    ramp_error = (ramp_error + 32768.0) % 65536.0 - 32768.0
    cfo_error = (cfo - user_channel.cfo_rad + math.pi) % (2 * math.pi) - math.pi
    return -ramp_error / 65536.0 / channel.TONE_SPACING_HZ * 1e9, cfo_error


def update_ns(result):
    """Ramp update of a pass in ns"""
    return -signed16(result.ramp - result.ramp_in) / 65536.0 / channel.TONE_SPACING_HZ * 1e9


def study_cell(cell):
    """Errors of every user of one channel class, RU size and SNR"""
    profile, size, snr_db, users, seed, second_pass, diagnose = cell
    rng = np.random.default_rng(seed)
    size_code = SIZE_CODES[size]
    allocation = channel.full_allocation(size_code)
    count = len(allocation)
    errors = {"coarse": [], "first": [], "second": [], "cfo_first": [], "cfo_second": [],
              "update_first": [], "update_second": [], "cfo_update_second": [],
              "exact_first": [], "exact_second": [], "exact_cfo_first": [], "exact_cfo_second": []}
    updates = {}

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
            first = entry["first"]
            second = entry["second"]
            if second_pass != "planned" or diagnose:
                samples, tones = model.user_samples(entry["bank"], entry["user"])
            if second_pass == "two-lag":
                second, update = second_pass_two_lag(samples, tones, first)
                updates[update] = updates.get(update, 0) + 1
            elif second_pass == "two-lag-once":
                # Apply the two-lag update to the coarse ramp, as a single pass would
                # Users that the update leaves alone keep the 13-tone update of pass 1.
                start = PassResult(**{name: getattr(first, name) for name in PassResult.__slots__})
                start.ramp = entry["coarse_ramp"]
                start.cfo = 0
                second, update = second_pass_two_lag(samples, tones, start)
                if update == "kept":
                    second = first
                updates[update] = updates.get(update, 0) + 1
            errors["coarse"].append(channel.estimate_errors(entry["coarse_ramp"], 0, user_channel)[0])
            timing, cfo = channel.estimate_errors(first.ramp, first.cfo, user_channel)
            errors["first"].append(timing)
            errors["cfo_first"].append(cfo)
            timing, cfo = channel.estimate_errors(second.ramp, second.cfo, user_channel)
            errors["second"].append(timing)
            errors["cfo_second"].append(cfo)
            if not diagnose:
                continue

            # Measure the updates of the bit-exact passes
            errors["update_first"].append(update_ns(first))
            errors["update_second"].append(update_ns(second))
            errors["cfo_update_second"].append(signed16(second.cfo - first.cfo) * 2 * math.pi / 65536.0)

            # Repeat both passes without rounding
            ramp, cfo = exact_pass(samples, tones, signed16(entry["coarse_ramp"]) * 2 * math.pi / 65536.0, 0.0)
            timing, cfo_error = exact_errors(ramp, cfo, user_channel)
            errors["exact_first"].append(timing)
            errors["exact_cfo_first"].append(cfo_error)
            ramp, cfo = exact_pass(samples, tones, ramp, cfo)
            timing, cfo_error = exact_errors(ramp, cfo, user_channel)
            errors["exact_second"].append(timing)
            errors["exact_cfo_second"].append(cfo_error)

    rms = {name: math.sqrt(float(np.mean(np.square(values)))) if values else 0.0
           for name, values in errors.items()}
    rms["updates"] = updates
    rms["timing_correlation"] = float(np.corrcoef(errors["first"], errors["second"])[0, 1])

    # Bound the CFO error for one flat channel
    # Each antenna and fitted tone gives one pair of symbols, and the phase between them has a
    # variance of at least 1/SNR.
    used = segment_count(size) * SEGMENT_TONES
    rms["cfo_bound"] = 1.0 / math.sqrt(2 * used * 10.0 ** (snr_db / 10.0))

    # Compare the passes user by user
    for name, first, second in (("timing", "first", "second"), ("cfo", "cfo_first", "cfo_second")):
        change = np.square(errors[second]) - np.square(errors[first])
        rms[name + "_change"] = float(np.mean(change))
        rms[name + "_change_error"] = float(np.std(change) / math.sqrt(len(change)))
    return profile, size, snr_db, responses * count, rms


def cells(users, seed, second_pass="planned", diagnose=False):
    result = []
    for profile in ("flat", "spread", "pair106"):
        sizes = (484,) if profile == "pair106" else (26, 52, 106, 242, 484)
        for size in sizes:
            for snr_db in (0, 10, 20):
                cell_seed = seed * 1000 + len(result)
                result.append((profile, size, snr_db, users, cell_seed, second_pass, diagnose))
    return result


def print_table(header, lines):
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


def main():
    parser = argparse.ArgumentParser(description="Estimator accuracy over test channels")
    parser.add_argument("--users", type=int, default=96, help="users per channel class, RU size and SNR")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--second-pass", choices=("planned", "two-lag", "two-lag-once"), default="planned",
                        help="pass 2 as in the RTL, the two-lag update that the RTL does not have, or that "
                             "update applied to the coarse ramp in place of both passes")
    parser.add_argument("--diagnose", action="store_true",
                        help="also print the pass updates, both passes without rounding and the CFO bound")
    arguments = parser.parse_args()

    command = "python3 model/channel_study.py " + " ".join(sys.argv[1:])
    print(f"channel_study: {command.strip()}", flush=True)
    work = cells(arguments.users, arguments.seed, arguments.second_pass, arguments.diagnose)
    print(f"channel_study: {len(work)} cells, at least {arguments.users} users each, "
          f"{arguments.jobs} processes, {arguments.second_pass} pass 2", flush=True)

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
    print_table(header, lines)

    # Print the diagnosis
    # Updates and errors are RMS values. The exact passes start from the same coarse ramp.
    if arguments.diagnose:
        header = ["Channel", "RU", "SNR (dB)", "Update 1 (ns)", "Update 2 (ns)", "Correlation",
                  "Exact 1 (ns)", "Exact 2 (ns)", "CFO update 2 (rad)", "Exact 1 (rad)", "Exact 2 (rad)",
                  "CFO bound (rad)"]
        lines = []
        for profile, size, snr_db, _, rms in rows:
            lines.append([names[profile], str(size), str(snr_db),
                          f"{rms['update_first']:.2f}", f"{rms['update_second']:.2f}",
                          f"{rms['timing_correlation']:.3f}",
                          f"{rms['exact_first']:.2f}", f"{rms['exact_second']:.2f}",
                          f"{rms['cfo_update_second']:.4f}",
                          f"{rms['exact_cfo_first']:.4f}", f"{rms['exact_cfo_second']:.4f}",
                          f"{rms['cfo_bound']:.4f}"])
        print_table(header, lines)

    # Count the two-lag updates
    if arguments.second_pass != "planned":
        totals = {}
        for _, _, _, _, rms in rows:
            for update, count in rms["updates"].items():
                totals[update] = totals.get(update, 0) + count
        print("channel_study: two-lag updates: " +
              ", ".join(f"{update} {count}" for update, count in sorted(totals.items())))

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
