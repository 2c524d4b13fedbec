#!/usr/bin/env python3
"""Test case generator for tests/cases"""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import pathlib
import sys

import numpy as np

import channel
from ulsync_model import (MAX_USERS, RU_TONES, SAMPLE_MAX, SAMPLE_MIN, decode_alloc, encode_alloc, grid_index,
                          pack_tag, pack_tone_data, run_case, unpack_result, unpack_tag)

ROOT = pathlib.Path(__file__).resolve().parent.parent
EMPTY_CODE = 5

# Each case states how the testbench paces it, which fixes the bank, the
# response number and the drop pattern in expect.hex:
#   sequential  every response starts after the previous one's DONE
#   alternate   every response starts while the previous one is still being
#               fitted, after the one before it is done (banks 0, 1, 0, 1)
#   hold        res_ready is held low until every tone has been sent, so both
#               banks stay busy and the third response is dropped
CASES = {
    "workload": {"seed": 101, "schedule": "alternate", "resets": (),
                 "note": "4 responses of 18 x 26-tone users, banks 0, 1, 0, 1, none dropped"},
    "single484": {"seed": 102, "schedule": "sequential", "resets": (),
                  "note": "one 484-tone user in bank 0"},
    "mixed": {"seed": 103, "schedule": "sequential", "resets": (),
              "note": "three responses of mixed RU sizes with empty RUs, null tones and full-scale tones, "
                      "all in bank 0"},
    "empty": {"seed": 104, "schedule": "sequential", "resets": (),
              "note": "a response with NUM_USERS = 0 (no beats, DONE), then 6 users, both in bank 0"},
    "overrun": {"seed": 105, "schedule": "hold", "resets": (),
                "note": "3 responses of 18 x 26-tone users, banks 0 and 1, the third dropped (OVERRUN)"},
    "disorder": {"seed": 106, "schedule": "sequential", "resets": (),
                 "note": "6 users of 26 tones and one of 106 tones, swapped, duplicated and out-of-range tones"},
    "stream": {"seed": 108, "schedule": "sequential", "resets": (),
               "note": "2 responses of 8 x 26-tone users in RUs 0 to 7, both in bank 0, for STREAM_EN changes "
                       "while the FIFO is full"},
    "resets": {"seed": 107, "schedule": "sequential", "resets": (2,),
               "note": "3 responses of 8 x 52-tone users; fabric reset during response 0 (no effect), "
                       "core reset during response 1 (its beats are a prefix of those listed), "
                       "response 2 after the core reset, numbered 0 in bank 0"},
}


def random_channels(rng, count, snr_range=(10.0, 25.0), profiles=("flat", "spread")):
    return [channel.random_user_channel(rng, profiles[int(rng.integers(len(profiles)))],
                                        float(rng.uniform(*snr_range)))
            for _ in range(count)]


def random_pcodes(rng, count):
    """Mostly the single-stream row [1, -1], some other codes"""
    return [int(rng.choice([2, 2, 2, 0, 1, 3])) for _ in range(count)]


def allocation_block(users, words):
    """ALLOC_CTRL value and the 18 NEXT_ALLOC values"""
    return 1 | (users << 8), list(words) + [0] * (MAX_USERS - len(words))


def uniform_allocation(rng, size_code, count):
    pcodes = random_pcodes(rng, count)
    words = RU_TONES[size_code] // 2
    return [encode_alloc(size_code, index, pcodes[index], index * words) for index in range(count)]


# Full-scale tones
# A cleaned sample of (2047, 2047) lies at 45 degrees. The calibration phases 112, 48, 16 and 80
# turn it to 0, 180, 90 and 270 degrees, beyond 2047 on one axis, so each run of four such tones
# drives both antennas into both clamps of I and of Q.
CLAMP_PHASES = ((112, 48), (48, 112), (16, 80), (80, 16))


def set_clamp_phases(calibration, first_tones):
    for first in first_tones:
        for step, phases in enumerate(CLAMP_PHASES):
            grid = grid_index(first + step)
            calibration[0][grid], calibration[1][grid] = phases


def drive_full_scale(tones, allocation, signs, first_tones):
    """Send runs of tones at full scale, each cleaned to (2047, 2047)

    A tone that the ingress negates carries -2048 on I and Q, which only the
    saturating negation turns into 2047.
    """
    owners = channel.tone_owners(allocation)
    negated = 0
    for position, (tag, _) in enumerate(tones):
        index, symbol, _ = unpack_tag(tag)
        if not any(first <= index < first + len(CLAMP_PHASES) for first in first_tones):
            continue
        pcode = decode_alloc(allocation[owners[index]])["pcode"]
        negate = int(signs[grid_index(index)]) ^ ((pcode >> symbol) & 1)
        value = SAMPLE_MIN if negate else SAMPLE_MAX
        tones[position] = (tag, pack_tone_data((value, value), (value, value)))
        negated += negate
    if negated == 0:
        raise RuntimeError("no full-scale tone is negated")


