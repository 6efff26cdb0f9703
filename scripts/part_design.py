#!/usr/bin/env python3
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description="Write the design file of a speed grade from the design file of its function.")
    parser.add_argument("design", type=pathlib.Path, help="design file of the sources that the part implements")
    parser.add_argument("--clock", required=True, help="clock port whose period changes")
    parser.add_argument("--period", required=True, type=float, help="new period, ns")
    parser.add_argument("--sdc", required=True, action="append", help="the part's SDC, once a file")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"error: {args.design} lists clock {args.clock} {len(clocks)} times")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    # The bench takes the period of clk as a plusarg, so every run applies the part's.
    plusarg = f"+period_ns={args.period:g}"
    runs = design["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        raise SystemExit(f"error: a run of {args.design} sets the period already")
    design["bench"]["plusargs"] = [f"{run} {plusarg}" for run in runs]
    design["flow"]["sdc"] = args.sdc
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
