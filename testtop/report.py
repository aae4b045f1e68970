#!/usr/bin/env python3
"""Summary of a test top's run: plan figures, pin access, grid, routing, wire lengths and loads."""

import argparse
import csv
import hashlib
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")


class ReportError(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if not lines:
        raise ReportError(f"{path} is empty")
    return lines


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return out


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        raise ReportError(f"{path} lacks the columns {' '.join(columns)}")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number")


def wire_lengths(path):
    lengths = {}
    for line in lines_of(path)[1:]:
        words = line.split()
        if len(words) != 4 or words[0] != "drt:":
            raise ReportError(f"{path}: unread line: {line}")
        lengths[words[1]] = number(words[2], path)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the test top's build folder")
    parser.add_argument("--title", required=True)
    parser.add_argument("--grade", default="", help="suffix of the grade's load reports, such as _x100")
    parser.add_argument("--source", required=True, action="append", help="a folder the hand-off views came from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reports = os.path.join(args.dir, "reports")

    try:
        out = [f".. written by testtop/report.py from {args.dir}", "", args.title, "=" * len(args.title), ""]

        inputs = os.path.join(args.dir, "handoff")
        rows = []
        for folder, folders, names in sorted(os.walk(inputs)):
            folders[:] = [name for name in folders if name == f"grade{args.grade}"]
            for name in sorted(names):
                path = os.path.join(folder, name)
                with open(path, "rb") as file:
                    digest = hashlib.sha256(file.read()).hexdigest()[:16]
                rows.append([os.path.relpath(path, inputs), os.path.getsize(path), digest])
        if not rows:
            raise ReportError(f"no hand-off views in {inputs}")
        out += ["Hand-off views", "--------------", ""]
        sources = list(dict.fromkeys(args.source))
        out += [f"Copied from {' and '.join(f'``{source}``' for source in sources)}:", ""]
        out += table(["file", "bytes", "sha256, first 16"], rows) + [""]

        out += ["Plan", "----", ""]
        out += [f"* {line}" for line in lines_of(os.path.join(args.dir, "plan", "figures.txt"))] + [""]

        for title, name in (("Pin access", "pin_access.txt"), ("Supply grid", "grid.txt"), ("Routing", "route.txt")):
            out += [title, "-" * len(title), ""]
            found = lines_of(os.path.join(reports, name))
            if any("FAIL" in line for line in found):
                raise ReportError(f"{name} holds a failure: {[line for line in found if 'FAIL' in line][0]}")
            out += [f"* {line}" for line in found] + [""]

        # routed length against the distance between the pin centres
        nets = read_tsv(os.path.join(args.dir, "plan", "nets.tsv"), ["net", "route", "length_um"])
        routed = wire_lengths(os.path.join(reports, "wire_length.txt"))
        missing = [net["net"] for net in nets if net["net"] not in routed]
        if missing:
            raise ReportError(f"no routed length for {len(missing)} nets, such as {missing[0]}")
        groups = {}
        for net in nets:
            groups.setdefault(net["route"].split()[0], []).append(net)
        rows = []
        for kind, members in sorted(groups.items()):
            longest = max(members, key=lambda net: routed[net["net"]])
            rows.append([kind, len(members), f"{sum(routed[net['net']] for net in members) / len(members):.1f}",
                         f"{routed[longest['net']]:.1f}", longest["net"],
                         f"{number(longest['length_um'], 'nets.tsv'):.1f}"])
        out += ["Wire lengths", "------------", ""]
        out += table(["nets", "count", "mean routed um", "longest routed um", "longest net", "its pin distance um"], rows)
        out += [""]

        # the buffer on each top input
        timing = os.path.join(args.dir, f"timing{args.grade}")
        drivers = read_tsv(os.path.join(timing, "constraints", "func_slow_drivers.tsv"),
                           ["port", "route", "pin_pf", "cell"])
        chosen = {}
        for driver in drivers:
            chosen.setdefault((driver["route"], driver["cell"]), []).append(driver)
        rows = []
        for (route, cell), members in sorted(chosen.items()):
            loads = [number(member["pin_pf"], "drivers") * 1000 for member in members]
            rows.append([route, cell, len(members), f"{min(loads):.1f} to {max(loads):.1f}",
                         " ".join(member["port"] for member in members[:2]) + (" ..." if len(members) > 2 else "")])
        out += ["Drivers of the top inputs", "-------------------------", ""]
        out += table(["route", "buffer", "ports", "pin capacitance fF", "such as"], rows) + [""]

        # transitions and loads at the copy pins
        columns = ["copy", "pin", "kind", "transition_bare_ns", "transition_ns", "transition_min_ns", "wire_pf",
                   "total_pf"]
        rows = []
        for corner in CORNERS:
            pins = read_tsv(os.path.join(reports, f"loads{args.grade}_{corner}.tsv"), columns)
            limits = open(os.path.join(reports, f"limits{args.grade}_{corner}.rpt")).read()
            row = [corner]
            for kind, key in (("data", "transition_ns"), ("data", "added"), ("clock", "transition_ns")):
                chosen = [pin for pin in pins if pin["kind"] == kind]
                if not chosen:
                    raise ReportError(f"loads{args.grade}_{corner}.tsv has no {kind} pin")
                for pin in chosen:
                    pin["added"] = number(pin["transition_ns"], corner) - number(pin["transition_bare_ns"], corner)
                worst = max(chosen, key=lambda pin: number(pin[key], corner))
                row.append(f"{number(worst['transition_ns'], corner):.3f} ({number(worst['transition_bare_ns'], corner):.3f}) "
                           f"{worst['copy']}/{worst['pin']}")
            receivers = [pin for pin in pins if pin["kind"] != "output"]
            fastest = min(receivers, key=lambda pin: number(pin["transition_min_ns"], corner))
            row.append(f"{number(fastest['transition_min_ns'], corner):.4f} {fastest['copy']}/{fastest['pin']}")
            outputs = [pin for pin in pins if pin["kind"] == "output"]
            if not outputs:
                raise ReportError(f"loads{args.grade}_{corner}.tsv has no output pin")
            worst = max(outputs, key=lambda pin: number(pin["total_pf"], corner))
            row.append(f"{number(worst['total_pf'], corner) * 1000:.1f} {worst['copy']}/{worst['pin']}")
            worst = max(outputs, key=lambda pin: number(pin["transition_ns"], corner))
            row.append(f"{number(worst['transition_ns'], corner):.3f} {worst['copy']}/{worst['pin']}")
            row.append(len(re.findall(r"\(VIOLATED\)", limits)))
            rows.append(row)
        out += ["Transitions and loads", "---------------------", ""]
        out += ["Transitions are in ns, with the driver alone on the pin in brackets. The output load is the "
                "wire's and the pins' on the net, in fF.", ""]
        out += table(["corner", "slowest data pin", "data pin, most added by wire", "slowest clock pin",
                      "fastest input", "output load", "output transition", "limits broken"], rows)
        out += [""]
        out += [f"* {line}" for line in lines_of(os.path.join(reports, f"range{args.grade}.txt"))] + [""]

        # models against flat, and the bounded pins
        out += ["Timing through the models and flat", "----------------------------------", ""]
        verdicts = [line for line in lines_of(os.path.join(timing, "compare.log"))
                    if line.startswith(("test top timing: ", "FAIL ", "PESSIMISTIC "))]
        if not any(line.startswith("test top timing: ") for line in verdicts):
            raise ReportError(f"{timing}/compare.log holds no verdict")
        lines_of(os.path.join(timing, "summary.rst"))
        out += [line for line in open(os.path.join(timing, "summary.rst")).read().splitlines()
                if not line.startswith(".. written")] + [""]
        out += ["::", ""] + [f"   {line}" for line in verdicts] + [""]
        rows = []
        for corner in CORNERS:
            for bound in read_tsv(os.path.join(timing, f"bounds_{corner}.tsv"),
                                  ["copy", "pin", "transition", "slack", "endpoint"]):
                rows.append([corner, bound["copy"], bound["pin"], bound["transition"], bound["slack"], bound["endpoint"]])
        out += ["The pins that the functional models leave out, timed by the hand-off's bound script on the "
                "netlist, at the transitions of the flat top:", ""]
        out += table(["corner", "copy", "pin", "transition ns", "slack ns", "endpoint"], rows) + [""]

        times = []
        logs = os.path.join(args.dir, "logs")
        other_grades = [f"loads_{name[len('grade_'):]}_" for name in os.listdir(inputs)
                        if name.startswith("grade") and name != f"grade{args.grade}"]
        for folder in (logs, timing):
            for name in sorted(os.listdir(folder)):
                if any(name.startswith(prefix) for prefix in other_grades) or \
                        args.grade and name.startswith("loads_") and not name.startswith(f"loads{args.grade}_"):
                    continue
                if name.endswith(".time"):
                    words = lines_of(os.path.join(folder, name))[0].split()
                    if len(words) != 3 or words[2] != "s":
                        raise ReportError(f"{name}: unread time {' '.join(words)}")
                    times.append([words[0], words[1]])
        if not times:
            raise ReportError(f"no stage times in {logs}")
        out += ["Run times", "---------", ""] + table(["stage", "seconds"], times) + [""]
    except (OSError, ReportError) as error:
        print(f"test top report: {error}", file=sys.stderr)
        return 1

    with open(args.out + ".tmp", "w") as file:
        file.write("\n".join(out))
    os.replace(args.out + ".tmp", args.out)
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