def build_response(rng, allocation, calibration, signs, users=None):
    users = len(allocation) if users is None else users
    return channel.response_stream(random_channels(rng, users), allocation[:users], calibration, rng, signs)


# Cases

def case_workload(rng, calibration, signs):
    allocations, tones = [], []
    for _ in range(4):
        allocation = uniform_allocation(rng, 0, 18)
        allocations.append(allocation_block(18, allocation))
        tones += build_response(rng, allocation, calibration, signs)
    return allocations, tones, None


def case_single484(rng, calibration, signs):
    allocation = [encode_alloc(4, 0, 2, 10)]
    user_channel = channel.random_user_channel(rng, "pair106", 20.0)
    tones = channel.response_stream([user_channel], allocation, calibration, rng, signs)
    return [allocation_block(1, allocation)], tones, None


def case_mixed(rng, calibration, signs):
    # 242 + empty + 106 + 52 + 26 + 26
    first = [encode_alloc(3, 0, 2, 0),
             encode_alloc(EMPTY_CODE, 0, 2, 121),
             encode_alloc(2, 2, 1, 121),
             encode_alloc(1, 6, 2, 174),
             encode_alloc(0, 16, 3, 200),
             encode_alloc(0, 17, 0, 213)]

    # 106 + 106 + 52 + 52 + 26 x 5 in shuffled order, an RU index beyond the
    # size's count, and two entries beyond NUM_USERS that would overlap
    second = [encode_alloc(0, 15, 2, 184),
              encode_alloc(2, 1, 2, 53),
              encode_alloc(1, 4, 3, 106),
              encode_alloc(0, 13, 2, 158),
              encode_alloc(2, 7, 2, 236),
              encode_alloc(2, 0, 0, 0),
              encode_alloc(0, 17, 2, 223),
              encode_alloc(1, 5, 2, 132),
              encode_alloc(0, 14, 1, 171),
              encode_alloc(0, 16, 2, 197),
              encode_alloc(4, 0, 2, 0),
              encode_alloc(3, 1, 2, 0)]

    # 106 + upper 242 + 106 + 26, the 242-tone words wrapping past word 255
    third = [encode_alloc(2, 0, 1, 194),
             encode_alloc(3, 1, 2, 247),
             encode_alloc(2, 1, 3, 112),
             encode_alloc(0, 4, 2, 165)]

    # Put full-scale runs in the first response's 242, 106 and 26-tone RUs
    full_scale = (-150, 40, 200)
    set_clamp_phases(calibration, full_scale)

    tones = []
    for allocation, users in ((first, 6), (second, 10), (third, 4)):
        response = build_response(rng, allocation, calibration, signs, users)
        if allocation is first:
            drive_full_scale(response, allocation[:users], signs, full_scale)
        tones += response
    return [allocation_block(6, first), allocation_block(10, second), allocation_block(4, third)], tones, "nulls"


def case_empty(rng, calibration, signs):
    allocation = [encode_alloc(0, index, 2, 13 * index) for index in range(3)]
    allocation += [encode_alloc(1, 4 + index, 2, 39 + 26 * index) for index in range(3)]
    tones = build_response(rng, allocation, calibration, signs)
    tones += build_response(rng, allocation, calibration, signs)
    return [allocation_block(0, allocation), allocation_block(6, allocation)], tones, None


def case_overrun(rng, calibration, signs):
    allocations, tones = [], []
    for _ in range(3):
        allocation = uniform_allocation(rng, 0, 18)
        allocations.append(allocation_block(18, allocation))
        tones += build_response(rng, allocation, calibration, signs)
    return allocations, tones, None


def find_tone(tones, index, symbol):
    for position, (tag, _) in enumerate(tones):
        if unpack_tag(tag)[:2] == (index, symbol):
            return position
    raise ValueError(f"tone {index} of symbol {symbol} not found")


def case_disorder(rng, calibration, signs):
    allocation = uniform_allocation(rng, 0, 6) + [encode_alloc(2, 3, 2, 78)]
    tones = build_response(rng, allocation, calibration, signs)

    # Swap an even-offset tone with the odd one after it (user 0, offsets 2 and 3)
    position = find_tone(tones, -241, 0)
    tones[position], tones[position + 1] = tones[position + 1], tones[position]

    # Repeat an even-offset tone before the next odd one (user 3, offset 2 before offset 5)
    position = find_tone(tones, -158, 1)
    tones.insert(position, tones[find_tone(tones, -161, 1)])

    # Insert out-of-range tones, two of them inside an RU's run
    noise = [int(v) & 0xFFFFFFFFFFFF for v in rng.integers(0, 1 << 48, size=4)]
    tones.insert(find_tone(tones, -199, 0), (pack_tag(300, 0, 0), noise[0]))
    tones.insert(find_tone(tones, 101, 0), (pack_tag(-512, 0, 0), noise[1]))
    tones.insert(find_tone(tones, -129, 1), (pack_tag(-300, 1, 0), noise[2]))
    tones.insert(find_tone(tones, 1, 1), (pack_tag(511, 1, 0), noise[3]))
    return [allocation_block(len(allocation), allocation)], tones, None


