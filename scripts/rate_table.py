#!/usr/bin/env python3
# ============================================================================
# rate_table.py : workload rate by write response latency
# ============================================================================

import re
import statistics
import sys
from pathlib import Path

SEED_LINE = re.compile(r"^workload: seed (\d+), write responses in (\d+) cycles, ([0-9.]+) cycles a line$")


def fail(message):
    print(f"rate: {message}")
    sys.exit(1)


def read_log(path, seeds):
    lines = path.read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"{path} has no BENCH PASS")
    rates = {}
    latency = None
    for line in lines:
        match = SEED_LINE.match(line)
        if match:
            latency = int(match.group(2))
            rates[int(match.group(1))] = float(match.group(3))
    if len(rates) != seeds:
        fail(f"{path} gives {len(rates)} seeds, expected {seeds}")
    return latency, rates


def main():
    if len(sys.argv) != 3:
        fail("usage: rate_table.py LOG_FOLDER SEEDS")
    folder = Path(sys.argv[1])
    seeds = int(sys.argv[2])
    logs = sorted(folder.glob("rate_*.log"))
    if not logs:
        fail(f"no rate_*.log in {folder}")

    rows = sorted(read_log(path, seeds) for path in logs)
    print(f"{'write cycles':>12}  {'lowest':>6}  {'mean':>6}  {'highest':>7}  seeds at 2.000")
    for latency, rates in rows:
        values = list(rates.values())
        full = sum(1 for value in values if value <= 2.0)
        print(f"{latency:>12}  {min(values):6.3f}  {statistics.mean(values):6.3f}  {max(values):7.3f}  "
              f"{full} of {len(values)}")


if __name__ == "__main__":
    main()
