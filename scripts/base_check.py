#!/usr/bin/env python3
"""Compare a layout with the checksums of a released one.

Each file named in the checksum list must exist in the flow folder and have that sha256. Where the run
record gives a file's checksum (lines such as 'database final.odb: equal, identical bytes (sha256
b1b098b50a209bd8)', '``final.odb`` sha256 1a79a50cc884' or make base-sums' own 'base sums: final.odb sha256
903578ff80a5e7c6'), its digits must begin the listed one, and the record must give at least one. A file
named by --bytes-only is compared and reported but need not be equal: the final database's bytes carry the
object numbering of parallel pin access, which does not repeat from run to run, so its content is compared
through final.odb.canon (scripts/odb_canon.py) instead. Writes the verdict to --out only when every file is equal; exits 1 otherwise.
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
    parser.add_argument("--release", default="release 1.2")
    parser.add_argument("--bytes-only", action="append", default=[],
                        help="a listed file whose bytes are reported but not required to be equal")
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
            for match in re.finditer(r"(\S+): equal, identical bytes \(sha256 ([0-9a-f]{12,64})\)", line):
                recorded[match.group(1)] = match.group(2)
            for match in re.finditer(r"``([^`]+)`` (?:sha256 )?([0-9a-f]{12,64})\b", line):
                recorded[match.group(1)] = match.group(2)
            for match in re.finditer(r"^\s*base sums: (\S+) sha256 ([0-9a-f]{12,64})\b", line):
                recorded[match.group(1)] = match.group(2)
    if not recorded:
        print(f"base: no checksum in the run record {args.record}")
        return 1

    failures = 0
    lines = []
    for name, expected in sorted(listed.items()):
        path = os.path.join(args.flow, name)
        if name in recorded and not expected.startswith(recorded[name]):
            lines.append(f"base: {name}: listed {expected[:16]} but the run record gives {recorded[name]}")
            failures += 1
            continue
        if not os.path.isfile(path):
            lines.append(f"base: {name}: missing in {args.flow}")
            failures += 1
            continue
        found = sha256(path)
        if found != expected and name in args.bytes_only:
            lines.append(f"base: {name}: bytes differ (sha256 {found[:16]}, {args.release} {expected[:16]}), "
                         f"not required")
        elif found != expected:
            lines.append(f"base: {name}: DIFFERS (sha256 {found[:16]}, {args.release} {expected[:16]})")
            failures += 1
        else:
            source = "listed and in the run record" if name in recorded else "listed, not in the run record"
            lines.append(f"base: {name}: equal (sha256 {found[:16]}, {source})")
    verdict = "EQUAL" if failures == 0 else "DIFFER"
    required = [name for name in listed if name not in args.bytes_only]
    if not required:
        lines.append(f"base: every file of {args.sums} is bytes-only")
        failures += 1
        verdict = "DIFFER"
    equal = sum(1 for line in lines if re.match(r"base: (\S+): equal ", line)
                and re.match(r"base: (\S+):", line)[1] in required)
    lines.append(f"base: {args.release} layout {verdict} ({equal} of {len(required)} required files equal)")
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
