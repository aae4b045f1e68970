#!/usr/bin/env python3
"""Constraints of the test top from the block's hand-off constraints, one copy at a time."""

import argparse
import csv
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from tcl_file import TclError, read_settings, split_list  # noqa: E402

PORT_COMMANDS = {"set_input_delay", "set_output_delay", "set_load", "set_case_analysis", "set_input_transition"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
CLOCK_COMMANDS = {"set_clock_uncertainty", "set_propagated_clock", "set_clock_groups", "set_clock_transition",
                  "set_clock_latency"}
DESIGN_COMMANDS = {"set_max_transition", "set_max_capacitance", "set_max_fanout", "set_timing_derate"}


class ConstraintError(Exception):
    pass


def words_of(command, where):
    """Words of one command, bracketed and braced words kept whole."""
    words = []
    index = 0
    while index < len(command):
        if command[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(command):
            char = command[index]
            if char in "[{":
                depth += 1
            elif char in "]}":
                depth -= 1
                if depth < 0:
                    raise ConstraintError(f"{where}: unbalanced brackets")
            elif char.isspace() and depth == 0:
                break
            index += 1
        if depth:
            raise ConstraintError(f"{where}: unbalanced brackets")
        words.append(command[start:index])
    return words


def object_of(word, where):
    """The kind and names of an object word such as [get_ports {a b}], or None for a plain word."""
    if not word.startswith("["):
        return None
    match = re.fullmatch(r"\[(\w+)(?:\s+(.*))?\]", word, re.S)
    if not match:
        raise ConstraintError(f"{where}: cannot read {word}")
    kind, argument = match.group(1), (match.group(2) or "").strip()
    if kind in ("get_ports", "get_clocks"):
        if argument.startswith("{") and argument.endswith("}"):
            argument = argument[1:-1]
        names = split_list(argument, where)
        if not names or any(name.startswith("-") for name in names):
            raise ConstraintError(f"{where}: cannot read {word}")
        return kind, names
    if kind in ("all_inputs", "all_outputs", "all_clocks", "current_design") and not argument:
        return kind, []
    raise ConstraintError(f"{where}: no rule for {word}")


def pin_matches(pattern, pin):
    return fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]"))


class Top:
    def __init__(self, nets_path):
        with open(nets_path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows or "kind" not in rows[0] or "far" not in rows[0]:
            raise ConstraintError(f"{nets_path} has no nets with kind and far end")
        self.copies = sorted({row["copy"] for row in rows} |
                             {row["far"].split("/")[0] for row in rows if row["kind"] == "link"})
        # top port of each copy pin, or None where the pin is on a net from copy to copy
        self.port = {}
        self.rows = rows
        for row in rows:
            if row["kind"] == "port":
                self.port[(row["copy"], row["pin"])] = row["net"]
            elif row["kind"] == "link":
                self.port[(row["copy"], row["pin"])] = None
                self.port[tuple(row["far"].split("/", 1))] = None
            else:
                raise ConstraintError(f"{nets_path}: net {row['net']} is of kind {row['kind']}")
        self.pins = sorted({pin for _, pin in self.port})

    def ports(self, copy, patterns, where):
        found = []
        for pattern in patterns:
            pins = [pin for pin in self.pins if pin_matches(pattern, pin)]
            if not pins:
                raise ConstraintError(f"{where}: {pattern} names no pin of the block")
            found += [self.port[(copy, pin)] for pin in pins if self.port[(copy, pin)]]
        return found


def prefix(copy):
    return copy.replace("u_", "", 1)


def braced(names):
    return names[0] if len(names) == 1 else "{" + " ".join(names) + "}"


def translate(command, top, clocks, where):
    """Top commands for one command of the hand-off file."""
    words = words_of(command, where)
    name = words[0]
    objects = [object_of(word, where) for word in words]
    kinds = {item[0] for item in objects if item}
    if "get_clocks" in kinds:
        for item in objects:
            if item and item[0] == "get_clocks":
                unknown = [clock for clock in item[1] if clock not in clocks]
                if unknown:
                    raise ConstraintError(f"{where}: clock {unknown[0]} is not created before it is used")

    def rewrite(copy):
        out = []
        for index, (word, item) in enumerate(zip(words, objects)):
            previous = words[index - 1] if index else ""
            if item and item[0] == "get_ports":
                ports = top.ports(copy, item[1], where)
                if not ports:
                    return None
                out.append(f"[get_ports {braced(ports)}]")
            elif item and item[0] == "get_clocks":
                chosen = [f"{prefix(copy)}_{clock}" for clock in item[1]] if copy else \
                    [f"{prefix(each)}_{clock}" for clock in item[1] for each in top.copies]
                out.append(f"[get_clocks {braced(chosen)}]")
            elif previous == "-clock" or previous == "-name" and name == "create_clock":
                if previous == "-clock" and word not in clocks:
                    raise ConstraintError(f"{where}: clock {word} is not created before it is used")
                out.append(f"{prefix(copy)}_{word}")
            else:
                out.append(word)
        return " ".join(out)

    if name == "create_clock":
        if "-name" not in words or "get_ports" not in kinds:
            raise ConstraintError(f"{where}: a clock needs a name and a port")
        clocks.add(words[words.index("-name") + 1])
        return [rewrite(copy) for copy in top.copies]
    if name in PORT_COMMANDS or name in EXCEPTIONS and "get_ports" in kinds or \
            name in DESIGN_COMMANDS and "get_ports" in kinds:
        if "get_ports" not in kinds:
            raise ConstraintError(f"{where}: {name} names no port")
        if kinds - {"get_ports", "get_clocks"}:
            raise ConstraintError(f"{where}: {name} mixes ports with {' '.join(sorted(kinds))}")
        return [line for line in (rewrite(copy) for copy in top.copies) if line]
    if name in EXCEPTIONS or name in CLOCK_COMMANDS:
        if kinds != {"get_clocks"} or "-clock" in words:
            raise ConstraintError(f"{where}: no rule for {name} on {' '.join(sorted(kinds)) or 'no object'}")
        return [rewrite(None)]
    if name in DESIGN_COMMANDS:
        if kinds - {"current_design", "all_clocks"}:
            raise ConstraintError(f"{where}: no rule for {name} on {' '.join(sorted(kinds))}")
        return [command]
    raise ConstraintError(f"{where}: no rule for {name}")


def pin_capacitances(path):
    """The largest input capacitance of every pin of a timing model, in pF."""
    capacitances = {}
    pin = None
    for line in open(path):
        match = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            continue
        match = re.match(r"\s*(rise_|fall_)?capacitance\s*:\s*([-0-9.e]+)\s*;", line)
        if match and pin is not None:
            capacitances[pin] = max(capacitances.get(pin, 0.0), float(match.group(2)))
    if not capacitances:
        raise ConstraintError(f"{path} gives no pin capacitance")
    return capacitances


def drivers(top, settings, capacitances):
    """The buffer of each top input, by the first rule whose route and pin pattern match and whose
    capacitance bound the pin keeps within."""
    rules = split_list(settings["input_drivers"], "input_drivers")
    if not rules or len(rules) % 4:
        raise ConstraintError("input_drivers must hold route, pin pattern, largest pin capacitance and cell")
    rules = [rules[index:index + 4] for index in range(0, len(rules), 4)]
    chosen = []
    for row in top.rows:
        if row["kind"] != "port" or row["direction"] != "input":
            continue
        route = row["route"].split()[0]
        if row["pin"] not in capacitances:
            raise ConstraintError(f"the timing model has no capacitance of {row['pin']}")
        capacitance = capacitances[row["pin"]]
        for rule_route, pattern, bound, cell in rules:
            if rule_route == route and pin_matches(pattern, row["pin"]) and capacitance <= float(bound):
                chosen.append((row["net"], row["copy"], row["pin"], route, f"{capacitance:.4f}", cell))
                break
        else:
            raise ConstraintError(f"no driver rule for {row['net']} ({route} {row['pin']}, {capacitance} pF)")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", required=True, help="a hand-off constraint file")
    parser.add_argument("--nets", required=True, help="nets.tsv of the plan")
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", required=True, help="the timing model whose pin capacitances choose the drivers")
    parser.add_argument("--drivers", help="table of the drivers chosen")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        top = Top(args.nets)
        chosen = drivers(top, settings, pin_capacitances(args.model))
        transition = float(settings["driver_input_transition"])
        lines = [f"# written by testtop/constraints.py from {args.constraints} and {args.nets}",
                 "# Every command of the hand-off file is applied to the top ports of each copy.",
                 "# Nets from copy to copy have no port, so their paths run from register to register.", ""]
        clocks = set()
        seen_drivers = 0
        text = open(args.constraints).read().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            where = f"{args.constraints}:{number}"
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                lines.append(line)
                continue
            if stripped.startswith("set_driving_cell"):
                seen_drivers += 1
                cells = {}
                for port, _, _, _, _, cell in chosen:
                    cells.setdefault(cell, []).append(port)
                for cell, ports in sorted(cells.items()):
                    lines.append(f"set_driving_cell -lib_cell {cell} -pin X -input_transition_rise {transition} "
                                 f"-input_transition_fall {transition} [get_ports {braced(ports)}]")
                continue
            lines += translate(stripped, top, clocks, where)
        if seen_drivers != 1:
            raise ConstraintError(f"{args.constraints} has {seen_drivers} set_driving_cell lines, not one")
        if not clocks:
            raise ConstraintError(f"{args.constraints} creates no clock")
    except KeyError as error:
        print(f"test top constraints: no setting {error}", file=sys.stderr)
        return 1
    except (OSError, ConstraintError, TclError) as error:
        print(f"test top constraints: {error}", file=sys.stderr)
        return 1

    with open(args.out + ".tmp", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    if args.drivers:
        with open(args.drivers + ".tmp", "w") as file:
            file.write("port\tcopy\tpin\troute\tpin_pf\tcell\n")
            for row in chosen:
                file.write("\t".join(row) + "\n")
        os.replace(args.drivers + ".tmp", args.drivers)
    print(f"test top constraints: {args.out}, {len(lines)} lines, {len(clocks)} clocks of each copy, "
          f"{len(chosen)} driven inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
