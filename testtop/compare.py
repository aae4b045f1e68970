#!/usr/bin/env python3
"""The test top timed through the hand-off models against the same top timed flat."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from handoff_pins import TableError, number, read_table, slack_value, tally  # noqa: E402

COLUMNS = ["kind", "name", "pin", "direction", "check", "slack", "bounded", "far", "clock"]
TRANSITION_COLUMNS = ["pin", "direction", "transition_max", "transition_min"]


class CompareError(Exception):
    pass


def read_results(path):
    rows = {}
    for number, row in enumerate(read_table(path, COLUMNS), 2):
        if row["kind"] not in ("port", "link") or row["check"] not in ("max", "min") or \
                row["direction"] not in ("input", "output"):
            raise CompareError(f"{path}:{number}: cannot read the row of {row['name']}")
        row["slack"] = slack_value(row["slack"], f"{path}:{number}")
        key = (row["kind"], row["name"], row["check"])
        if key in rows:
            raise CompareError(f"{path}:{number}: {row['name']} {row['check']} twice")
        rows[key] = row
    return rows


def bounded_pins(path):
    if not path.is_file():
        raise CompareError(f"missing bound constraints {path}")
    match = re.search(r"(?m)^# pins that the timing models leave out: (.*)$", path.read_text())
    if not match or not match.group(1).split():
        raise CompareError(f"{path} lists no bounded pin")
    return match.group(1).split()


def model_path(row):
    """A bound from a pin without arcs ends at the copy's pin itself, through no check."""
    return row["slack"] != "none" and not (row["bounded"] == "1" and row["far"] == row["pin"])


def compare(args):
    folder = Path(args.results)
    records = []
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            bounded = bounded_pins(Path(args.bounds) / f"bounds_{corner}.sdc") if mode == "func" else []
            flat = read_results(folder / f"flat_{mode}_{corner}.tsv")
            model = read_results(folder / f"models_{mode}_{corner}.tsv")
            if set(flat) != set(model):
                raise CompareError(f"{mode} {corner}: the flat and model results list different rows")
            for key in sorted(flat):
                kind, name, check = key
                flat_row, model_row = flat[key], model[key]
                label = f"{mode} {corner} {kind} {name} {check}"
                record = {"mode": mode, "corner": corner, "kind": kind, "name": name, "pin": flat_row["pin"],
                          "check": check, "flat": flat_row["slack"],
                          "models": model_row["slack"] if model_path(model_row) else "none", "difference": None}
                pin = flat_row["pin"].split("/", 1)[1]
                if kind == "port" and pin in bounded:
                    record["status"] = "bounded"
                    if model_path(model_row):
                        record["status"] = "FAIL"
                        failures.append(f"FAIL {label}: the bounded pin {pin} has a path in the models "
                                        f"({model_row['slack']:+.4f} ns)")
                elif flat_row["slack"] == "none":
                    record["status"] = "untimed"
                    if model_path(model_row):
                        record["status"] = "FAIL"
                        failures.append(f"FAIL {label}: the models time a path ({model_row['slack']:+.4f} ns) "
                                        "that the flat top does not")
                elif not model_path(model_row):
                    record["status"] = "FAIL"
                    failures.append(f"FAIL {label}: no path in the models, flat {flat_row['slack']:+.4f} ns")
                else:
                    difference = model_row["slack"] - flat_row["slack"]
                    record["difference"] = difference
                    record["status"] = "ok"
                    if difference > args.optimism + 1e-9:
                        record["status"] = "FAIL"
                        failures.append(f"FAIL {label}: models {model_row['slack']:+.4f} ns, flat "
                                        f"{flat_row['slack']:+.4f} ns, {difference * 1e3:.1f} ps better")
                    elif difference < -args.pessimism:
                        record["status"] = "pessimistic"
                records.append(record)

    write_table(Path(args.table), records)
    Path(args.summary).write_text(summarize(records, args))
    for line in failures:
        print(line)
    print(f"test top timing: {tally(records)}")
    for record in records:
        if record["status"] == "pessimistic":
            print(f"PESSIMISTIC {record['mode']} {record['corner']} {record['kind']} {record['name']} "
                  f"{record['check']}: models {record['models']:+.4f} ns, flat {record['flat']:+.4f} ns")
    if failures:
        print(f"test top timing: FAIL, {len(failures)} faults")
        return 1
    print("test top timing: PASS")
    return 0


def write_table(path, records):
    lines = ["\t".join(["mode", "corner", "kind", "name", "pin", "check", "flat", "models", "difference", "status"])]
    for r in records:
        lines.append("\t".join([r["mode"], r["corner"], r["kind"], r["name"], r["pin"], r["check"], number(r["flat"]),
                                number(r["models"]), number(r["difference"]), r["status"]]))
    path.write_text("\n".join(lines) + "\n")


