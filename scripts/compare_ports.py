#!/usr/bin/env python3
# Port trace comparison

import sys
from itertools import zip_longest

# The data registers of the two output ports have no reset and hold don't-care data while valid is low, so their
# start values show there and differ between two builds. Compare these ports only where valid is 1 in either trace.
QUALIFIERS = {
    "m_axis_tdata": "m_axis_tvalid",
    "m_axis_tlast": "m_axis_tvalid",
    "m_axis_tdest": "m_axis_tvalid",
    "term_num": "term_valid",
    "term_last": "term_valid",
    "term_den": "term_valid",
}


def read_trace(path):
    """Return the port names and the lines of each clock, keyed by clock name."""
    ports = {}
    lines = {}
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                ports[fields[1]] = fields[2:]
                lines[fields[1]] = []
            else:
                lines[fields[0]].append(fields)
    return ports, lines


def first_difference(names, release, working):
    """Return (time, cycle, what differs) for the first line that differs, or None."""
    for old, new in zip_longest(release, working):
        if old == new:
            continue
        if old is None:
            return float(new[2]), new[1], "the release trace has ended, the working tree's goes on"
        if new is None:
            return float(old[2]), old[1], "the working tree's trace has ended, the release's goes on"
        old_values = dict(zip(names, old[1:]))
        new_values = dict(zip(names, new[1:]))
        for name in names:
            old_value, new_value = old_values[name], new_values[name]
            qualifier = QUALIFIERS.get(name)
            if qualifier and old_values[qualifier] == "0" and new_values[qualifier] == "0":
                continue
            if old_value != new_value:
                return float(old[2]), old[1], f"{name}: release {old_value}, working tree {new_value}"
    return None


def compare_run(run, release_dir, working_dir):
    """Compare one run and return the clk cycles it compared, or None on a difference."""
    try:
        names, release = read_trace(f"{release_dir}/{run}.trace")
        _, working = read_trace(f"{working_dir}/{run}.trace")
    except (OSError, KeyError) as error:
        print(f"compare-release: FAIL {run}: no usable trace ({error})")
        return None

    # Report the earliest difference of either clock
    found = []
    for clock in names:
        difference = first_difference(names[clock], release[clock], working.get(clock, []))
        if difference:
            found.append(difference + (clock,))
    if found:
        time, cycle, what, clock = min(found)
        label = "cycle" if clock == "clk" else f"{clock} cycle"
        print(f"compare-release: FAIL {run}: differs at {label} {cycle} ({time:.3f} ns), {what}")
        return None

    cycles = len(release["clk"])
    if cycles == 0:
        print(f"compare-release: FAIL {run}: the traces hold no clk cycle")
        return None
    print(f"compare-release: {run} PASS, {cycles} cycles and {len(release['pclk'])} pclk cycles equal")
    return cycles


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: compare_ports.py RELEASE_DIR WORKING_DIR RUN...")
    release_dir, working_dir, runs = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Compare run by run
    total = 0
    failed = []
    for run in runs:
        cycles = compare_run(run, release_dir, working_dir)
        if cycles is None:
            failed.append(run)
        else:
            total += cycles

    if failed:
        print(f"compare-release: FAIL ({len(failed)} of {len(runs)} runs differ: {' '.join(failed)})")
        sys.exit(1)
    print(f"compare-release: PASS ({len(runs)} runs, {total} cycles)")


if __name__ == "__main__":
    main()
