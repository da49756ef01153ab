#!/usr/bin/env python3
"""Table of the shared-pool hold trials"""

import os
import re
import sys

# The check of the slow-host phase, as the workload run states it
BOUND_LINE = re.compile(r"slow host: ([0-9.]+) grants .* allow ([0-9.]+)")


def trial_row(root, name):
    folder = os.path.join(root, name, "runs")
    with open(os.path.join(folder, "verdicts.txt")) as handle:
        verdicts = [line.split() for line in handle if line.strip()]
    if not verdicts:
        sys.exit(f"trial_table: no verdicts for {name}")
    failed = [fields[0] for fields in verdicts if fields[1] != "PASS"]
    with open(os.path.join(folder, "workload.log")) as handle:
        found = BOUND_LINE.search(handle.read())
    if not found:
        sys.exit(f"trial_table: {name} has no slow-host figure in its workload log")
    rate, bound = float(found.group(1)), float(found.group(2))
    return name, len(verdicts) - len(failed), len(verdicts), rate, 0.98 * bound, failed


def main():
    root = sys.argv[1]
    rows = [trial_row(root, name) for name in sys.argv[2:]]
    print(f"{'trial':<12} {'runs passed':<12} {'slow-host rate':<15} {'asked':<7} failing runs")
    for name, passed, total, rate, asked, failed in rows:
        print(f"{name:<12} {passed:>2} of {total:<6} {rate:<15.4f} {asked:<7.4f} {' '.join(failed) or '-'}")


if __name__ == "__main__":
    main()
