#!/usr/bin/env python3
"""Pin-by-pin comparison of the hand-off timing models with the netlist."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INTERFACES = [
    ("samples", "input", ["smp_*"]),
    ("soft symbols", "input", ["sym_ready"]),
    ("soft symbols", "output", ["sym_valid", "sym_data[*]", "sym_first", "sym_header", "sym_last"]),
    ("command link", "input", ["cmd_valid", "cmd_data[*]", "rpt_ready"]),
    ("command link", "output", ["cmd_ready", "rpt_valid", "rpt_data[*]"]),
    ("scan ports", "input", ["scan_mode", "scan_en", "scan_in[*]"]),
    ("scan ports", "output", ["scan_out[*]"]),
    ("resets", "input", ["rst_core_n", "rst_fab_n"]),
]
CLOCK_PINS = ["clk_core", "clk_fab"]
COLUMNS = ["pin", "direction", "check", "slack", "bounded", "far", "clock"]


class TableError(Exception):
    pass


def fail(message):
    print(f"handoff pins: {message}", file=sys.stderr)
    sys.exit(2)


def interface_of(pin, direction):
    for name, side, patterns in INTERFACES:
        if side == direction and any(fnmatch.fnmatchcase(pin, p.replace("[", "[[]")) for p in patterns):
            return name
    fail(f"pin {pin} ({direction}) belongs to no interface")


def read_table(path, columns):
    if not path.is_file():
        raise TableError(f"missing result {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise TableError(f"{path} has no header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: cannot read '{line}'")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise TableError(f"{path} holds no rows")
    return rows


def slack_value(text, where):
    if text == "none":
        return text
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: slack '{text}' is not a number")


def read_rows(path):
    rows = {}
    for number, row in enumerate(read_table(path, COLUMNS), 2):
        if row["direction"] not in ("input", "output") or row["check"] not in ("max", "min"):
            raise TableError(f"{path}:{number}: cannot read the row of {row['pin']}")
        row["slack"] = slack_value(row["slack"], f"{path}:{number}")
        rows[(row["pin"], row["check"])] = row
    return rows


def liberty_arcs(path):
    """Timing groups of every pin of the model's cell, and the clock pins' tree arcs."""
    if not path.is_file():
        fail(f"missing timing model {path}")
    arcs = {}
    kinds = {}
    pin = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            if pin is not None:
                arcs.setdefault(pin, 0)
                kinds.setdefault(pin, set())
            continue
        if pin is None:
            continue
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            arcs[pin] += 1
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kinds[pin].add(match.group(1))
    if not arcs:
        fail(f"{path} has no pins")
    return arcs, kinds


def model_has_path(row):
    """A bound from a pin with no arc ends at the block's pin itself, through no check."""
    return row["slack"] != "none" and not (row["bounded"] == "1" and row["far"] == f"block/{row['pin']}")


