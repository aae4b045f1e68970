#!/usr/bin/env python3
"""Writes the design description of a faster grade from design.json.

The grade differs from design.json in the core clock's period, which the
sign-off's bench runs pass to the bench as +period_ns, in the period file that
its flow reads before constraints/func.sdc, and in one more bench run, its
power workload. The workload run stays, because only it gives the segment
cycle count of the throughput goals. A bench has twelve runs at most, so the
run named by --drop gives way; inserted_chip tests a function that does not
depend on the core period, and both configurations at 117.96 MHz run it.
design_x100.json is written by

    python3 scripts/grade_design.py --period 8.138 --workload workload_x100 \
        --drop inserted_chip --period-sdc constraints/period_x100.sdc \
        --out design_x100.json

and `--check` fails where the committed file is not what this script writes.
JSON holds no comment, so the generator is named here and in the README.
"""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def grade(design, period, workload, drop, period_sdc):
    out = json.loads(json.dumps(design))
    clocks = [clock for clock in out["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        raise SystemExit("design.json: no single clk_core entry")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    bench = out["bench"]
    if "+test=workload" not in bench["plusargs"]:
        raise SystemExit("design.json: no workload run")
    runs = bench["plusargs"] + [f"+test={workload}"]
    if drop is not None:
        if f"+test={drop}" not in runs:
            raise SystemExit(f"design.json: no run {drop} to drop")
        runs.remove(f"+test={drop}")
    if len(runs) > 12:
        raise SystemExit(f"{len(runs)} bench runs, more than the twelve a bench may have")
    bench["plusargs"] = runs
    sdc = out["flow"]["sdc"]
    if not sdc or not sdc[0].startswith("constraints/period"):
        raise SystemExit("design.json: the flow's first SDC is not a period file")
    sdc[0] = period_sdc
    return json.dumps(out, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--workload", required=True, help="the grade's power workload, a case in tests/cases")
    parser.add_argument("--drop", help="a run of design.json that the grade leaves out")
    parser.add_argument("--period-sdc", required=True, help="the grade's period file")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    arguments = parser.parse_args()
    if not (ROOT / "tests" / "cases" / arguments.workload / "case.txt").exists():
        raise SystemExit(f"no case tests/cases/{arguments.workload}")
    if not (ROOT / arguments.period_sdc).exists():
        raise SystemExit(f"no period file {arguments.period_sdc}")
    text = grade(json.loads(arguments.design.read_text()), arguments.period, arguments.workload, arguments.drop,
                 arguments.period_sdc)
    if arguments.check:
        if not arguments.out.exists() or arguments.out.read_text() != text:
            print(f"{arguments.out} is not what scripts/grade_design.py writes from {arguments.design}")
            sys.exit(1)
        print(f"{arguments.out} is what scripts/grade_design.py writes from {arguments.design}")
        return
    arguments.out.write_text(text)


if __name__ == "__main__":
    main()
