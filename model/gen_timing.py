#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_timing.py
# Writes each case's output time bounds (timing.mem)
# ------------------------------------------------------------------

import argparse
import os
import sys

from rx import Receiver, config_for, read_case
from schedule import Schedule

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# Port of each case phase: as written, and as the testbench rotates them
MAPPINGS = [{0: 0, 1: 1, 2: 2}, {0: 2, 1: 0, 2: 1}]
END_MARK = 0xFFFFFFFF


def expected_codewords(expect):
    counts = [0, 0, 0]
    for word in expect:
        if word == 0xFFFF:
            break
        if word & (1 << 12):
            counts[(word >> 8) & 3] += 1
    return counts


def write_timing(folder, acs_units):
    afe, params, expect = read_case(folder)
    receiver = Receiver(config_for(params)).run(afe)
    counts = [sum(1 for codeword in receiver.codewords if codeword.phase == phase) for phase in range(3)]
    if counts != expected_codewords(expect):
        raise SystemExit(f"{folder}: model codewords {counts}, expect.mem {expected_codewords(expect)}")

    lines = []
    summaries = []
    for section, ports in enumerate(MAPPINGS):
        schedule = Schedule(receiver.jobs, receiver.codewords, ports, acs_units).run()
        for time, text in schedule.ambiguities:
            summaries.append(f"  section {section} undecided at cycle {time}: {text}")
        for port, ordinal, earliest, latest, cone, loose in schedule.bounds():
            fields = (section, port, ordinal, earliest, latest, max(cone, 0), int(loose))
            lines.append(" ".join(f"{field:08x}" for field in fields))
            summaries.append(f"  section {section} port {port} codeword {ordinal}: {earliest} to {latest}"
                             f"{' (loose)' if loose else ''}, cone from {cone}")
    lines.append(f"{END_MARK:08x}")
    with open(os.path.join(folder, "timing.mem"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return summaries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--acs-units", type=int, default=8)
    arguments = parser.parse_args()
    names = arguments.names or sorted(name for name in os.listdir(CASES_DIR)
                                      if os.path.isfile(os.path.join(CASES_DIR, name, "params.mem")))
    for name in names:
        print(name)
        for line in write_timing(os.path.join(CASES_DIR, name), arguments.acs_units):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