def compare(args):
    netlist_dir = Path(args.netlist)
    model_dir = Path(args.model)
    library_dir = Path(args.libraries)
    records = []
    failures = []
    pessimistic = []
    bounded_pins = {}
    for mode in args.modes:
        for corner in args.corners:
            model_name = f"{args.grade}_{corner}.lib" if mode == "func" else f"{args.grade}_{mode}_{corner}.lib"
            arcs, kinds = liberty_arcs(library_dir / model_name)
            for clock in CLOCK_PINS:
                if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds.get(clock, set()):
                    failures.append(f"FAIL {mode} {corner} {clock}: {model_name} has no clock tree arcs on the clock pin")
            for end in args.ends:
                netlist = read_rows(netlist_dir / f"netlist_{mode}_{corner}_{end}.tsv")
                model = read_rows(model_dir / f"model_{mode}_{corner}_{end}.tsv")
                if set(netlist) != set(model):
                    fail(f"{mode} {corner} {end}: the netlist and model results list different pins")
                pins = sorted({pin for pin, _ in netlist})
                bounded = {pin for pin in pins if netlist[(pin, "max")]["bounded"] == "1" or
                           netlist[(pin, "min")]["bounded"] == "1"}
                bounded_pins.setdefault(mode, set()).update(bounded)
                for pin in pins:
                    if pin not in arcs:
                        failures.append(f"FAIL {mode} {corner} {end} {pin}: {model_name} has no such pin")
                        continue
                    for check in ("max", "min"):
                        net_row = netlist[(pin, check)]
                        mod_row = model[(pin, check)]
                        direction = net_row["direction"]
                        record = {"mode": mode, "corner": corner, "end": end, "pin": pin, "check": check,
                                  "direction": direction, "interface": interface_of(pin, direction),
                                  "netlist": net_row["slack"], "model": mod_row["slack"] if model_has_path(mod_row) else "none",
                                  "difference": None}
                        label = f"{mode} {corner} {end} {pin} {check}"
                        if pin in bounded:
                            record["status"] = "bounded"
                            if arcs[pin]:
                                record["status"] = "FAIL"
                                failures.append(f"FAIL {label}: the bounded pin has {arcs[pin]} arcs in {model_name}")
                        elif net_row["slack"] == "none":
                            record["status"] = "untimed"
                            if model_has_path(mod_row):
                                record["status"] = "FAIL"
                                failures.append(f"FAIL {label}: the model times a path ({mod_row['slack']:+.4f} ns) "
                                                "that the netlist does not")
                        elif not model_has_path(mod_row) or arcs[pin] == 0:
                            record["status"] = "FAIL"
                            failures.append(f"FAIL {label}: no arc in {model_name}, the netlist reads "
                                            f"{net_row['slack']:+.4f} ns")
                        else:
                            difference = mod_row["slack"] - net_row["slack"]
                            record["difference"] = difference
                            record["status"] = "ok"
                            if difference > args.optimism + 1e-9:
                                record["status"] = "FAIL"
                                failures.append(f"FAIL {label}: model {mod_row['slack']:+.4f} ns, netlist "
                                                f"{net_row['slack']:+.4f} ns, {difference * 1e3:.1f} ps better")
                            elif difference < -args.pessimism:
                                pessimistic.append(record)
                        records.append(record)

    write_table(Path(args.table), records)
    summary = summarize(records, bounded_pins, pessimistic, args)
    Path(args.summary).write_text(summary)
    for line in failures:
        print(line)
    print(f"handoff pins: {tally(records)}")
    for mode in args.modes:
        print(f"handoff pins: {mode} bounded pins {' '.join(sorted(bounded_pins.get(mode, []))) or 'none'}")
    for record in pessimistic:
        print(f"PESSIMISTIC {record['mode']} {record['corner']} {record['end']} {record['pin']} {record['check']}: "
              f"model {record['model']:+.4f} ns, netlist {record['netlist']:+.4f} ns")
    if failures:
        print(f"handoff pins: FAIL, {len(failures)} faults")
        return 1
    print("handoff pins: PASS")
    return 0


def worst(records, pick):
    values = [r["difference"] for r in records if r["difference"] is not None]
    return pick(values) * 1e3 if values else 0.0


def tally(records):
    counts = {}
    for record in records:
        counts[record["status"]] = counts.get(record["status"], 0) + 1
    return (", ".join(f"{counts[key]} {key}" for key in sorted(counts)) +
            f" rows, worst optimism {worst(records, max):+.1f} ps, worst pessimism {worst(records, min):+.1f} ps")


def number(value):
    return "none" if value == "none" or value is None else f"{value:+.4f}"


def write_table(path, records):
    lines = ["\t".join(["mode", "corner", "end", "interface", "pin", "direction", "check", "netlist", "model",
                        "difference", "status"])]
    for r in records:
        lines.append("\t".join([r["mode"], r["corner"], r["end"], r["interface"], r["pin"], r["direction"],
                                r["check"], number(r["netlist"]), number(r["model"]), number(r["difference"]),
                                r["status"]]))
    path.write_text("\n".join(lines) + "\n")


