#!/usr/bin/env python3
# Clock gates by unit
"""Sums the layout's clock gate report and the workload's gate duty by unit.

Usage: gate_table.py CLOCK_GATES_RPT GATE_DUTY_TXT

CLOCK_GATES_RPT is a stage's table from report_clock_gates (build/doha_lkp/reports/final_clock_gates.rpt),
GATE_DUTY_TXT the output of make gate-duty. Each gate must be in both; the clocked share of a unit is the
mean of its gates' enabled shares, weighted by their flip-flops.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)

    # Read the flip-flops behind each gate
    flops = {}
    with open(sys.argv[1]) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split()[:2] != ["gate", "flops"]:
        sys.exit(f"gate-table: {sys.argv[1]}: not a clock gate report")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[1].isdigit():
            sys.exit(f"gate-table: {sys.argv[1]}: line '{line}' does not parse")
        flops[fields[0].replace("\\", "").removesuffix(".u_icg")] = int(fields[1])

    # Read each gate's enabled share
    shares = {}
    with open(sys.argv[2]) as duty:
        for line in duty:
            match = re.fullmatch(r"GATE \S+?\.dut\.(\S+) enabled (\d+) of (\d+) edges \(\S+%\)\n?", line)
            if not match or int(match.group(3)) == 0:
                sys.exit(f"gate-table: {sys.argv[2]}: line '{line.strip()}' does not parse")
            shares[match.group(1)] = int(match.group(2)) / int(match.group(3))
    if set(flops) != set(shares):
        sys.exit(f"gate-table: gates in one file only: {sorted(set(flops) ^ set(shares))[:10]}")

    # Sum by unit
    units = collections.defaultdict(lambda: [0, 0, 0.0])
    for gate, count in flops.items():
        unit = units[gate.split(".")[0]]
        unit[0] += 1
        unit[1] += count
        unit[2] += count * shares[gate]
    print(f"{'unit':14s} {'gates':>6s} {'flops':>7s} {'clocked':>8s}")
    for name, (gates, count, clocked) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{name:14s} {gates:6d} {count:7d} {100.0 * clocked / count:7.1f}%")
    gates = sum(unit[0] for unit in units.values())
    count = sum(unit[1] for unit in units.values())
    clocked = sum(unit[2] for unit in units.values())
    print(f"{'all':14s} {gates:6d} {count:7d} {100.0 * clocked / count:7.1f}%")


if __name__ == "__main__":
    main()
