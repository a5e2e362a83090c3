#!/usr/bin/env python3
# Footprint and pins of an abstract against a release's
"""Checks that an abstract keeps a release's footprint and pins.

Usage: abstract_equal.py RELEASE_LEF BUILT_LEF

Both abstracts must have the same macro name, class, origin, size and symmetry, and the same pins with the same
direction, use and shapes (layer and rectangle, in the same order), power pins included. The obstructions are left
out: they follow the routing inside the block. A file without a macro, or a pin without a shape, fails.
"""

import sys


def fail(message):
    sys.exit(f"abstract-equal: FAIL, {message}")


# Read the macro's header lines and its pins
def read_abstract(path):
    header = []
    pins = {}
    order = []
    pin = None
    in_macro = False
    in_obs = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = True
            header.append(" ".join(words))
            continue
        if not in_macro:
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue
        if pin is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == pin:
                if not any(entry.startswith("RECT") or entry.startswith("POLYGON") for entry in pins[pin]):
                    fail(f"{path}:{number}: pin {pin} has no shape")
                pin = None
            else:
                pins[pin].append(" ".join(words))
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                fail(f"{path}:{number}: pin {pin} twice")
            pins[pin] = []
            order.append(pin)
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 2 and header and words[1] == header[0].split()[1]:
            in_macro = False
        else:
            header.append(" ".join(words))
    if not header:
        fail(f"{path}: no macro")
    if not pins:
        fail(f"{path}: no pin")
    return header, pins, order


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    release_path, built_path = sys.argv[1:]
    release_header, release_pins, release_order = read_abstract(release_path)
    built_header, built_pins, built_order = read_abstract(built_path)
    findings = []
    if release_header != built_header:
        for old, new in zip(release_header, built_header):
            if old != new:
                findings.append(f"macro line '{new}' differs from the release's '{old}'")
        if len(release_header) != len(built_header):
            findings.append(f"{len(built_header)} macro lines, the release has {len(release_header)}")
    for name in release_order:
        if name not in built_pins:
            findings.append(f"pin {name} is missing")
        elif built_pins[name] != release_pins[name]:
            changed = next((f"'{new}' for '{old}'" for old, new in zip(release_pins[name], built_pins[name])
                            if old != new), f"{len(built_pins[name])} lines for {len(release_pins[name])}")
            findings.append(f"pin {name} differs: {changed}")
    for name in built_order:
        if name not in release_pins:
            findings.append(f"pin {name} is new")
    if findings:
        for finding in findings[:20]:
            print(f"abstract-equal: {finding}")
        fail(f"{len(findings)} differences from {release_path}")
    size = next(line for line in built_header if line.startswith("SIZE"))
    shapes = sum(sum(1 for entry in lines if entry.startswith(("RECT", "POLYGON"))) for lines in built_pins.values())
    print(f"abstract-equal: ok, {built_path} keeps {release_path}'s macro lines ({size}) and its {len(built_order)} "
          f"pins with their {shapes} shapes, directions and uses; obstructions not compared")


if __name__ == "__main__":
    main()
