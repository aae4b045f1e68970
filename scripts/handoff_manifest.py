#!/usr/bin/env python3
"""Write the manifest of the hand-off views: each file with its size and SHA-256."""

import argparse
import hashlib
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path):
    text = open(path).read()
    rows = re.findall(r"^   \* - ``([^`]+)``\n     - ([0-9,]+)\n     - ``([0-9a-f]{64})``", text, re.M)
    if not rows:
        raise ValueError(f"no views found in {path}")
    return {name: digest for name, _, digest in rows}


def lef_parts(path):
    """The LEF's geometry outside its obstructions, its pins' antenna figures, and its obstructions."""
    text = open(path).read()
    match = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"no OBS section found in {path}")
    rest = (text[:match.start()] + text[match.end():]).splitlines()
    antenna = [line for line in rest if line.strip().startswith("ANTENNA")]
    geometry = [line for line in rest if not line.strip().startswith("ANTENNA")]
    return geometry, antenna, match.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="manifest to write (reStructuredText)")
    parser.add_argument("--compare", help="manifest of an earlier release, whose views are compared by SHA-256")
    parser.add_argument("--release", default="the earlier release", help="name of that release in the table")
    parser.add_argument("--compare-lef", help="LEF of the earlier release, compared outside and inside its obstructions")
    args = parser.parse_args()
    earlier = read_manifest(args.compare) if args.compare else None

    names = sorted(name for name in os.listdir(args.handoff) if os.path.isfile(os.path.join(args.handoff, name)))
    if not names:
        print(f"no views in {args.handoff}")
        return 1
    empty = [name for name in names if os.path.getsize(os.path.join(args.handoff, name)) == 0]
    if empty:
        print(f"empty views: {' '.join(empty)}")
        return 1

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    if not commit:
        print("not in a git checkout")
        return 1

    lines = [
        "Hand-off manifest",
        "=================",
        "",
        f"Written by ``scripts/handoff_manifest.py`` (``make handoff-manifest``) from",
        f"``{args.handoff}`` of a checkout of ``{commit}``" + (" with local changes." if dirty else "."),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Bytes",
        "     - SHA-256",
    ]
    if earlier is not None:
        lines.append(f"     - Against {args.release}")
    for name in names:
        path = os.path.join(args.handoff, name)
        digest = sha256(path)
        lines += [f"   * - ``{name}``", f"     - {os.path.getsize(path):,}", f"     - ``{digest}``"]
        if earlier is not None:
            lines.append("     - " + ("new" if name not in earlier else "identical" if earlier[name] == digest else "changed"))
    if earlier is not None:
        gone = sorted(set(earlier) - set(names))
        if gone:
            print(f"views of {args.release} missing here: {' '.join(gone)}")
            return 1
    if args.compare_lef:
        lef = [name for name in names if name.endswith(".lef")]
        if len(lef) != 1:
            print(f"expected one LEF in {args.handoff}, found {len(lef)}")
            return 1
        new = lef_parts(os.path.join(args.handoff, lef[0]))
        old = lef_parts(args.compare_lef)
        geometry, antenna, obstructions = ("identical" if a == b else "different" for a, b in zip(new, old))
        changed = sum(1 for a, b in zip(new[1], old[1]) if a != b) + abs(len(new[1]) - len(old[1]))
        lines += [
            "",
            f"``{lef[0]}`` against the LEF of {args.release}: the outline, site, pins with",
            f"their shapes, layers and order are {geometry}, the OBS section is",
            f"{obstructions}, and the pins' antenna figures are {antenna} ({changed} of",
            f"{len(new[1])} lines differ).",
        ]
        print(f"LEF against {args.release}: geometry {geometry}, obstructions {obstructions}, "
              f"antenna figures {antenna} ({changed} of {len(new[1])} lines differ)")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"manifest of {len(names)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