def summarize(records, bounded_pins, pessimistic, args):
    out = []
    out.append(f"Pin comparison of {args.grade}: model slack less netlist slack, in ps, over "
               f"{len(records)} rows ({', '.join(args.ends)} transition ends)")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Mode\n     - Corner\n     - Rows\n     - Worst optimism\n     - Worst pessimism\n     - Where")
    for mode in args.modes:
        for corner in args.corners:
            chosen = [r for r in records if r["mode"] == mode and r["corner"] == corner and r["difference"] is not None]
            if not chosen:
                continue
            high = max(chosen, key=lambda r: r["difference"])
            low = min(chosen, key=lambda r: r["difference"])
            out.append(f"   * - {mode}\n     - {corner}\n     - {len(chosen)}\n     - {high['difference'] * 1e3:+.1f}\n"
                       f"     - {low['difference'] * 1e3:+.1f}\n     - {high['pin']} {high['check']} {high['end']}, "
                       f"{low['pin']} {low['check']} {low['end']}")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Interface\n     - Mode\n     - Check\n     - Pins\n     - Worst optimism\n     - Worst pessimism\n"
               "     - Bounded or untimed rows")
    keys = []
    for name, direction, _ in INTERFACES:
        keys.append((name, direction))
    for name, direction in keys:
        for mode in args.modes:
            for check in ("max", "min"):
                chosen = [r for r in records if r["interface"] == name and r["direction"] == direction
                          and r["mode"] == mode and r["check"] == check]
                if not chosen:
                    continue
                compared = [r["difference"] for r in chosen if r["difference"] is not None]
                pins = len({r["pin"] for r in chosen})
                others = len([r for r in chosen if r["status"] in ("bounded", "untimed")])
                label = f"{name} {'in' if direction == 'input' else 'out'}"
                high = f"{max(compared) * 1e3:+.1f}" if compared else "-"
                low = f"{min(compared) * 1e3:+.1f}" if compared else "-"
                out.append(f"   * - {label}\n     - {mode}\n     - {check}\n     - {pins}\n     - {high}\n     - {low}\n"
                           f"     - {others}")
    out.append("")
    for mode in args.modes:
        pins = sorted(bounded_pins.get(mode, []))
        out.append(f"Bounded pins in {mode} mode, with no arc in the models: {', '.join(pins) if pins else 'none'}.")
        for pin in pins:
            slacks = [r["netlist"] for r in records if r["mode"] == mode and r["pin"] == pin and r["check"] == "max"
                      and r["netlist"] != "none"]
            if slacks:
                out.append(f"  {pin}: worst netlist slack of its bound {min(slacks):+.4f} ns")
    if pessimistic:
        out.append("")
        out.append(f"Rows where the model reads more than {args.pessimism * 1e3:.0f} ps worse than the netlist:")
        for r in pessimistic:
            out.append(f"  {r['mode']} {r['corner']} {r['end']} {r['pin']} {r['check']}: "
                       f"{r['difference'] * 1e3:+.1f} ps")
    return "\n".join(out) + "\n"


def pick(args):
    """An output pin whose max-check model and netlist slacks agree within the margin at every end."""
    table = Path(args.table)
    if not table.is_file():
        fail(f"missing table {table}")
    lines = table.read_text().splitlines()
    header = lines[0].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:]]
    candidates = {}
    for r in rows:
        if r["mode"] != args.mode or r["corner"] != args.corner or r["direction"] != "output" or r["check"] != "max":
            continue
        if r["difference"] == "none":
            candidates[r["pin"]] = None
            continue
        if r["pin"] in candidates and candidates[r["pin"]] is None:
            continue
        candidates[r["pin"]] = max(abs(float(r["difference"])), candidates.get(r["pin"]) or 0.0)
    agreeing = sorted(pin for pin, value in candidates.items() if value is not None and value <= args.margin)
    if not agreeing:
        fail(f"no output pin agrees within {args.margin * 1e3:.0f} ps in {args.mode} {args.corner}")
    print(agreeing[0])
    return 0


