#!/usr/bin/env python3
"""Rebuilt release against its recorded hashes."""

import argparse
import re
import sys


def recorded_views(releases, release):
    """Return {file: (bytes, sha256)} from the release's table of large views."""
    with open(releases) as handle:
        text = handle.read()
    match = re.search(rf"^Release {re.escape(release)}\n-+\n(.*?)(?=^Release [\d.]+\n-+\n|\Z)", text, re.S | re.M)
    if not match:
        sys.exit(f"check_base: FAIL, {releases} has no section for release {release}")
    views = {}
    for name, size, digest in re.findall(r"\* - ``([^`]+)``\n\s+- ([\d,]+)\n\s+- ``([0-9a-f]{64})``", match.group(1)):
        views[name] = (int(size.replace(",", "")), digest)
    if not views:
        sys.exit(f"check_base: FAIL, the section of release {release} lists no SHA-256")
    return views


def built_views(manifest):
    """Return {file: (bytes, sha256)} from a hand-off manifest."""
    views = {}
    with open(manifest) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                sys.exit(f"check_base: FAIL, {manifest} holds a line that can't be read: {line.rstrip()}")
            views[fields[0]] = (int(fields[1]), fields[2])
    return views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("releases", help="doc/releases.rst")
    parser.add_argument("release", help="the release whose views were rebuilt, such as 1.3")
    parser.add_argument("manifest", help="manifest.txt of the rebuilt hand-off views")
    args = parser.parse_args()

    recorded = recorded_views(args.releases, args.release)
    try:
        built = built_views(args.manifest)
    except FileNotFoundError:
        sys.exit(f"check_base: FAIL, {args.manifest} is missing")

    # Compare every recorded view
    status = 0
    for name, (size, digest) in sorted(recorded.items()):
        if name not in built:
            print(f"check_base: FAIL, {name} was not rebuilt")
            status = 1
        elif built[name] != (size, digest):
            print(f"check_base: FAIL, {name} differs: {built[name][0]} bytes, {built[name][1]}, "
                  f"against {size} bytes, {digest} in release {args.release}")
            status = 1
        else:
            print(f"check_base: {name} equals release {args.release}'s, {size} bytes, {digest}")
    if status == 0:
        print(f"check_base: all {len(recorded)} views of release {args.release} rebuilt byte for byte")
    return status


if __name__ == "__main__":
    sys.exit(main())
