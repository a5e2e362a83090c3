#!/usr/bin/env python3
# Port trace comparison

import argparse
from collections import Counter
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

# Register offsets, in words of apb_paddr[11:2]
ID_OFFSET = 0x000 >> 2
STATUS_OFFSET = 0x014 >> 2
SORT_CYCLES_OFFSET = 0x024 >> 2


class Allowance:
    """The read data differences that the working tree may show against the release."""

    def __init__(self, status_bit, id_values):
        self.status_bit = status_bit
        self.id_values = id_values
        self.kinds = []
        if status_bit is not None:
            self.kinds.append(f"STATUS bit {status_bit}")
        if id_values is not None:
            self.kinds.append("ID")

    def name(self, old, new):
        """Name the allowed difference between two samples of the APB outputs, or return None."""
        if old["apb_pready"] != "1" or old["apb_pwrite"] != "0" or old["apb_pslverr"] != "0":
            return None
        try:
            offset = int(old["apb_paddr"], 16) >> 2
            old_data = int(old["apb_prdata"], 16)
            new_data = int(new["apb_prdata"], 16)
        except ValueError:
            return None

        # Take a new status bit only as set in the working tree, since the release reads it as 0
        if offset == STATUS_OFFSET and self.status_bit is not None:
            mask = 1 << self.status_bit
            if old_data ^ new_data == mask and new_data & mask:
                return self.kinds[0]
        if offset == ID_OFFSET and self.id_values == (old_data, new_data):
            return "ID"
        return None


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


def describe_access(values):
    """Describe the APB transfer of a sample."""
    if values.get("apb_pready") != "1":
        return "no transfer ends"
    direction = "write" if values.get("apb_pwrite") == "1" else "read"
    return f"{direction} of {values.get('apb_paddr')}"


def first_difference(names, release, working, allowance, counts):
    """Return (time, cycle, what differs) for the first line that differs, or None, and count allowed reads."""
    for old, new in zip_longest(release, working):
        if old == new:
            continue
        if old is None:
            return float(new[2]), new[1], "the release trace has ended, the working tree's goes on"
        if new is None:
            return float(old[2]), old[1], "the working tree's trace has ended, the release's goes on"
        old_values = dict(zip(names, old[1:]))
        new_values = dict(zip(names, new[1:]))

        # Find the ports that differ
        differing = []
        for name in names:
            qualifier = QUALIFIERS.get(name)
            if qualifier and old_values[qualifier] == "0" and new_values[qualifier] == "0":
                continue
            if old_values[name] != new_values[name]:
                differing.append(name)

        # Judge read data last, since it is allowed to differ only where everything else is equal
        others = [name for name in differing if name != "apb_prdata"]
        if others:
            name = others[0]
            return float(old[2]), old[1], f"{name}: release {old_values[name]}, working tree {new_values[name]}"
        if differing:
            kind = allowance.name(old_values, new_values)
            if kind is None:
                return (float(old[2]), old[1], f"apb_prdata: release {old_values['apb_prdata']}, "
                        f"working tree {new_values['apb_prdata']} ({describe_access(old_values)})")
            counts[kind] += 1
    return None


def count_reads(names, lines):
    """Count the reads that end in a trace of the APB clock."""
    pready = names.index("apb_pready") + 1
    pwrite = names.index("apb_pwrite") + 1
    return sum(1 for fields in lines if fields[pready] == "1" and fields[pwrite] == "0")


def compare_run(run, release_dir, working_dir, allowance):
    """Compare one run and return (clk cycles, reads that differ by kind), or None on a difference."""
    try:
        names, release = read_trace(f"{release_dir}/{run}.trace")
        _, working = read_trace(f"{working_dir}/{run}.trace")
        reads = count_reads(names["pclk"], release["pclk"])
    except (OSError, KeyError, ValueError) as error:
        print(f"compare-release: FAIL {run}: no usable trace ({error})")
        return None

    # Report the earliest difference of either clock
    found = []
    counts = {}
    for clock in names:
        counts[clock] = Counter()
        difference = first_difference(names[clock], release[clock], working.get(clock, []), allowance, counts[clock])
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

    # Count each read once, in the APB clock's trace, where it takes exactly one line
    reads_differ = counts["pclk"]
    kinds = ", ".join(f"{kind}: {reads_differ[kind]}" for kind in allowance.kinds)
    print(f"compare-release: {run} PASS, {cycles} cycles and {len(release['pclk'])} pclk cycles compared, "
          f"{sum(reads_differ.values())} of {reads} reads differ" + (f", {kinds}" if kinds else ""))
    return cycles, reads_differ


def field_index(names, name):
    """Return the column of a port in a trace line, which starts with the clock name."""
    return names.index(name) + 1


