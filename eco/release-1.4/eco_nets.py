#!/usr/bin/env python3
# Nets changed by an ECO

import argparse
import collections
import csv
import hashlib
import os
import re
import sys
import time

ESCAPE = re.compile(r"\\(.)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATES = {"new": "new", "connections": "connections changed", "rerouted": "rerouted only", "removed": "removed"}


def plain(name):
    """Drop DEF escapes, so that u_a.q\\[0\\] and u_a.q[0] name the same object in both files."""
    return ESCAPE.sub(r"\1", name)


def read_lef_vias(path):
    """Return the cut layers and {via: layers} of a technology LEF."""
    cuts = set()
    vias = {}
    layer = None
    via = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and via is None and len(fields) == 2:
                layer = fields[1]
            elif fields[:2] == ["TYPE", "CUT"] and layer:
                cuts.add(layer)
            elif fields[0] == "VIA" and len(fields) >= 2:
                via = fields[1]
                vias[via] = []
            elif fields[0] == "LAYER" and via is not None:
                vias[via].append(fields[1])
            elif fields[0] == "END" and len(fields) == 2 and fields[1] in (via, layer):
                via = None
                layer = None
    if not cuts:
        sys.exit(f"eco_nets: FAIL {path} defines no cut layers")
    return cuts, vias


class Net:
    __slots__ = ("pins", "signature", "lengths", "vias")

    def __init__(self, pins):
        self.pins = pins
        self.signature = b""
        self.lengths = collections.Counter()
        self.vias = collections.Counter()

    def length(self):
        return sum(self.lengths.values())

    def layers(self):
        """Name the wire length per layer in um, then the vias per cut layer."""
        wires = [f"{layer}:{length:.3f}" for layer, length in sorted(self.lengths.items())]
        cuts = [f"{layer}:{count}" for layer, count in sorted(self.vias.items())]
        return " ".join(wires + cuts)


def point(tokens, index, last):
    """Read ( x y [extension] ) at index; return the point and the index behind it."""
    x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    index += 3
    while tokens[index] != ")":
        index += 1
    return (x, y), index + 1


def read_path(tokens, index, net, shapes, vias, cuts, units):
    """Sum one ROUTED/FIXED/COVER path of a net into its lengths and vias, and list its shapes."""
    layer = tokens[index]
    index += 1
    last = None
    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if token == "NEW":
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "(":
            spot, index = point(tokens, index, last or (0, 0))
            if last is not None:
                net.lengths[layer] += (abs(spot[0] - last[0]) + abs(spot[1] - last[1])) / units
                shapes.append(f"W {layer} {min(last, spot)} {max(last, spot)}")
            last = spot
        elif token == "RECT":
            shapes.append(f"R {layer} {last} {' '.join(tokens[index + 2:index + 6])}")
            index += 7
        elif token == "VIRTUAL":
            last, index = point(tokens, index + 1, last or (0, 0))
            shapes.append(f"V {layer} {last}")
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            # Follow a via onto its other routing layer
            if token not in vias:
                raise ValueError(f"unknown via {token}")
            layers = vias[token]
            cut = [name for name in layers if name in cuts]
            net.vias[cut[0] if cut else token] += 1
            shapes.append(f"X {token} {last}")
            others = [name for name in layers if name not in cuts and name != layer]
            if layer in layers and others:
                layer = others[0]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    return index


def read_net(body, vias, cuts, units):
    """Parse one net statement into its name and record."""
    tokens = body.rstrip(";").split()
    name = plain(tokens[1])
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            instance, pin = plain(tokens[index + 1]), plain(tokens[index + 2])
            pins.append(f"PIN:{pin}" if instance == "PIN" else f"{instance}/{pin}")
            while tokens[index] != ")":
                index += 1
        index += 1
    net = Net(frozenset(pins))
    shapes = []
    while index < len(tokens):
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if tokens[index] == "+" and keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_path(tokens, index + 2, net, shapes, vias, cuts, units)
        elif tokens[index] == "+" and keyword == "SHIELD":
            index = read_path(tokens, index + 3, net, shapes, vias, cuts, units)
        else:
            index += 1
    net.signature = hashlib.blake2b("\n".join(sorted(shapes)).encode(), digest_size=16).digest()
    return name, net


def read_def(path, lef_vias, cuts):
    """Stream the VIAS and NETS sections of a DEF into {net: record}."""
    began = time.time()
    print(f"eco_nets: reading {path}", flush=True)
    vias = dict(lef_vias)
    units = 1000
    nets = {}
    declared = None
    section = None
    statement = []
    finished = False
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"eco_nets: FAIL cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("VIAS "):
                    section = "vias"
                elif text.startswith("NETS "):
                    section = "nets"
                    declared = int(text.split()[1])
                continue
            if text.startswith("END VIAS") or text.startswith("END NETS"):
                if statement:
                    sys.exit(f"eco_nets: FAIL {path}:{number}: a statement is not closed before {text}")
                finished = section == "nets"
                if finished:
                    break
                section = None
                continue
            if not text:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "vias":
                fields = body.split()
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
                vias[fields[1]] = list(layers.groups()) if layers else sorted(set(re.findall(r"\+ RECT (\S+)", body)))
                continue
            try:
                name, net = read_net(body, vias, cuts, units)
            except (ValueError, IndexError) as error:
                sys.exit(f"eco_nets: FAIL {path}:{number}: cannot read the net ending here: {error}")
            nets[name] = net
            if len(nets) % 20000 == 0:
                print(f"eco_nets:   {len(nets)} nets", flush=True)
    if not finished:
        sys.exit(f"eco_nets: FAIL {path} has no complete NETS section")
    if declared != len(nets):
        sys.exit(f"eco_nets: FAIL {path} declares {declared} nets and holds {len(nets)}")
    print(f"eco_nets: {len(nets)} nets read in {time.time() - began:.0f} s", flush=True)
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the nets whose pins or wires an ECO changed.")
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--table", help="write a CSV of the changed nets")
    parser.add_argument("--lef", help="technology LEF with the fixed vias",
                        default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef",
                                             "asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    began = time.time()

    # Read the vias and both layouts
    if not os.path.exists(args.lef):
        sys.exit(f"eco_nets: FAIL no technology LEF at {args.lef}")
    cuts, lef_vias = read_lef_vias(args.lef)
    start = read_def(args.start_def, lef_vias, cuts)
    eco = read_def(args.eco_def, lef_vias, cuts)

    # Sort the nets by what changed
    states = {}
    for name, net in eco.items():
        before = start.get(name)
        if before is None:
            states[name] = "new"
        elif before.pins != net.pins:
            states[name] = "connections"
        elif before.signature != net.signature:
            states[name] = "rerouted"
    for name in start:
        if name not in eco:
            states[name] = "removed"

    # Print each changed net
    rows = []
    for state in STATES:
        for name in sorted(name for name, value in states.items() if value == state):
            net = eco.get(name) or start[name]
            before = start.get(name)
            print(f"eco_nets: {name} ({STATES[state]})")
            print(f"  pins ({len(net.pins)}): {' '.join(sorted(net.pins))}")
            if state == "connections":
                gained = sorted(net.pins - before.pins)
                lost = sorted(before.pins - net.pins)
                print(f"  gained: {' '.join(gained) or '-'}   lost: {' '.join(lost) or '-'}")
            print(f"  wire {net.length():.3f} um: {net.layers() or 'unrouted'}")
            if before is not None and state != "removed":
                print(f"  start {before.length():.3f} um: {before.layers() or 'unrouted'}")
            rows.append((name, state, " ".join(sorted(net.pins)), f"{net.length():.3f}", net.layers()))

    # Write the table
    if args.table:
        with open(args.table, "w", newline="") as out:
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["net", "state", "pins", "length_um", "layers"])
            writer.writerows(rows)
        print(f"eco_nets: {len(rows)} nets written to {args.table}")

    counts = collections.Counter(states.values())
    print(f"eco_nets: run time {time.time() - began:.0f} s")
    print(f"eco_nets: {counts['new']} nets new, {counts['connections']} nets with changed connections, "
          f"{counts['rerouted']} nets rerouted without a change of connections, {counts['removed']} nets removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
