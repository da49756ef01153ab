#!/usr/bin/env python3
"""Table of the shared-pool hold trials"""

import os
import re
import sys

# The slowhost run's phase of 4 KB reads with the host at 24 cycles
RATE_LINE = re.compile(r"^FIGURE slowhost_4k_24_rate ([0-9.]+)$", re.M)
BOUND_LINE = re.compile(r"^FIGURE slowhost_4k_24_bound ([0-9.]+)$", re.M)


def trial_row(root, name):
    folder = os.path.join(root, name, "runs")
    with open(os.path.join(folder, "verdicts.txt")) as handle:
        verdicts = [line.split() for line in handle if line.strip()]
    if not verdicts:
        sys.exit(f"trial_table: no verdicts for {name}")
    failed = [fields[0] for fields in verdicts if fields[1] != "PASS"]
    with open(os.path.join(folder, "slowhost.log")) as handle:
        text = handle.read()
    rate_found = RATE_LINE.search(text)
    bound_found = BOUND_LINE.search(text)
    if not rate_found or not bound_found:
        sys.exit(f"trial_table: {name} has no 4k_24 figures in its slowhost log")
    rate, bound = float(rate_found.group(1)), float(bound_found.group(1))
    return name, len(verdicts) - len(failed), len(verdicts), rate, 0.98 * bound, failed


def main():
    root = sys.argv[1]
    rows = [trial_row(root, name) for name in sys.argv[2:]]
    print(f"{'trial':<12} {'runs passed':<12} {'slow-host rate':<15} {'asked':<7} failing runs")
    for name, passed, total, rate, asked, failed in rows:
        print(f"{name:<12} {passed:>2} of {total:<6} {rate:<15.4f} {asked:<7.4f} {' '.join(failed) or '-'}")


if __name__ == "__main__":
    main()