def stream_contents(names, lines, allowance):
    """Return what a run carries regardless of timing: beats, terms, grants and APB transfers, in order."""
    clk_names = names["clk"]
    valid = field_index(clk_names, "m_axis_tvalid")
    ready = field_index(clk_names, "m_axis_tready")
    dest = field_index(clk_names, "m_axis_tdest")
    last = field_index(clk_names, "m_axis_tlast")
    data = field_index(clk_names, "m_axis_tdata")
    term_valid = field_index(clk_names, "term_valid")
    term_ready = field_index(clk_names, "term_ready")
    term_fields = [field_index(clk_names, name) for name in ("term_num", "term_den", "term_last")]
    fetch = field_index(clk_names, "s_axis_fetch")

    # Take each tag's beats and the terms where a transfer ends
    beats = {}
    terms = []
    grants = Counter()
    for fields in lines["clk"]:
        if fields[valid] == "1" and fields[ready] == "1":
            beats.setdefault(fields[dest], []).append((fields[last], fields[data]))
        if fields[term_valid] == "1" and fields[term_ready] == "1":
            terms.append(tuple(fields[index] for index in term_fields))
        grant_bits = int(fields[fetch], 16)
        grants["0"] += grant_bits & 1
        grants["1"] += grant_bits >> 1 & 1

    # Take the APB transfers, one entry for each run of equal transfers, since a wait polls STATUS as often as it lasts.
    # SORT_CYCLES counts cycles, so its read data is timing and is left out.
    apb_names = names["pclk"]
    transfers = []
    for fields in lines["pclk"]:
        values = dict(zip(apb_names, fields[1:]))
        if values["apb_pready"] != "1":
            continue
        read_data = values["apb_prdata"]
        offset = int(values["apb_paddr"], 16) >> 2
        if values["apb_pwrite"] == "0" and offset == SORT_CYCLES_OFFSET:
            read_data = "cycles"
        if allowance.id_values is not None and values["apb_pwrite"] == "0" and offset == ID_OFFSET:
            if int(read_data, 16) == allowance.id_values[1]:
                read_data = f"{allowance.id_values[0]:08x}"
        transfer = (values["apb_pwrite"], values["apb_paddr"], read_data, values["apb_pslverr"])
        if not transfers or transfers[-1] != transfer:
            transfers.append(transfer)
    return beats, terms, grants, transfers


def compare_streams(run, release_dir, working_dir, allowance):
    """Compare one run's contents in order, with timing free, and return its clk cycles, or None on a difference."""
    try:
        names, release = read_trace(f"{release_dir}/{run}.trace")
        working_names, working = read_trace(f"{working_dir}/{run}.trace")
        old = stream_contents(names, release, allowance)
        new = stream_contents(working_names, working, allowance)
    except (OSError, KeyError, ValueError) as error:
        print(f"compare-release: FAIL {run}: no usable trace ({error})")
        return None

    old_beats, old_terms, old_grants, old_transfers = old
    new_beats, new_terms, new_grants, new_transfers = new
    for tag in sorted(set(old_beats) | set(new_beats)):
        for index, (old_beat, new_beat) in enumerate(zip_longest(old_beats.get(tag, []), new_beats.get(tag, []))):
            if old_beat != new_beat:
                print(f"compare-release: FAIL {run}: beat {index} of output tag {tag} differs "
                      f"(release {old_beat and old_beat[1][:16]}, working tree {new_beat and new_beat[1][:16]})")
                return None
    for index, (old_term, new_term) in enumerate(zip_longest(old_terms, new_terms)):
        if old_term != new_term:
            print(f"compare-release: FAIL {run}: term {index} differs (release {old_term}, working tree {new_term})")
            return None
    if old_grants != new_grants:
        print(f"compare-release: FAIL {run}: grants differ (release {dict(old_grants)}, working tree {dict(new_grants)})")
        return None
    for index, (old_transfer, new_transfer) in enumerate(zip_longest(old_transfers, new_transfers)):
        if old_transfer != new_transfer:
            print(f"compare-release: FAIL {run}: APB transfer {index} differs "
                  f"(release {old_transfer}, working tree {new_transfer})")
            return None

    beat_counts = ", ".join(f"tag {tag} {len(old_beats[tag])}" for tag in sorted(old_beats))
    old_cycles = len(release["clk"])
    new_cycles = len(working["clk"])
    if old_cycles == 0:
        print(f"compare-release: FAIL {run}: the traces hold no clk cycle")
        return None
    print(f"compare-release: {run} PASS in order with timing free: beats {beat_counts or 'none'}, {len(old_terms)} terms, "
          f"{sum(old_grants.values())} grants, {len(old_transfers)} APB transfers equal; clk cycles release {old_cycles}, "
          f"working tree {new_cycles}")
    return old_cycles, Counter()


def id_pair(text):
    old, new = text.split(":")
    return int(old, 16), int(new, 16)


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of the release and the working tree.")
    parser.add_argument("--status-bit", type=int, help="STATUS bit that reads 0 in the release and may read 1")
    parser.add_argument("--id", type=id_pair, metavar="RELEASE:WORKING", help="ID values, in hex, of both sides")
    parser.add_argument("--timing-free", action="append", default=[], metavar="RUN",
                        help="a run whose timing may differ, compared in order of beats, terms, grants and transfers, "
                        "SORT_CYCLES' read data left out")
    parser.add_argument("release_dir")
    parser.add_argument("working_dir")
    parser.add_argument("runs", nargs="+", metavar="run")
    arguments = parser.parse_args()
    allowance = Allowance(arguments.status_bit, arguments.id)

    # Compare run by run
    total = 0
    reads_differ = Counter()
    failed = []
    for run in arguments.runs:
        if run in arguments.timing_free:
            result = compare_streams(run, arguments.release_dir, arguments.working_dir, allowance)
        else:
            result = compare_run(run, arguments.release_dir, arguments.working_dir, allowance)
        if result is None:
            failed.append(run)
        else:
            total += result[0]
            reads_differ += result[1]

    runs = len(arguments.runs)
    if failed:
        print(f"compare-release: FAIL ({len(failed)} of {runs} runs differ: {' '.join(failed)})")
        raise SystemExit(1)
    kinds = ", ".join(f"{kind}: {reads_differ[kind]}" for kind in allowance.kinds)
    print(f"compare-release: PASS ({runs} runs, {total} cycles, {sum(reads_differ.values())} reads differ"
          + (f", {kinds})" if kinds else ")"))


if __name__ == "__main__":
    main()
