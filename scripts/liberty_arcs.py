#!/usr/bin/env python3
# Timing view arc check

import argparse
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def read_arcs(path):
    """Read the library name and every timing arc with its table values."""
    library = None
    arcs = []
    stack = []
    arc = None
    pin = None
    table = None
    values = ""
    with open(path) as liberty:
        for line in liberty:
            if table is not None:
                values += line
                if ");" in line:
                    numbers = NUMBER.findall(values.split("values", 1)[1])
                    arc.setdefault(table, []).extend(float(number) for number in numbers)
                    table = None
                continue
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "library":
                    library = name
                elif kind == "pin":
                    pin = name
                elif kind == "timing":
                    arc = {"pin": pin, "type": "combinational", "related": "", "early": False}
                elif kind in TABLES and arc is not None:
                    table = kind
                    values = ""
                continue
            if arc is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "timing_type":
                    arc["type"] = attribute.group(2)
                elif attribute and attribute.group(1) == "related_pin":
                    arc["related"] = attribute.group(2)
                elif attribute and attribute.group(1) == "sdf_cond":
                    arc["early"] = True
            for _ in range(line.count("}")):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "timing":
                    arcs.append(arc)
                    arc = None
    if library is None:
        raise SystemExit(f"liberty-arcs: FAIL {path} holds no library group")
    return library, arcs


def clock_to_output(arcs):
    """Give each output's lightest-load clock-to-output delay, late arcs only."""
    delays = {}
    for arc in arcs:
        if arc["type"] in ("rising_edge", "falling_edge") and not arc["early"]:
            tables = [arc[name] for name in ("cell_rise", "cell_fall") if name in arc]
            if tables:
                key = (arc["pin"], arc["related"])
                delays[key] = max(delays.get(key, 0.0), max(min(table) for table in tables))
    return delays


def checks_of(arcs, kind):
    """Give each input's worst constraint of one kind."""
    found = {}
    for arc in arcs:
        if arc["type"] == kind:
            tables = [arc[name] for name in ("rise_constraint", "fall_constraint") if name in arc]
            if tables:
                key = (arc["pin"], arc["related"])
                found[key] = max(found.get(key, float("-inf")), max(max(table) for table in tables))
    return found


def summary(path, expected):
    """Print a library's arcs and check its name."""
    library, arcs = read_arcs(path)
    failures = []
    if library != expected:
        failures.append(f"{path} names its library {library}, not {expected}")
    counts = {}
    for arc in arcs:
        counts[arc["type"]] = counts.get(arc["type"], 0) + 1
    delays = clock_to_output(arcs)
    setup = checks_of(arcs, "setup_rising")
    hold = checks_of(arcs, "hold_rising")
    print(f"liberty-arcs: {library}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    if delays:
        print(f"liberty-arcs: {library}: clock to output {min(delays.values()):.1f} to {max(delays.values()):.1f} ps "
              f"on {len(delays)} outputs")
    for name, found in (("setup", setup), ("hold", hold)):
        if found:
            print(f"liberty-arcs: {library}: {name} {min(found.values()):.1f} to {max(found.values()):.1f} ps "
                  f"on {len(found)} inputs")
    if not delays or not setup or not hold:
        failures.append(f"{library} lacks clock-to-output, setup or hold arcs")
    return delays, setup, hold, failures


def main():
    parser = argparse.ArgumentParser(description="Compare the slow and fast timing views of one mode")
    parser.add_argument("slow")
    parser.add_argument("fast")
    arguments = parser.parse_args()
    failures = []
    views = {}
    for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
        expected = re.sub(r"\.lib$", "", path.rsplit("/", 1)[-1])
        delays, setup, hold, found = summary(path, expected)
        views[corner] = (delays, setup, hold)
        failures += found
    slow_delays, slow_setup, slow_hold = views["slow"]
    fast_delays, fast_setup, fast_hold = views["fast"]

    # Compare the corners arc by arc
    if set(slow_delays) != set(fast_delays):
        failures.append(f"clock-to-output arcs differ: {len(slow_delays)} slow, {len(fast_delays)} fast")
    if set(slow_setup) != set(fast_setup) or set(slow_hold) != set(fast_hold):
        failures.append("setup or hold arcs differ between the corners")
    slower = [key for key in slow_delays.keys() & fast_delays.keys() if fast_delays[key] >= slow_delays[key]]
    if slower:
        pin, clock = sorted(slower)[0]
        failures.append(f"{len(slower)} outputs are no faster at the fast corner, first {pin} from {clock}")
    common = slow_delays.keys() & fast_delays.keys()
    if common:
        ratio = sum(fast_delays[key] / slow_delays[key] for key in common) / len(common)
        print(f"liberty-arcs: fast clock to output is {ratio:.2f} of slow on average over {len(common)} outputs")
    for failure in failures:
        print(f"liberty-arcs: FAIL {failure}")
    if failures:
        return 1
    print("liberty-arcs: ok, both corners have the same arcs and every output is faster at the fast one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