def shorten(args):
    """Every delay of the pin's clock-to-output arcs made shorter by the given amount."""
    lines = Path(args.library).read_text().splitlines(keepends=True)
    pin = None
    in_delay = False
    changed = 0

    def lower(quoted):
        values = [f"{float(value) - args.amount:.5f}" for value in quoted.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    for index, line in enumerate(lines):
        match = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            continue
        if pin != args.pin:
            continue
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            in_delay = True
            continue
        if in_delay and line.strip() == "}":
            in_delay = False
            continue
        if in_delay:
            lines[index] = re.sub(r'"([-0-9.e,]+)"', lower, line)
            changed += lines[index] != line
    if not changed:
        fail(f"no delay table of pin {args.pin} in {args.library}")
    Path(args.out).write_text("".join(lines))
    print(f"handoff pins: {changed} table rows of {args.pin} made {args.amount * 1e3:.0f} ps shorter in {args.out}")
    return 0


def bounds(args):
    """The bound script's slack of every bounded pin against the netlist session's."""
    table = Path(args.table)
    if not table.is_file():
        fail(f"missing table {table}")
    lines = table.read_text().splitlines()
    header = lines[0].split("\t")
    expected = {}
    for line in lines[1:]:
        r = dict(zip(header, line.split("\t")))
        if r["status"] == "bounded" and r["check"] == "max" and r["netlist"] != "none":
            expected[(r["mode"], r["corner"], r["end"], r["pin"])] = float(r["netlist"])
    if not expected:
        fail(f"{table} holds no bounded pin")
    folder = Path(args.bounds)
    faults = 0
    checked = 0
    for (mode, corner, end, pin), slack in sorted(expected.items()):
        if mode != "func":
            fail(f"bounded pin {pin} in {mode} mode, which the bound constraints do not cover")
        report = folder / f"{corner}_{end}.tsv"
        if not report.is_file():
            fail(f"missing bound report {report}")
        rows = [line.split("\t") for line in report.read_text().splitlines()[1:]]
        found = [float(row[3]) for row in rows if len(row) == 6 and row[1] == pin]
        if len(found) != 1:
            fail(f"{report} gives {len(found)} rows for {pin}")
        checked += 1
        if abs(found[0] - slack) > args.margin:
            faults += 1
            print(f"FAIL {corner} {end} {pin}: bound script {found[0]:+.4f} ns, netlist session {slack:+.4f} ns")
        else:
            print(f"bounds: {corner} {end} {pin} {found[0]:+.4f} ns, as the netlist session")
    if faults:
        print(f"handoff bounds: FAIL, {faults} of {checked}")
        return 1
    print(f"handoff bounds: {checked} bounded pin rows equal the netlist session's")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("compare")
    run.add_argument("--netlist", required=True, help="folder of the netlist sessions")
    run.add_argument("--model", required=True, help="folder of the model sessions")
    run.add_argument("--libraries", required=True, help="folder of the timing models")
    run.add_argument("--grade", required=True)
    run.add_argument("--modes", nargs="+", default=["func", "test"])
    run.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    run.add_argument("--ends", nargs="+", default=["low", "high"])
    run.add_argument("--optimism", type=float, default=0.020)
    run.add_argument("--pessimism", type=float, default=0.100)
    run.add_argument("--table", required=True)
    run.add_argument("--summary", required=True)
    choose = commands.add_parser("pick")
    choose.add_argument("--table", required=True)
    choose.add_argument("--mode", default="func")
    choose.add_argument("--corner", default="slow")
    choose.add_argument("--margin", type=float, default=0.005)
    edit = commands.add_parser("shorten")
    edit.add_argument("--library", required=True)
    edit.add_argument("--pin", required=True)
    edit.add_argument("--amount", type=float, default=0.050)
    edit.add_argument("--out", required=True)
    check = commands.add_parser("bounds")
    check.add_argument("--table", required=True)
    check.add_argument("--bounds", required=True, help="folder of the bound script's reports")
    check.add_argument("--margin", type=float, default=0.001)
    args = parser.parse_args()
    try:
        return {"compare": compare, "pick": pick, "shorten": shorten, "bounds": bounds}[args.command](args)
    except TableError as error:
        fail(error)


if __name__ == "__main__":
    sys.exit(main())