def summarize(records, args):
    out = [f".. written by testtop/compare.py from {args.results}", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Mode\n     - Corner\n     - Rows compared\n     - Bounded or untimed\n     - Worst optimism (ps)\n"
           "     - Worst pessimism (ps)\n     - Where"]
    for mode in args.modes:
        for corner in args.corners:
            chosen = [r for r in records if r["mode"] == mode and r["corner"] == corner]
            compared = [r for r in chosen if r["difference"] is not None]
            others = len([r for r in chosen if r["status"] in ("bounded", "untimed")])
            if not compared:
                out.append(f"   * - {mode}\n     - {corner}\n     - 0\n     - {others}\n     - -\n     - -\n     - -")
                continue
            high = max(compared, key=lambda r: r["difference"])
            low = min(compared, key=lambda r: r["difference"])
            out.append(f"   * - {mode}\n     - {corner}\n     - {len(compared)}\n     - {others}\n"
                       f"     - {high['difference'] * 1e3:+.1f}\n     - {low['difference'] * 1e3:+.1f}\n"
                       f"     - {high['name']} {high['check']}, {low['name']} {low['check']}")
    out.append("")
    for kind, label in (("port", "top ports"), ("link", "nets from copy to copy")):
        compared = [r for r in records if r["kind"] == kind and r["difference"] is not None]
        if compared:
            out.append(f"Of {label}, {len(compared)} rows compared, models less flat from "
                       f"{min(r['difference'] for r in compared) * 1e3:+.1f} to "
                       f"{max(r['difference'] for r in compared) * 1e3:+.1f} ps.")
    pessimistic = [r for r in records if r["status"] == "pessimistic"]
    out.append("")
    if pessimistic:
        out.append(f"Rows where the models read more than {args.pessimism * 1e3:.0f} ps worse than flat:")
        out.append("")
        for r in pessimistic:
            out.append(f"* {r['mode']} {r['corner']} {r['name']} {r['check']}: {r['difference'] * 1e3:+.1f} ps")
    else:
        out.append(f"No row reads more than {args.pessimism * 1e3:.0f} ps worse in the models than flat.")
    worst_bound = {}
    for r in records:
        if r["status"] == "bounded" and r["check"] == "max" and r["flat"] != "none":
            key = (r["mode"], r["corner"], r["pin"].split("/", 1)[1])
            if key not in worst_bound or r["flat"] < worst_bound[key]["flat"]:
                worst_bound[key] = r
    if worst_bound:
        out += ["", "Bounded pins, with no arc in the models, timed flat (worst copy):", ""]
        for (mode, corner, pin), r in worst_bound.items():
            out.append(f"* {mode} {corner} {pin}: {number(r['flat'])} ns ({r['name']})")
    return "\n".join(out) + "\n"


def pick(args):
    """A top output whose max-check models and flat slacks agree within the margin."""
    lines = Path(args.table).read_text().splitlines() if Path(args.table).is_file() else []
    if not lines:
        raise CompareError(f"missing table {args.table}")
    header = lines[0].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    chosen = [r for r in rows if r["mode"] == args.mode and r["corner"] == args.corner and r["kind"] == "port"
              and r["check"] == "max" and r["difference"] != "none" and abs(float(r["difference"])) <= args.margin
              and r["name"].startswith(args.copy + "_") and re.search(r"_(rpt_data|scan_out)\[\d+\]$", r["name"])]
    if not chosen:
        raise CompareError(f"no output of {args.copy} agrees within {args.margin * 1e3:.0f} ps in {args.mode} {args.corner}")
    best = min(chosen, key=lambda r: (abs(float(r["difference"])), r["name"]))
    print(best["name"], best["pin"].split("/", 1)[1])
    return 0


def bounds(args):
    """Settings of the bound script: each copy's bounded pins at the transitions of the flat top."""
    pins = bounded_pins(Path(args.constraints))
    rows = read_table(Path(args.transitions), TRANSITION_COLUMNS)
    found = {row["pin"]: row for row in rows}
    copies = []
    for copy in args.copies:
        values = []
        for pin in pins:
            row = found.get(f"{copy}/{pin}")
            if row is None or row["direction"] != "input":
                raise CompareError(f"{args.transitions} gives no input transition of {copy}/{pin}")
            values += [pin, f"{float(row['transition_max']):.4f}"]
        copies.append(f"{copy} {{{' '.join(values)}}}")
    lines = [f"# written by testtop/compare.py from {args.transitions}",
             f"set bounds_libraries {{{' '.join(args.libraries)}}}",
             f"set bounds_netlist {args.netlist}",
             f"set bounds_spef {args.spef}",
             f"set bounds_constraints {args.constraints}",
             f"set bounds_copies {{{' '.join(copies)}}}",
             f"set bounds_report {args.report}"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"test top bounds: {' '.join(pins)} of {' '.join(args.copies)} into {args.out}")
    return 0


