#!/usr/bin/env python3
"""Add the listed margins to the constraint tables of a timing model."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"model margins: {message}", file=sys.stderr)
    sys.exit(1)


def read_margins(path, mode):
    margins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            value = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: margin '{fields[3]}' is not a number")
        if fields[0] == mode:
            margins.append((fields[1], fields[2], value))
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.model).read_text().splitlines(keepends=True)
    margins = read_margins(args.margins, args.mode)
    changed = {key[:2]: 0 for key in margins}
    pin = None
    kind = None
    in_table = False
    for index, line in enumerate(lines):
        match = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            kind = None
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = match.group(1)
            continue
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            kind = None
        if re.match(r"\s*(rise|fall)_constraint\s*\(", line):
            in_table = True
            continue
        if in_table and line.strip() == "}":
            in_table = False
            continue
        if not in_table:
            continue
        for margin_pin, check, value in margins:
            if pin == margin_pin and kind == check:
                def add(quoted):
                    return '"' + ",".join(f"{float(v) + value:.5f}" for v in quoted.group(1).split(",")) + '"'
                new = re.sub(r'"([-0-9.e,]+)"', add, line)
                changed[(margin_pin, check)] += new != line
                lines[index] = new
    for (margin_pin, check), count in changed.items():
        if count == 0:
            fail(f"no {check} table of {margin_pin} in {args.model}")
        print(f"model margins: {count} table rows of {margin_pin} {check} in {args.out}")
    Path(args.out).write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
