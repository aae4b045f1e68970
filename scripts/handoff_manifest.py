#!/usr/bin/env python3
"""Write the manifest of the hand-off views: each file with its size and SHA-256."""

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import textwrap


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


def view_name(names):
    """The stem of the block's files, from its one LEF at the top of the folder."""
    lef = [name for name in names if "/" not in name and name.endswith(".lef")]
    return lef[0][:-len(".lef")] if len(lef) == 1 else None


def renamed(name, old, new):
    """A file of a view named old, as it is named for the view new."""
    folder, base = os.path.split(name)
    if old and new and old != new and base.startswith(old) and base[len(old):len(old) + 1] in (".", "_"):
        base = new + base[len(old):]
    return os.path.join(folder, base)


def read_reasons(path):
    """Lines of patterns and reason, or of release, patterns and reason, by tabs."""
    reasons = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 2:
                fields.insert(0, None)
            if len(fields) != 3 or not all(fields[1:]):
                raise ValueError(f"{path}:{number}: expected patterns and a reason, with a release ahead of "
                                 f"them or not, separated by tabs")
            reasons.append(tuple(fields))
    if not reasons:
        raise ValueError(f"no reasons found in {path}")
    return reasons


def reason_for(reasons, release, name):
    """The first reason whose release is this one or none, and one of whose patterns matches the file."""
    for scope, patterns, reason in reasons:
        if scope in (None, release) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split()):
            return reason
    return None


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
    parser.add_argument("--compare", action="append", default=[],
                        help="manifest of an earlier release, whose views are compared by SHA-256; once a release")
    parser.add_argument("--release", action="append", default=[],
                        help="name of that release in the table, in the order of --compare")
    parser.add_argument("--compare-lef", action="append", default=[],
                        help="LEF of the earlier release, compared outside and inside its obstructions; "
                             "in the order of --compare, - for none")
    parser.add_argument("--compare-gds", action="append", default=[],
                        help="GDS of the earlier release, compared layer by layer; in the order of --compare, - for none")
    parser.add_argument("--layer-names", help="the kit's KLayout layer properties, which name the GDS layers")
    parser.add_argument("--reasons", help="reasons file: glob patterns over the file's path in the hand-off, apart by "
                                          "spaces, a tab and the reason, behind a release name and a tab where it "
                                          "holds against that release alone; the first line that matches gives the "
                                          "reason, every file changed, new or gone against a release needs one, and "
                                          "gone files are listed")
    parser.add_argument("--title", default="Hand-off manifest", help="title of the manifest")
    parser.add_argument("--target", default="handoff-manifest", help="make target that writes the manifest")
    args = parser.parse_args()

    releases = args.release or (["the earlier release"] if len(args.compare) == 1 else [])
    if len(releases) != len(args.compare):
        print(f"{len(args.compare)} manifests to compare and {len(args.release)} release names")
        return 1
    for option, files in (("--compare-lef", args.compare_lef), ("--compare-gds", args.compare_gds)):
        if files and len(files) != len(args.compare):
            print(f"give {option} once for each --compare, - for none")
            return 1
    lef_files = dict(zip(releases, args.compare_lef))
    gds_files = dict(zip(releases, args.compare_gds))
    try:
        reasons = read_reasons(args.reasons) if args.reasons else None
    except (OSError, ValueError) as error:
        print(error)
        return 1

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

    # an earlier release of another configuration names its files for its own view
    ours = view_name(names)
    earlier = {}
    mapped = []
    for release, manifest in zip(releases, args.compare):
        digests = read_manifest(manifest)
        theirs = view_name(list(digests))
        earlier[release] = {renamed(name, theirs, ours): digest for name, digest in digests.items()}
        if len(earlier[release]) != len(digests):
            print(f"files of {release} collide once named for {ours}")
            return 1
        if theirs and ours and theirs != ours:
            mapped.append((release, theirs))

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    if not commit:
        print("not in a git checkout")
        return 1

    source = f"``{args.handoff}`` of a checkout of ``{commit}``" + (" with local changes" if dirty else "")
    lines = [
        args.title,
        "=" * len(args.title),
        "",
        f"Written by ``scripts/handoff_manifest.py`` (``make {args.target}``) from",
    ]
    if reasons is None:
        lines.append(source + ".")
    else:
        lines += [source + ",", f"with the reasons of ``{args.reasons}``."]
    for release, theirs in mapped:
        lines += [""] + textwrap.wrap(f"The files of {release} named for ``{theirs}`` are compared with those "
                                      f"named for ``{ours}``.", 79)
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Bytes",
        "     - SHA-256",
    ]
    lines += [f"     - Against {release}" for release in releases]

    # each file against each release, gone files listed where reasons are given
    gone = {release: sorted(set(files) - set(names)) for release, files in earlier.items()}
    if reasons is None:
        for release in releases:
            if gone[release]:
                print(f"views of {release} missing here: {' '.join(gone[release])}")
                return 1
    rows = sorted(set(names).union(*gone.values()))
    used, missing = [], []
    for name in rows:
        path = os.path.join(args.handoff, name)
        if name in names:
            digest = sha256(path)
            lines += [f"   * - ``{name}``", f"     - {os.path.getsize(path):,}", f"     - ``{digest}``"]
        else:
            digest = None
            lines += [f"   * - ``{name}``", "     - -", "     - -"]
        for release in releases:
            files = earlier[release]
            if digest is None:
                state = "gone" if name in files else "-"
            else:
                state = "new" if name not in files else "identical" if files[name] == digest else "changed"
            if reasons is not None and state not in ("identical", "-"):
                reason = reason_for(reasons, release, name)
                if reason is None:
                    missing.append(f"{name} is {state} against {release}")
                else:
                    if reason not in used:
                        used.append(reason)
                    state += f" ({used.index(reason) + 1})"
            lines.append(f"     - {state}")
    if missing:
        print("no reason given for:")
        for line in missing:
            print(f"  {line}")
        return 1
    if reasons is not None:
        lines += ["", "Reasons", "-------", ""]
        if used:
            for number, reason in enumerate(used, 1):
                lines += textwrap.wrap(f"{number}. {reason}", 79, subsequent_indent=" " * len(f"{number}. "))
        else:
            lines.append("Every file is identical to each earlier release's.")

    for release in releases:
        if lef_files.get(release, "-") == "-":
            continue
        lef = [name for name in names if name.endswith(".lef")]
        if len(lef) != 1:
            print(f"expected one LEF in {args.handoff}, found {len(lef)}")
            return 1
        new = lef_parts(os.path.join(args.handoff, lef[0]))
        old = lef_parts(lef_files[release])
        geometry, antenna, obstructions = ("identical" if a == b else "different" for a, b in zip(new, old))
        changed = sum(1 for a, b in zip(new[1], old[1]) if a != b) + abs(len(new[1]) - len(old[1]))
        lines += [
            "",
            f"``{lef[0]}`` against the LEF of {release}: the outline, site, pins with",
            f"their shapes, layers and order are {geometry}, the OBS section is",
            f"{obstructions}, and the pins' antenna figures are {antenna} ({changed} of",
            f"{len(new[1])} lines differ).",
        ]
        print(f"LEF against {release}: geometry {geometry}, obstructions {obstructions}, "
              f"antenna figures {antenna} ({changed} of {len(new[1])} lines differ)")

    # the GDS layer by layer, one column for each release whose GDS is given
    compared = [release for release in releases if gds_files.get(release, "-") != "-"]
    if compared:
        gds = [name for name in names if name.endswith(".gds")]
        if len(gds) != 1 or not args.layer_names:
            print(f"expected one GDS in {args.handoff} and --layer-names")
            return 1
        kit_names = layer_names(args.layer_names)
        new = gds_layers(os.path.join(args.handoff, gds[0]))
        old = {release: gds_layers(gds_files[release]) for release in compared}
        if len(compared) == 1:
            lines += ["", f"``{gds[0]}`` against the GDS of {compared[0]}, layer by layer (shapes of the",
                      "whole hierarchy under the top cell):"]
        else:
            lines += [""] + textwrap.wrap(f"``{gds[0]}`` against the GDS of {' and '.join(compared)}, layer by layer "
                                          "(shapes of the whole hierarchy under the top cell):", 79)
        lines += [
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - Layer",
            "     - GDS",
        ]
        lines += [f"     - Against {release}" for release in compared]
        keys = sorted(set(new).union(*old.values()))
        changed = {release: [] for release in compared}
        for key in keys:
            name = kit_names.get(key, "not in the kit's layer list")
            lines += [f"   * - {name}", f"     - {key[0]}/{key[1]}"]
            for release in compared:
                if key not in old[release]:
                    state = "new" if key in new else "-"
                elif key not in new:
                    state = "gone"
                else:
                    state = "identical" if new[key] == old[release][key] else "changed"
                if state not in ("identical", "-"):
                    changed[release].append(name)
                lines.append(f"     - {state}")
        for release in compared:
            layers = set(new) | set(old[release])
            print(f"GDS against {release}: {len(changed[release])} of {len(layers)} layers changed: "
                  + ", ".join(changed[release]))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"manifest of {len(names)} views in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
