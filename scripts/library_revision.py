#!/usr/bin/env python3
"""Tabulate the block's timing on the kit's cell library beside the platform's
copy that the sign-off reads, and check the platform sessions against the
sign-off run."""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
LIBRARIES = ("platform", "kit")
SIDES = (("max", "setup"), ("min", "hold"))
INTERFACES = (("samples", "in"), ("symbols", "in"), ("symbols", "out"), ("link", "in"), ("link", "out"),
              ("scan", "in"), ("scan", "out"), ("resets", "in"))
# both timers print to 1 fs; the sign-off and the project's sessions read the
# same netlist, parasitics and views, and differ by rounding alone
SAME_TIMER_NS = 0.003


def figure(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"{path}: cannot read the figure {text!r}")


def read_result(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    result = {"libraries": [], "sdc": [], "worst": {}, "ends": {}, "ports": {}, "interfaces": {}}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise SystemExit(f"{path}: a line after the end: {line.strip()}")
            if kind == "library" and len(fields) == 3:
                result["libraries"].append((fields[1], fields[2]))
            elif kind == "sdc" and len(fields) == 2:
                result["sdc"].append(fields[1])
            elif kind == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
                result["worst"][fields[1]] = figure(fields[2], path)
            elif kind == "slack" and len(fields) == 7:
                key = (fields[1], fields[2], fields[5])
                slack = figure(fields[4], path)
                if key not in result["ends"] or slack < result["ends"][key][0]:
                    result["ends"][key] = (slack, fields[3] == "1", fields[6])
            elif kind == "port" and len(fields) == 4:
                result["ports"].setdefault((fields[1], fields[2]), set()).add(fields[3])
            elif kind == "interface" and len(fields) == 8:
                result["interfaces"][tuple(fields[1:4])] = figure(fields[4], path)
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise SystemExit(f"{path}: cannot read {line.strip()}")
    if not ended:
        raise SystemExit(f"{path} ends early, without its end line")
    if set(result["worst"]) != {"max", "min"} or not result["ends"] or not result["libraries"]:
        raise SystemExit(f"{path}: no worst slack, endpoint or library")
    missing = [f"{name} {direction} {side}" for name, direction in INTERFACES for side, _ in SIDES
               if (name, direction, side) not in result["interfaces"]]
    if missing:
        raise SystemExit(f"{path}: no figure for {', '.join(missing)}")
    return result


def read_signoff_timing(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    worst, ends = {}, {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                if len(fields) != 3:
                    raise SystemExit(f"{path}: cannot read {line.strip()}")
                worst[fields[1]] = figure(fields[2], path)
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise SystemExit(f"{path}: cannot read {line.strip()}")
                key = (fields[1], fields[2], fields[5])
                slack = figure(fields[4], path)
                if key not in ends or slack < ends[key][0]:
                    ends[key] = (slack, fields[3] == "1", fields[6])
    if set(worst) != {"max", "min"} or not ends:
        raise SystemExit(f"{path}: no worst slack or endpoint")
    return worst, ends


def read_signoff_libraries(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", open(path).read(), re.M)
    if not match:
        raise SystemExit(f"{path}: no library list")
    return re.findall(r'"([^"]+)"', match.group(1))


def endpoint_figures(ends, ports):
    """The sign-off keeps the worst path of each endpoint. An interface's
    figure from such a list is the worst of the endpoints whose worst path
    starts at one of its inputs or ends at one of its outputs."""
    worst = {}
    for (side, _, endpoint), (slack, is_port, startpoint) in ends.items():
        for (name, direction), names in ports.items():
            if direction == "in" and startpoint not in names:
                continue
            if direction == "out" and (not is_port or endpoint not in names):
                continue
            key = (name, direction, side)
            worst[key] = slack if key not in worst else min(worst[key], slack)
    return worst


def sdc_lines(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    return sorted(line for line in open(path).read().splitlines() if line.strip())


# the port budgets count from the register nearest the tree's mean arrival,
# which a change of cell delays can move
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def references(lines):
    return sorted(set(match for line in lines for match in REFERENCE.findall(line)))


def show(value):
    return "none" if value is None else f"{value:.3f}"


def difference(kit, platform):
    if kit is None or platform is None:
        return "-"
    return f"{kit - platform:+.3f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="configuration, as in build/signoff/NAME")
    parser.add_argument("--signoff", required=True, help="the configuration's sign-off run")
    parser.add_argument("--results", required=True, help="folder of the timer's results")
    parser.add_argument("--out", required=True, help="table to write (reStructuredText)")
    parser.add_argument("--target", default="library-revision", help="make target that writes the table")
    args = parser.parse_args()

    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report_path):
        raise SystemExit(f"{report_path} is missing")
    try:
        report = json.load(open(report_path))
        signoff_figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise SystemExit(f"{report_path}: cannot read its figures ({error})")
    if report.get("name") != args.name:
        raise SystemExit(f"{report_path} is the run of {report.get('name')}, not of {args.name}")

    failures, misses, worst_rows, interface_rows, check_rows = [], [], [], [], []
    revisions = {}
    seconds = []
    masked = False
    for mode in MODES:
        for corner, corner_name in CORNERS:
            timing = os.path.join(args.signoff, "timing", mode, corner_name)
            signoff_worst, signoff_ends = read_signoff_timing(os.path.join(timing, "sta.tsv"))
            signoff_libraries = read_signoff_libraries(os.path.join(timing, "sta.tcl"))
            results = {}
            for library in LIBRARIES:
                stem = os.path.join(args.results, f"{library}_{mode}_{corner}")
                results[library] = read_result(stem + ".tsv")
                try:
                    seconds.append(int(open(stem + ".time").read()))
                except (OSError, ValueError):
                    raise SystemExit(f"{stem}.time is missing or unreadable")
                cell_library, revision = results[library]["libraries"][0]
                revisions.setdefault(library, set()).add(revision)
                if library == "platform" and cell_library != signoff_libraries[0]:
                    failures.append(f"FAIL {mode} {corner}: the platform session read {cell_library}, "
                                    f"the sign-off {signoff_libraries[0]}")
                srams = [path for path, _ in results[library]["libraries"][1:]]
                for ours, theirs in zip(srams, signoff_libraries[1:]):
                    if os.path.basename(ours) != os.path.basename(theirs) or ("/liberty/" in ours) != ("/liberty/" in theirs):
                        failures.append(f"FAIL {mode} {corner}: {library} read the sram view {ours}, the sign-off {theirs}")
                if len(srams) != len(signoff_libraries) - 1:
                    failures.append(f"FAIL {mode} {corner}: {library} read {len(srams)} sram views, "
                                    f"the sign-off {len(signoff_libraries) - 1}")
            platform, kit = results["platform"], results["kit"]
            if platform["ports"] != kit["ports"]:
                failures.append(f"FAIL {mode} {corner}: the two sessions list different interface ports")

            # the platform sessions against the sign-off
            for side, check in SIDES:
                key = f"{check}_slack_{mode}_{corner_name}_ns"
                if key not in signoff_figures:
                    raise SystemExit(f"{report_path}: no figure {key}")
                recorded = signoff_figures[key]
                if abs(recorded - signoff_worst[side]) > 1e-6:
                    failures.append(f"FAIL {mode} {corner} {check}: report.json gives {recorded:.6f} ns, "
                                    f"sta.tsv {signoff_worst[side]:.6f} ns")
                timed = platform["worst"][side]
                if abs(timed - recorded) > SAME_TIMER_NS:
                    failures.append(f"FAIL {mode} {corner} {check}: the platform revision gives {timed:.6f} ns, "
                                    f"the sign-off {recorded:.6f} ns")
                worst_rows.append([mode, corner, check, show(recorded), show(timed), show(kit["worst"][side]),
                                   difference(kit["worst"][side], timed)])
                if kit["worst"][side] < 0:
                    misses.append(f"MISS {args.name} {mode} {corner} {check}: {kit['worst'][side]:.3f} ns "
                                  f"on the kit's revision")

            common = set(signoff_ends) & set(platform["ends"])
            if set(signoff_ends) != set(platform["ends"]):
                failures.append(f"FAIL {mode} {corner}: the platform session has {len(platform['ends'])} endpoints, "
                                f"the sign-off {len(signoff_ends)}, {len(common)} of them in both")
            apart = max((abs(platform["ends"][key][0] - signoff_ends[key][0]) for key in common), default=0.0)
            if apart > SAME_TIMER_NS:
                failures.append(f"FAIL {mode} {corner}: an endpoint's slack differs by {apart * 1000:.1f} ps "
                                f"from the sign-off's")
            signoff_sdc = sdc_lines(os.path.join(timing, "effective.sdc"))
            platform_sdc = sdc_lines(os.path.join(args.results, f"platform_{mode}_{corner}.sdc"))
            kit_sdc = sdc_lines(os.path.join(args.results, f"kit_{mode}_{corner}.sdc"))
            if platform_sdc != signoff_sdc:
                failures.append(f"FAIL {mode} {corner}: the constraints as timed differ from the sign-off's "
                                f"effective.sdc")
            if sorted(REFERENCE.sub("-reference_pin REGISTER", line) for line in kit_sdc) != \
                    sorted(REFERENCE.sub("-reference_pin REGISTER", line) for line in platform_sdc):
                failures.append(f"FAIL {mode} {corner}: the kit session's constraints differ from the platform "
                                f"session's beyond the registers that the port budgets count from")
            moved = references(kit_sdc) if references(kit_sdc) != references(platform_sdc) else []
            worse = [key for key in common if key in kit["ends"] and kit["ends"][key][0] < platform["ends"][key][0]]
            shift = [kit["ends"][key][0] - platform["ends"][key][0] for key in common if key in kit["ends"]]
            check_rows.append([mode, corner, f"{len(common):,}", f"{apart * 1000:.2f}",
                               "identical" if platform_sdc == signoff_sdc else "different",
                               ", ".join(f"``{pin}``" for pin in moved) if moved else "the platform's",
                               f"{len(worse):,}", f"{min(shift) * 1000:+.1f} to {max(shift) * 1000:+.1f}"])

            # interfaces: the sign-off's figure from its endpoint list, the
            # sessions' from every path
            signoff_interfaces = endpoint_figures(signoff_ends, platform["ports"])
            platform_interfaces = endpoint_figures(platform["ends"], platform["ports"])
            for name, direction in INTERFACES:
                for side, check in SIDES:
                    key = (name, direction, side)
                    recorded, listed = signoff_interfaces.get(key), platform_interfaces.get(key)
                    if (recorded is None) != (listed is None) or \
                            recorded is not None and abs(recorded - listed) > SAME_TIMER_NS:
                        failures.append(f"FAIL {mode} {corner} {name} {direction} {check}: the platform revision's "
                                        f"endpoints give {show(listed)} ns, the sign-off's {show(recorded)} ns")
                    timed, revised = platform["interfaces"][key], kit["interfaces"][key]
                    shown = show(recorded)
                    if recorded is not None and timed is not None and recorded - timed > SAME_TIMER_NS:
                        shown += " *"
                        masked = True
                    interface_rows.append([mode, corner, name, direction, check, shown, show(timed), show(revised),
                                           difference(revised, timed)])
                    if revised is not None and revised < 0:
                        misses.append(f"MISS {args.name} {mode} {corner} {name} {direction} {check}: "
                                      f"{revised:.3f} ns on the kit's revision")

    for library, expected in (("platform", "0.1.3"), ("kit", "0.1.4")):
        if revisions[library] != {expected}:
            failures.append(f"FAIL the {library} sessions read cell library revision "
                            f"{', '.join(sorted(revisions[library]))}, not {expected}")

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    title = f"Cell library revisions of {args.name}"
    written = (f"Written by ``scripts/library_revision.py`` (``make {args.target}``) from ``{args.results}`` and "
               f"the sign-off run ``{args.signoff}``" + (f", in a checkout of ``{commit}``" if commit else "")
               + (" with local changes." if dirty else "."))
    lines = [title, "=" * len(title), ""] + textwrap.wrap(written, 79) + [
        "",
        "Each session read the sign-off's netlist, parasitics and sram views and",
        "its constraints with the tree built, with the standard cells of the",
        "platform's copy (revision 0.1.3), which the sign-off reads, or of the",
        "kit (revision 0.1.4). Setup stands for every late check (setup,",
        "recovery, clock gating and output delays), hold for every early one.",
        "Slacks are in ns.",
        "",
        "Worst slack",
        "-----------",
        "",
    ]
    lines += table(["Mode", "Corner", "Check", "Sign-off", "Platform 0.1.3", "Kit 0.1.4", "Kit less platform"],
                   worst_rows)
    interfaces = ("The worst slack of the paths from an interface's inputs or to its outputs. The sign-off lists "
                  "the worst path of each endpoint only, so its figure for inputs is the worst of the endpoints "
                  "whose worst path starts at one of them.")
    if masked:
        interfaces += (" Where another start is worse at such an endpoint, the sessions find a lower figure, and "
                       "the sign-off's is marked with an asterisk.")
    lines += ["", "Interfaces", "----------", ""] + textwrap.wrap(interfaces, 72) + [""]
    lines += table(["Mode", "Corner", "Interface", "Direction", "Check", "Sign-off", "Platform 0.1.3", "Kit 0.1.4",
                    "Kit less platform"], interface_rows)
    lines += [
        "",
        "Against the sign-off",
        "--------------------",
        "",
        "Each endpoint's worst slack in the platform session against the",
        "sign-off's ``sta.tsv``, the constraints as timed against its",
        "``effective.sdc`` (lines sorted), the registers that the kit session's",
        "port budgets count from, and the endpoints that the kit's revision",
        "makes worse, with the range of the change in ps.",
        "",
    ]
    lines += table(["Mode", "Corner", "Endpoints", "Largest difference (ps)", "Constraints", "Kit's reference",
                    "Worse on the kit", "Kit less platform (ps)"], check_rows)
    lines += [
        "",
        f"The {len(seconds)} sessions took {sum(seconds)} s together, the longest {max(seconds)} s.",
    ]
    if failures:
        lines += ["", "Failures:", ""] + [f"- {failure}" for failure in failures]
    verdict = (f"The platform sessions reproduce the sign-off within {SAME_TIMER_NS * 1000:.0f} ps."
               if not failures else "The platform sessions do not reproduce the sign-off.")
    lines += ["", verdict]
    lines += ["", "No slack is negative on the kit's revision." if not misses else "Misses on the kit's revision:"]
    if misses:
        lines += [""] + [f"- {miss}" for miss in misses]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    for line in failures + misses:
        print(line)
    print(verdict)
    print(f"{len(misses)} misses on the kit's revision; table in {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
