#!/usr/bin/env python3
"""Compare a rebuilt base layout with release 1.2's checksums.

Each file named in the checksum list must exist in the flow folder and have that sha256, and the
first 16 digits of each listed checksum must be the ones that the run record gives for that file
(lines such as 'database final.odb: equal, identical bytes (sha256 b1b098b50a209bd8)').
Writes the verdict to --out only when every file is equal; exits 1 otherwise.
"""
import argparse
import hashlib
import os
import re
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--sums", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    listed = {}
    with open(args.sums) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"([0-9a-f]{64})\s+\*?(\S+)", line)
            if not match:
                print(f"base: unreadable line in {args.sums}: {line}")
                return 1
            listed[match.group(2)] = match.group(1)
    if not listed:
        print(f"base: no checksum in {args.sums}")
        return 1

    recorded = {}
    with open(args.record) as handle:
        for line in handle:
            match = re.search(r"(\S+): equal, identical bytes \(sha256 ([0-9a-f]{16})\)", line)
            if match:
                recorded[match.group(1)] = match.group(2)

    failures = 0
    lines = []
    for name, expected in sorted(listed.items()):
        path = os.path.join(args.flow, name)
        if recorded.get(name) is None:
            lines.append(f"base: {name}: no checksum in the run record {args.record}")
            failures += 1
            continue
        if not expected.startswith(recorded[name]):
            lines.append(f"base: {name}: listed {expected[:16]} but the run record gives {recorded[name]}")
            failures += 1
            continue
        if not os.path.isfile(path):
            lines.append(f"base: {name}: missing in {args.flow}")
            failures += 1
            continue
        found = sha256(path)
        if found != expected:
            lines.append(f"base: {name}: DIFFERS (sha256 {found[:16]}, release 1.2 {expected[:16]})")
            failures += 1
        else:
            lines.append(f"base: {name}: equal (sha256 {found[:16]})")
    verdict = "EQUAL" if failures == 0 else "DIFFER"
    lines.append(f"base: release 1.2 layout {verdict} ({len(listed) - failures} of {len(listed)} files)")
    print("\n".join(lines))
    if failures:
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
