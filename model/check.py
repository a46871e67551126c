#!/usr/bin/env python3
# ------------------------------------------------------------------
# check.py
# Runs the receiver model on every test case
# ------------------------------------------------------------------

import argparse
import os
import sys
import time

from rx import Receiver, config_for, read_case

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES_DIR = os.path.join(ROOT, "tests", "cases")


def compare(expected, produced):
    """Return a list of mismatch descriptions, per phase in order."""
    faults = []
    for phase in range(3):
        want = [word for word in expected if (word >> 8) & 3 == phase]
        got = [word for word in produced if (word >> 8) & 3 == phase]
        if len(want) != len(got):
            faults.append(f"phase {phase}: {len(got)} bytes, expected {len(want)}")
        for index, (a, b) in enumerate(zip(want, got)):
            if a != b:
                faults.append(f"phase {phase} byte {index}: {b:04x}, expected {a:04x}")
                break
    return faults


def check_case(folder, show_log=False, clip_only=False, late_pulse="kept"):
    afe, params, expect = read_case(folder)
    if not expect or expect[-1] != 0xFFFF:
        return ["expect.mem has no end mark"]
    if any(len(samples) != params[0] for samples, _ in afe):
        return ["sample count differs from params.mem"]
    config = config_for(params)
    config.clip_only = clip_only
    config.late_pulse = late_pulse
    receiver = Receiver(config).run(afe)
    if show_log:
        for phase, sample, event in receiver.log:
            print(f"     phase {phase} sample {sample:6d}  {event}")
    faults = compare(expect[:-1], receiver.output_words())
    counters = [("frames phase 0", params[3], receiver.frames[0]),
                ("frames phase 1", params[4], receiver.frames[1]),
                ("frames phase 2", params[5], receiver.frames[2]),
                ("header errors", params[6], sum(receiver.header_errors)),
                ("uncorrectable", params[7], sum(receiver.uncorrectable)),
                ("overruns", params[15], sum(receiver.overruns))]
    for label, want, got in counters:
        if want != got:
            faults.append(f"{label}: {got}, expected {want}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--cases", default=CASES_DIR)
    parser.add_argument("--log", action="store_true", help="print the receiver's frame events")
    parser.add_argument("--clip-only", action="store_true", help="hold the impulse profile at CLIP_LEVEL, so nothing is blanked")
    parser.add_argument("--late-pulse", choices=("kept", "ignored", "ends_slot"), default="kept",
                        help="handling of a late pulse after a flywheel restart, other than kept as a reference fault")
    arguments = parser.parse_args()
    cases_dir = arguments.cases
    names = arguments.names or sorted(entry for entry in os.listdir(cases_dir)
                                      if os.path.isdir(os.path.join(cases_dir, entry)))
    passed = failed = 0
    for name in names:
        start = time.time()
        try:
            faults = check_case(os.path.join(cases_dir, name), arguments.log, arguments.clip_only,
                                arguments.late_pulse)
        except (OSError, ValueError, IndexError, AssertionError) as error:
            faults = [f"cannot run: {error}"]
        elapsed = time.time() - start
        if faults:
            failed += 1
            print(f"FAIL {name} ({elapsed:.1f} s)")
            for fault in faults:
                print(f"     {fault}")
        else:
            passed += 1
            print(f"PASS {name} ({elapsed:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not names else 0


if __name__ == "__main__":
    sys.exit(main())