def check_range(args):
    """Transitions at the copy inputs within the stated range, and outputs within the models' limits."""
    columns = ["copy", "pin", "kind", "transition_bare_ns", "transition_ns", "transition_min_ns", "wire_pf", "total_pf"]
    limits = {"data": args.data, "clock": args.clock}
    faults = []
    for corner in args.corners:
        rows = read_table(Path(args.reports) / f"loads{args.grade}_{corner}.tsv", columns)
        for row in rows:
            if row["kind"] not in ("data", "clock", "output"):
                raise CompareError(f"loads{args.grade}_{corner}.tsv: pin {row['pin']} is of kind {row['kind']}")
            for key in ("transition_ns", "transition_min_ns", "total_pf"):
                row[key] = float(row[key])
        line = [corner]
        for kind in ("data", "clock"):
            chosen = [row for row in rows if row["kind"] == kind]
            if not chosen:
                raise CompareError(f"loads{args.grade}_{corner}.tsv has no {kind} pin")
            low, high = limits[kind]
            slowest = max(chosen, key=lambda row: row["transition_ns"])
            fastest = min(chosen, key=lambda row: row["transition_min_ns"])
            line.append(f"{kind} {fastest['transition_min_ns']:.4f} ({fastest['copy']}/{fastest['pin']}) to "
                        f"{slowest['transition_ns']:.4f} ({slowest['copy']}/{slowest['pin']})")
            for row in chosen:
                if row["transition_min_ns"] < low - 1e-9 or row["transition_ns"] > high + 1e-9:
                    faults.append(f"FAIL {corner} {row['copy']}/{row['pin']}: {kind} transition "
                                  f"{row['transition_min_ns']:.4f} to {row['transition_ns']:.4f} ns, outside {low} to {high}")
        outputs = [row for row in rows if row["kind"] == "output"]
        if not outputs:
            raise CompareError(f"loads{args.grade}_{corner}.tsv has no output pin")
        heaviest = max(outputs, key=lambda row: row["total_pf"])
        slowest = max(outputs, key=lambda row: row["transition_ns"])
        line.append(f"output load {heaviest['total_pf'] * 1e3:.1f} fF ({heaviest['copy']}/{heaviest['pin']}), "
                    f"transition {slowest['transition_ns']:.4f} ({slowest['copy']}/{slowest['pin']})")
        report = Path(args.reports) / f"limits{args.grade}_{corner}.rpt"
        if not report.is_file():
            raise CompareError(f"missing limit report {report}")
        for violator in re.findall(r"(?m)^\s*(\S+)\s.*\(VIOLATED\)", report.read_text()):
            faults.append(f"FAIL {corner} {violator}: over a limit in {report.name}")
        print("range: " + ", ".join(line))
    for fault in faults:
        print(fault)
    if faults:
        print(f"test top range: FAIL, {len(faults)} faults")
        return 1
    print(f"test top range: PASS, data {args.data[0]} to {args.data[1]} ns, clock {args.clock[0]} to "
          f"{args.clock[1]} ns, no limit of the models broken")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("compare")
    run.add_argument("--results", required=True, help="folder of the timing sessions")
    run.add_argument("--bounds", required=True, help="folder of the grade's bound constraints")
    run.add_argument("--modes", nargs="+", default=["func", "test"])
    run.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    run.add_argument("--optimism", type=float, default=0.020)
    run.add_argument("--pessimism", type=float, default=0.100)
    run.add_argument("--table", required=True)
    run.add_argument("--summary", required=True)
    choose = commands.add_parser("pick")
    choose.add_argument("--table", required=True)
    choose.add_argument("--mode", default="func")
    choose.add_argument("--corner", default="slow")
    choose.add_argument("--copy", default="copy0")
    choose.add_argument("--margin", type=float, default=0.005)
    write = commands.add_parser("bounds")
    write.add_argument("--transitions", required=True, help="transitions of the flat functional session")
    write.add_argument("--constraints", required=True, help="bounds_<corner>.sdc of the grade")
    write.add_argument("--libraries", required=True, nargs="+")
    write.add_argument("--netlist", required=True)
    write.add_argument("--spef", required=True)
    write.add_argument("--copies", nargs="+", default=["u_copy0", "u_copy1", "u_copy2"])
    write.add_argument("--report", required=True)
    write.add_argument("--out", required=True)
    span = commands.add_parser("range")
    span.add_argument("--reports", required=True, help="folder of the load reports")
    span.add_argument("--grade", default="")
    span.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    span.add_argument("--data", type=float, nargs=2, required=True)
    span.add_argument("--clock", type=float, nargs=2, required=True)
    args = parser.parse_args()
    try:
        return {"compare": compare, "pick": pick, "bounds": bounds, "range": check_range}[args.command](args)
    except (OSError, CompareError, TableError) as error:
        print(f"test top timing: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
