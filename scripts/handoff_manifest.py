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


def layer_names(path):
    """GDS layer and datatype to the kit's name, from its KLayout layer properties."""
    text = open(path).read()
    pairs = re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)</source>", text)
    if not pairs:
        raise ValueError(f"no layers found in {path}")
    return {(int(layer), int(datatype)): name for name, layer, datatype in pairs}


def gds_layers(path):
    """A digest of each layer's shapes over the whole hierarchy, blind to cell names."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    placements = {}
    for cell in layout.each_cell():
        placements[cell.cell_index()] = [
            (instance.cell_index, f"{instance.cplx_trans} {instance.na} {instance.nb} {instance.a} {instance.b}")
            for instance in cell.each_inst()]
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        memo = {}

        def cell_digest(cell_index):
            if cell_index not in memo:
                cell = layout.cell(cell_index)
                digest = hashlib.sha256()
                digest.update("\n".join(sorted(str(shape) for shape in cell.shapes(index).each())).encode())
                children = sorted(f"{place} {cell_digest(child)}" for child, place in placements[cell_index]
                                  if not layout.cell(child).bbox_per_layer(index).empty())
                digest.update("\n".join(children).encode())
                memo[cell_index] = digest.hexdigest()
            return memo[cell_index]

        digests[(info.layer, info.datatype)] = cell_digest(tops[0].cell_index())
    return digests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="manifest to write (reStructuredText)")
    parser.add_argument("--compare", help="manifest of an earlier release, whose views are compared by SHA-256")
    parser.add_argument("--release", default="the earlier release", help="name of that release in the table")
    parser.add_argument("--compare-lef", help="LEF of the earlier release, compared outside and inside its obstructions")
    parser.add_argument("--compare-gds", help="GDS of the earlier release, compared layer by layer")
    parser.add_argument("--layer-names", help="the kit's KLayout layer properties, which name the GDS layers")
    parser.add_argument("--title", default="Hand-off manifest", help="title of the manifest")
    parser.add_argument("--target", default="handoff-manifest", help="make target that writes the manifest")
    args = parser.parse_args()
    earlier = read_manifest(args.compare) if args.compare else None

    # a faster grade's constraints and timing models lie in a folder of their own
    names = sorted(os.path.relpath(os.path.join(folder, name), args.handoff)
                   for folder, _, files in os.walk(args.handoff) for name in files)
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
        args.title,
        "=" * len(args.title),
        "",
        f"Written by ``scripts/handoff_manifest.py`` (``make {args.target}``) from",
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
    if args.compare_gds:
        gds = [name for name in names if name.endswith(".gds")]
        if len(gds) != 1 or not args.layer_names:
            print(f"expected one GDS in {args.handoff} and --layer-names")
            return 1
        kit_names = layer_names(args.layer_names)
        new = gds_layers(os.path.join(args.handoff, gds[0]))
        old = gds_layers(args.compare_gds)
        lines += [
            "",
            f"``{gds[0]}`` against the GDS of {args.release}, layer by layer (shapes of the",
            "whole hierarchy under the top cell):",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Layer",
            "     - GDS",
            f"     - Against {args.release}",
        ]
        changed = []
        for key in sorted(set(new) | set(old)):
            name = kit_names.get(key, "not in the kit's layer list")
            if key not in old:
                state = "new"
            elif key not in new:
                state = "gone"
            else:
                state = "identical" if new[key] == old[key] else "changed"
            if state != "identical":
                changed.append(name)
            lines += [f"   * - {name}", f"     - {key[0]}/{key[1]}", f"     - {state}"]
        print(f"GDS against {args.release}: {len(changed)} of {len(set(new) | set(old))} layers changed: "
              + ", ".join(changed))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"manifest of {len(names)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
