#!/usr/bin/env python3
"""Compare the readback of the hand-off constraints with the block's own
constraints and the sign-off run."""

import argparse
import glob
import os
import sys

# the hand-off rounds each delay to 1 ps, and the two sessions take their
# means from netlists that differ by the antenna cells
SAME_TIMER_NS = 0.002
# modes that the hand-off adds and the sign-off does not time
HANDOFF_MODES = {"test"}


def read_readback(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    references, ports, rows = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 6:
                references[fields[1]] = tuple(float(value) for value in fields[3:6])
            elif fields[0] == "port" and len(fields) == 4:
                ports.setdefault((fields[1], fields[2]), set()).add(fields[3])
            elif fields[0] == "slack" and len(fields) == 10:
                interface, direction, side, figure, port, far, bound, clock, far_clock = fields[1:]
                rows[(interface, direction, side)] = {
                    "slack": None if figure == "none" else float(figure), "port": port, "far": far,
                    "bound": bound == "1", "clock": clock, "far_clock": far_clock}
            else:
                raise SystemExit(f"{path}: cannot read {line.strip()}")
    if not rows:
        raise SystemExit(f"{path}: no slack rows")
    return references, ports, rows


def read_signoff(path, ports):
    """The sign-off keeps the worst path of each endpoint. Its figure for an
    interface is the worst of those that start at one of its inputs or end
    at one of its outputs."""
    worst, endpoints = {}, {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise SystemExit(f"{path}: cannot read {line.strip()}")
            side, is_port, slack, endpoint, startpoint = fields[1], fields[3], float(fields[4]), fields[5], fields[6]
            endpoints[(side, endpoint)] = (slack, startpoint)
            for (interface, direction), names in ports.items():
                if (startpoint if direction == "in" else endpoint) not in names:
                    continue
                if direction == "out" and is_port != "1":
                    continue
                key = (interface, direction, side)
                worst[key] = min(slack, worst.get(key, slack))
    if not endpoints:
        raise SystemExit(f"{path}: no slack lines")
    return worst, endpoints


def reference_shift(clock, direction, side, references):
    """Slack under the hand-off less slack under the block's constraints at
    one port. The block counts a budget from one register's late arrival on
    the max side and its early arrival on the min side, the hand-off from
    the mean of the flops."""
    if clock == "-":
        return 0.0
    if clock not in references:
        raise SystemExit(f"no reference register for {clock}")
    early, late, mean = references[clock]
    if direction == "in":
        return late - mean if side == "max" else mean - early
    return mean - late if side == "max" else early - mean


def signed(value):
    return "none" if value is None else f"{value:+.3f}"


def compare(folder, signoff_folder, mode, corner, failures):
    references, ports, handoff = read_readback(os.path.join(folder, f"netlist_{mode}_{corner}.tsv"))
    references, _, source = read_readback(os.path.join(folder, f"source_{mode}_{corner}.tsv"))
    if mode in HANDOFF_MODES:
        signoff, endpoints = {}, {}
    else:
        found = glob.glob(os.path.join(signoff_folder, mode, f"{corner}_*", "sta.tsv"))
        if len(found) != 1:
            raise SystemExit(f"expected one sign-off timing result for {mode} at {corner}, found {len(found)}")
        signoff, endpoints = read_signoff(found[0], ports)
    all_ports = set().union(*ports.values())

    lines = []
    for key, row in handoff.items():
        interface, direction, side = key
        label = f"{mode} {corner} {interface} {direction} {side}"
        own = source.get(key)
        if own is None:
            raise SystemExit(f"the block's constraints give no row for {label}")
        signoff_slack = signoff.get(key)
        if (row["slack"] is None) != (own["slack"] is None):
            failures.append(f"FAIL {label}: hand-off {signed(row['slack'])} ns, block constraints {signed(own['slack'])} ns")
            continue
        if row["slack"] is None:
            reason = "no path" if signoff_slack is None or mode in HANDOFF_MODES else "no path in the readback"
            lines.append((mode, corner, "netlist", interface, direction, side, None, signoff_slack, reason))
            continue

        # a path from an input straight to an output moves with both budgets
        shift = reference_shift(own["clock"], direction, side, references)
        if own["far"] in all_ports:
            shift += reference_shift(own["far_clock"], "out" if direction == "in" else "in", side, references)
        residual = row["slack"] - own["slack"] - shift
        if abs(residual) > SAME_TIMER_NS:
            failures.append(f"FAIL {label}: hand-off {row['slack']:.4f} ns, block constraints {own['slack']:.4f} ns,"
                            f" reference shift {shift:+.4f} ns, {residual:+.4f} ns unexplained")
        reason = f"reference {shift:+.3f}"
        held = endpoints.get((side, own["far"]))
        if direction == "in" and held and held[1] not in ports[(interface, direction)]:
            reason += (f", at {own['far']} the sign-off keeps the path from {held[1]} ({held[0]:+.3f}),"
                       " so its figure comes from another endpoint")
        elif signoff_slack is not None:
            reason += f", library and extraction {own['slack'] - signoff_slack:+.3f}"
        lines.append((mode, corner, "netlist", interface, direction, side, row["slack"], signoff_slack, reason))

    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--readback", required=True, help="folder of the readback results")
    parser.add_argument("--signoff", required=True, help="timing folder of the sign-off run")
    parser.add_argument("--table", help="write the comparison here as a table")
    args = parser.parse_args()

    sessions = sorted(os.path.basename(path)[len("netlist_"):-len(".tsv")].split("_")
                      for path in glob.glob(os.path.join(args.readback, "netlist_*.tsv")))
    if not sessions:
        raise SystemExit(f"no readback results in {args.readback}")
    failures, lines = [], []
    for mode, corner in sessions:
        lines += compare(args.readback, args.signoff, mode, corner, failures)

    rows = [["Mode", "Corner", "Session", "Interface", "Check", "Worst slack (ns)", "Sign-off (ns)",
             "Difference (ns)", "Reason"]]
    for mode, corner, view, interface, direction, side, slack, signoff_slack, reason in lines:
        gap = "" if slack is None or signoff_slack is None else f"{slack - signoff_slack:+.3f}"
        rows.append([mode, corner, view, f"{interface} {direction}", side,
                     signed(slack), signed(signoff_slack), gap, reason])
        print(f"{mode:5} {corner:4} {view:7} {interface:7} {direction:3} {side} {signed(slack):>7}"
              f" {signed(signoff_slack):>7} {gap:>7}  {reason}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in rows:
                for index, cell in enumerate(row):
                    handle.write(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip() + "\n")

    for failure in failures:
        print(failure)
    if failures:
        print(f"hand-off readback: {len(failures)} differences")
        return 1
    print(f"hand-off readback: {len(lines)} rows agree with the block's constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