def case_resets(rng, calibration, signs):
    allocations, tones = [], []
    for _ in range(3):
        allocation = uniform_allocation(rng, 1, 8)
        allocations.append(allocation_block(8, allocation))
        tones += build_response(rng, allocation, calibration, signs)
    return allocations, tones, None


def case_stream(rng, calibration, signs):
    allocation = [encode_alloc(0, index, 2, 13 * index) for index in range(8)]
    tones = build_response(rng, allocation, calibration, signs)
    tones += build_response(rng, allocation, calibration, signs)
    return [allocation_block(8, allocation), allocation_block(8, allocation)], tones, None


BUILDERS = {
    "workload": case_workload,
    "single484": case_single484,
    "mixed": case_mixed,
    "empty": case_empty,
    "overrun": case_overrun,
    "disorder": case_disorder,
    "resets": case_resets,
    "stream": case_stream,
}


# Files

def render_case(allocations, reference, tones, records):
    alloc_lines = [f"{len(allocations):08x}"]
    for ctrl_value, words in allocations:
        alloc_lines.append(f"{ctrl_value:08x}")
        alloc_lines += [f"{word:08x}" for word in words]
    ref_lines = [f"{word:08x}" for word in reference]
    tone_lines = [f"{len(tones):08x}"] + [f"{(tag << 48) | data:015x}" for tag, data in tones]
    expect_lines = [f"{len(records):08x}"]
    for record in records:
        expect_lines.append(f"{len(record['beats']):08x}")
        expect_lines += [f"{beat:016x}" for beat in record["beats"]]
    return {name: "\n".join(lines) + "\n" for name, lines in
            (("alloc.hex", alloc_lines), ("ref.hex", ref_lines),
             ("tones.hex", tone_lines), ("expect.hex", expect_lines))}


def generate(name):
    settings = CASES[name]
    rng = np.random.default_rng(settings["seed"])
    signs = channel.ltf_signs()
    calibration = channel.random_calibration(rng)
    allocations, tones, extra = BUILDERS[name](rng, calibration, signs)

    # Null a few grid tones inside allocated RUs
    nulls = None
    if extra == "nulls":
        nulls = np.zeros(channel.GRID_TONES, dtype=int)
        for tone in (-200, -199, -57, 60, 61, 140, 215, 230):
            nulls[grid_index(tone)] = 1
    reference = channel.reference_words(signs, calibration, nulls)

    # Run the model with both lane counts
    results = {}
    for lanes in (2, 3):
        records, _ = run_case(allocations, reference, tones, settings["schedule"],
                              set(settings["resets"]), lanes, strict=True)
        results[lanes] = [record["beats"] for record in records]
    if results[2] != results[3]:
        raise RuntimeError(f"{name}: LANES=2 and LANES=3 differ")
    if len(records) != len(allocations):
        raise RuntimeError(f"{name}: {len(records)} responses framed, {len(allocations)} allocations")
    return render_case(allocations, reference, tones, records), records, len(tones)


def describe(records):
    parts = []
    for record in records:
        if record["event"] != "bound":
            parts.append(record["event"])
            continue
        banks = {unpack_result(beat)["bank"] for beat in record["beats"]}
        bank = banks.pop() if banks else record["bank"]
        parts.append(f"{len(record['beats'])} beats bank {bank} number {record['number']}")
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Test case generator for tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("--output", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    output = pathlib.Path(arguments.output)
    differences = 0
    for name in arguments.cases:
        settings = CASES[name]
        print(f"gen_cases: {name}: {settings['note']}", flush=True)
        files, records, tone_count = generate(name)
        print(f"gen_cases: {name}: {tone_count} tones, {describe(records)}", flush=True)
        reset_options = "".join(f" --core-reset-before {i}" for i in settings["resets"])
        print(f"gen_cases: {name}: replay with python3 model/ulsync_model.py --case tests/cases/{name} "
              f"--schedule {settings['schedule']}{reset_options}", flush=True)

        directory = output / name
        if arguments.check:
            for file_name, text in files.items():
                path = directory / file_name
                same = path.exists() and path.read_text() == text
                differences += not same
                if not same:
                    print(f"gen_cases: {name}: {file_name} DIFFERS", flush=True)
            continue
        directory.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (directory / file_name).write_text(text)
        print(f"gen_cases: {name}: written to {directory}", flush=True)

    if arguments.check:
        print(f"gen_cases: {len(arguments.cases)} cases checked, {differences} files differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
